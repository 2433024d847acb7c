# Floorplan of the low-power base: the derivative's, with release 2.1's pins and the SRAM clock gates

source [file dirname [info script]]/../x2/floorplan.tcl

# Pins from release 2.1
# The pin placer follows the netlist, which the base changes, so every pin is moved
# onto its shape in release 2.1's routed layout to keep release 2.1's abstract.
source [file dirname [info script]]/../flow/pin_places.tcl
puts "pins: [place_pins_from_list [file dirname [info script]]/pins.txt] pins on release 2.1's places"

# SRAM clock gates
# A pin channel holds buffers only, and the 256x64 pairs' channels are closed at the
# north edge, so each gate stands fixed just outside its channel: under the mouth of a
# pair's channel, or east of the 256x128's channel level with its clock pin. The gated
# net then runs up the channel as the clock buffers there do.
proc row_at {x y} {
    upvar #0 block block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}
proc free_at {inst x y} {
    upvar #0 block block
    set master [$inst getMaster]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
            return 0
        }
    }
    return 1
}
# The gate goes on the site nearest x in the row that holds y, or in the first row
# below it that ends under the limit, on the next free site east.
proc place_gate {inst x y {top ""}} {
    upvar #0 dbu dbu site_width site_width
    set row [row_at $x $y]
    while {$row ne "" && $top ne "" && [[$row getBBox] yMax] > $top} {
        set row [row_at $x [expr {[[$row getBBox] yMin] - 1}]]
    }
    if {$row eq ""} {
        error "no row at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) for [$inst getName]"
    }
    set box [$row getBBox]
    set pitch [expr {round($site_width * $dbu)}]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch}]
    for {set step 0} {$step < 20} {incr step} {
        if {[free_at $inst $x [$box yMin]]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
        incr x $pitch
    }
    error "no free site for [$inst getName] near ([expr {double($x) / $dbu}], [expr {double([$box yMin]) / $dbu}])"
}
# An SRAM clock pin loads 25 fF, and with the channel's wire the wrapper's ICGx1 gave
# it a 410 ps edge at SS. Each SRAM gate becomes the kit's strongest ICG, about 50 ps.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set gated 0
foreach sram [concat $sum_rams $mean_rams] {
    set clock_net [[$sram findITerm clk] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "the clock of [$sram getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    $gate swapMaster $gate_master
    set width [$gate_master getWidth]
    set box [$sram getBBox]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    if {[[$sram getMaster] getName] eq "fakeram_256x128"} {
        place_gate $gate [expr {[$box xMax] + round($channel_width * $dbu)}] $pin_y
    } else {
        # Pins face east on an MY macro and west on an R0 one, into the pair's channel.
        set channel_middle [expr {[$sram getOrient] eq "MY" ? [$box xMax] + round($channel_width / 2 * $dbu) \
            : [$box xMin] - round($channel_width / 2 * $dbu)}]
        set x [expr {[$sram getOrient] eq "MY" ? $channel_middle - round(0.2 * $dbu) - $width : $channel_middle + round(0.2 * $dbu)}]
        place_gate $gate $x [expr {[$box yMin] - 1}] [$box yMin]
    }
    set location [$gate getLocation]
    puts [format "  clock gate %-30s x %.3f y %.3f um, for %s" [$gate getName] [expr {double([lindex $location 0]) / $dbu}] \
        [expr {double([lindex $location 1]) / $dbu}] [$sram getName]]
    incr gated
}
puts "SRAM clock gates: $gated fixed"

# Checkpoint
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
