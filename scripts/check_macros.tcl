# Macro places, pin channels and SRAM clock gates of release 1.0's floorplan, for
# scripts/check_floorplan.tcl

# Macros
set sum_rams {}
set mean_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend sum_rams $inst }
        fakeram_256x64 { lappend mean_rams $inst }
    }
}
check [expr {[llength $sum_rams] == 1 && [llength $mean_rams] == 4}] "one 256x128 and four 256x64"
set tolerance [expr {round(0.05 * $dbu)}]
proc near {a b} { expr {abs($a - $b) <= $::tolerance} }

set sum_ram [lindex $sum_rams 0]
set box [$sum_ram getBBox]
check [expr {[near [$box xMin] [$core xMin]] && [near [$box yMax] [$core yMax]]}] \
    "256x128 in the north-west corner at ([um [$box xMin]], [um [$box yMin]])"
check [expr {[$sum_ram getOrient] eq "MY"}] "256x128 mirrored (MY), pins facing east: [$sum_ram getOrient]"
set sum_ram_box $box

set mean_rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $mean_rams]
set orients [lmap inst $mean_rams { $inst getOrient }]
check [expr {$orients eq {MY R0 MY R0}}] "256x64 row faces in pairs, west to east MY R0 MY R0: $orients"
set flush 1
foreach inst $mean_rams {
    if {![near [[$inst getBBox] yMax] [$core yMax]]} { set flush 0 }
}
check $flush "256x64 row flush with the north edge"
set boxes [lmap inst $mean_rams { $inst getBBox }]
set gaps {}
for {set i 1} {$i < 4} {incr i} {
    lappend gaps [um [expr {[[lindex $boxes $i] xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]}]]
}
check [expr {abs([lindex $gaps 0] - 10.0) < 0.1 && abs([lindex $gaps 1]) < 0.01 && abs([lindex $gaps 2] - 10.0) < 0.1}] \
    "256x64 gaps: 10 um pin channel, back to back, 10 um pin channel: [lmap gap $gaps {format %.3f $gap}]"
set start [um [expr {[[lindex $boxes 0] xMin] - [$core xMin]}]]
set east [um [expr {[$core xMax] - [[lindex $boxes 3] xMax]}]]
check [expr {$east < 0.01 || $east >= 14.0}] [format "256x64 row from %.1f%% of the width, %.2f um from the east edge (flush or 14 um)" \
    [expr {100.0 * $start / [um [$core dx]]}] $east]

# Pin channels and keep-outs
# Each channel is the 10 um beside a macro's pin edge. Only buffers, inverters and the tie cells of the SRAM pins may stand in it, and fill once routed.
set channels {}
lappend channels [list [$sum_ram_box xMax] [$sum_ram_box yMin] [expr {[$sum_ram_box xMax] + round(10 * $dbu)}] [$sum_ram_box yMax]]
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
        if {[$master isBlock] || [regexp {^(BUF|INV|HB|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set b [$inst getBBox]
        if {[$b xMin] < $x2 && [$b xMax] > $x1 && [$b yMin] < $y2 && [$b yMax] > $y1} { lappend intruders [$inst getName] }
    }
    set where [format "x %.2f to %.2f um" [um $x1] [um $x2]]
    check $covered "placement blockage over the pin channel at $where"
    check [expr {[llength $intruders] == 0}] "no logic in the pin channel at $where ([llength $intruders] cells[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"
}

# SRAM clock gates (SRAM_GATES, the count where a design gates its SRAM clocks)
# Each gate stands fixed outside its channel, under the mouth of a 256x64 pair's
# channel or east of the 256x128's channel level with its clock pin.
if {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES) ne ""} {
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
        set box [$sram getBBox]
        lassign [$pin getAvgXY] found pin_x pin_y
        if {[[$sram getMaster] getName] eq "fakeram_256x128"} {
            set mouth [list [expr {[$box xMax] + round(10 * $dbu)}] $pin_y]
        } elseif {[$sram getOrient] eq "MY"} {
            set mouth [list [expr {[$box xMax] + round(5 * $dbu)}] [$box yMin]]
        } else {
            set mouth [list [expr {[$box xMin] - round(5 * $dbu)}] [$box yMin]]
        }
        set center_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set center_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set distance [um [expr {max(abs($center_x - [lindex $mouth 0]), abs($center_y - [lindex $mouth 1]))}]]
        set inside 0
        foreach channel $channels {
            lassign $channel x1 y1 x2 y2
            if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} { set inside 1 }
        }
        check [expr {[$gate getPlacementStatus] in {FIRM LOCKED FIXED} && !$inside && $distance <= 3.0}] \
            [format "clock gate %s of %s %s at (%.2f, %.2f) um, %.2f um from its channel's mouth%s" [$gate getName] [$sram getName] \
            [string tolower [$gate getPlacementStatus]] [um [$cell xMin]] [um [$cell yMin]] $distance [expr {$inside ? ", inside the channel" : ""}]]
    }
    check [expr {$gates == $::env(SRAM_GATES)}] "$gates SRAM clocks gated, $::env(SRAM_GATES) expected"
}
