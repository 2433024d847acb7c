# Macro places, pin channels and SRAM clock gates of the 4K derivative's floorplan, for
# scripts/check_floorplan.tcl

# Macros
set sum_rams {}
set mean_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {[string match *u_sum_ram* [$inst getName]]} {
        lappend sum_rams $inst
    } elseif {[string match *u_mean_ram_* [$inst getName]]} {
        lappend mean_rams $inst
    }
}
check [expr {[llength $sum_rams] == 2 && [llength $mean_rams] == 4}] \
    "two block sums and four mean 128x64 SRAMs: [llength $sum_rams] and [llength $mean_rams]"
set tolerance [expr {round(0.05 * $dbu)}]
proc near {a b} { expr {abs($a - $b) <= $::tolerance} }
set channel_width [expr {[info exists ::env(CHANNEL_WIDTH)] ? $::env(CHANNEL_WIDTH) : 10.0}]

# Block sums: u_low flush with the north-west corner, u_high 0.96 um under it, both mirrored
set sum_rams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $sum_rams]
set top_box [[lindex $sum_rams 0] getBBox]
set bottom_box [[lindex $sum_rams 1] getBBox]
check [expr {[string match *u_low* [[lindex $sum_rams 0] getName]] && [near [$top_box xMin] [$core xMin]] \
    && [near [$top_box yMax] [$core yMax]] && [near [$bottom_box xMin] [$core xMin]] && [near [expr {[$bottom_box yMax] + round(0.96 * $dbu)}] [$top_box yMin]]}] \
    "block sums stacked in the north-west corner, u_low on top: [lmap inst $sum_rams { format "%s (%.2f, %.2f)" [$inst getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] }]"
set orients [lmap inst $sum_rams { $inst getOrient }]
check [expr {$orients eq {MY MY}}] "block sums mirrored (MY), pins facing east: $orients"
set sum_ram_box $bottom_box

# Mean row
set mean_rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $mean_rams]
set orients [lmap inst $mean_rams { $inst getOrient }]
check [expr {$orients eq {MY R0 MY R0}}] "mean row faces in pairs, west to east MY R0 MY R0: $orients"
set flush 1
foreach inst $mean_rams {
    if {![near [[$inst getBBox] yMax] [$core yMax]]} { set flush 0 }
}
check $flush "mean row flush with the north edge"
set boxes [lmap inst $mean_rams { $inst getBBox }]
set gaps {}
for {set i 1} {$i < 4} {incr i} {
    lappend gaps [um [expr {[[lindex $boxes $i] xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]}]]
}
check [expr {abs([lindex $gaps 0] - $channel_width) < 0.1 && abs([lindex $gaps 1]) < 0.01 && abs([lindex $gaps 2] - $channel_width) < 0.1}] \
    "mean row gaps: $channel_width um pin channel, back to back, $channel_width um pin channel: [lmap gap $gaps {format %.3f $gap}]"
set east [um [expr {[$core xMax] - [[lindex $boxes 3] xMax]}]]
check [expr {$east < 0.01 || $east >= 14.0}] [format "mean row from x %.2f um, %.2f um from the east edge (flush or 14 um)" \
    [um [[lindex $boxes 0] xMin]] $east]

# Pin channels and keep-outs
# Only buffers, inverters, tie cells and the SRAM gates may stand in a channel, and fill once routed.
set channels {}
lappend channels [list [$top_box xMax] [$bottom_box yMin] [expr {[$top_box xMax] + round($channel_width * $dbu)}] [$top_box yMax]]
foreach pair {0 2} {
    set west [lindex $boxes $pair]
    set eastbox [lindex $boxes [expr {$pair + 1}]]
    lappend channels [list [$west xMax] [$west yMin] [$eastbox xMin] [$west yMax]]
}
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$b xMin] <= $x1 + $tolerance && [$b xMax] >= $x2 - $tolerance && [$b yMin] <= $y1 + $tolerance && [$b yMax] >= $y2 - $tolerance} {
            set covered 1
        }
    }
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|HB|TIE|TAPCELL|FILLER|DECAP|ICGx8DC)} [$master getName]]} continue
        set b [$inst getBBox]
        if {[$b xMin] < $x2 && [$b xMax] > $x1 && [$b yMin] < $y2 && [$b yMax] > $y1} { lappend intruders [$inst getName] }
    }
    set where [format "x %.2f to %.2f um" [um $x1] [um $x2]]
    check $covered "placement blockage over the pin channel at $where"
    check [expr {[llength $intruders] == 0}] "no logic in the pin channel at $where ([llength $intruders] cells[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"
}

# SRAM clock gates
# Each gate stands fixed inside its macro's channel, within 5 um of the macro's clock pin.
set gates 0
foreach sram [concat $sum_rams $mean_rams] {
    set pin [$sram findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[lindex [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        check 0 "clock of [$sram getName] through a clock gate"
        continue
    }
    incr gates
    set gate [$driver getInst]
    set cell [$gate getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set center_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set center_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set distance [um [expr {max(abs($center_x - $pin_x), abs($center_y - $pin_y))}]]
    set inside 0
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2} { set inside 1 }
    }
    check [expr {[$gate getPlacementStatus] in {FIRM LOCKED FIXED} && $inside && $distance <= 5.0}] \
        [format "clock gate %s of %s %s at (%.2f, %.2f) um, %.2f um from the clock pin%s" [$gate getName] [$sram getName] \
        [string tolower [$gate getPlacementStatus]] [um [$cell xMin]] [um [$cell yMin]] $distance [expr {$inside ? ", inside the channel" : ", outside the channel"}]]
}
check [expr {$gates == 6}] "$gates SRAM clocks gated, 6 expected"
