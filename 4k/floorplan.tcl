# Floorplan of sokcho_dm_4k from the synthesized netlist

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
source [file dirname [info script]]/../flow/libraries.tcl

read_verilog $build/1_synth/$top.v
link_design $top
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Release 1.0's rule: every flop counted at the area of its scan twin, 53% of the core,
# 2:1, and a row count of 4 modulo 8, so that the north edge lies on the 48 nm M4 track
# grid and the SRAM pins are on track when the macros sit flush with it.
set target_utilization 0.53
set aspect 2.0
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_extra [expr {$scan_extra + $twin_area - $area}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}
set scan_cell_area [expr {$cell_area + $scan_extra}]
set core_area [expr {($scan_cell_area + $macro_area) / $target_utilization}]

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin 1.08

set ideal_rows [expr {sqrt($core_area / $aspect) / $row_height}]
set rows [expr {int(floor($ideal_rows)) - ((int(floor($ideal_rows)) - 4) % 8 + 8) % 8}]
if {abs($aspect * (($rows + 8) * $row_height) ** 2 - $core_area) < abs($aspect * ($rows * $row_height) ** 2 - $core_area)} {
    incr rows 8
}
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]
set derived_rows $rows
set derived_sites $sites
if {[info exists ::env(OUTLINE_DERIVED)] && $::env(OUTLINE_DERIVED) ne ""} {
    puts "outline as derived, not fixed"
} else {
    set rows 332
    set sites 3320
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

puts "Outline derivation"
puts [format "  standard cells        %9.1f um2 (%d flops counted as scan flops, +%.1f um2)" $scan_cell_area $flop_count $scan_extra]
puts [format "  SRAMs                 %9.1f um2" $macro_area]
puts [format "  core at %.0f%%          %9.1f um2" [expr {$target_utilization * 100}] $core_area]
puts [format "  derived               %d rows, %d sites" $derived_rows $derived_sites]
puts [format "  core, fixed           %9.3f x %.3f um (%d rows, %d sites), %.1f um2" $core_width $core_height $rows $sites [expr {$core_width * $core_height}]]
puts [format "  die                   %9.3f x %.3f um" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $margin $margin $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# Macros
# The two block sums SRAMs stand stacked in the north-west corner, mirrored so that
# their pins face east into one channel. The four mean SRAMs form one row flush with
# the north edge: two facing pairs with a pin channel each, the middle two back to
# back. Each macro brings 138 pins on its 21.6 um edge, twice release 1.1's density.
set channel_width 10.0
proc on_site {x} {
    upvar #0 site_width pitch margin origin
    return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}
proc macro_size {inst} {
    upvar #0 dbu dbu
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc by_name {a b} {
    string compare [$a getName] [$b getName]
}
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
set sum_rams [lsort -command by_name $sum_rams]
set mean_rams [lsort -command by_name $mean_rams]
if {[llength $sum_rams] != 2 || [llength $mean_rams] != 4} {
    error "expected two block sums and four mean fakeram7_128x64, found [llength $sum_rams] and [llength $mean_rams]"
}

set channels {}

# u_high below u_low, 0.96 um apart. Abutted, the top pin of u_high and the bottom
# pin of u_low share the M4 tracks at the seam, and the router left a spacing fault
# there. The gap is 20 M4 tracks, so that both macros' pins stay on track.
set sum_gap 0.96
lassign [macro_size [lindex $sum_rams 0]] width height
set y [expr {$core_uy + $sum_gap}]
foreach sram [lsort -decreasing -command by_name $sum_rams] {
    set y [expr {$y - $sum_gap - $height}]
    place_macro -macro_name [$sram getName] -location [list $margin $y] -orientation MY -exact
}
set sum_ram_bottom $y
lappend channels [list [expr {$margin + $width}] $sum_ram_bottom [on_site [expr {$margin + $width + $channel_width}]] $core_uy]

# The row starts at about 55% of the width, above the local detail and tone stages.
# A gap under 14 um to the east edge would leave rows without taps, so the row then
# moves to whichever of flush or 14 um from the edge is nearer.
set mean_row_start 0.55
set row_width [expr {4 * $width + 2 * $channel_width}]
set x [on_site [expr {$margin + $mean_row_start * $core_width}]]
set east_gap [expr {$core_ux - ($x + $row_width)}]
if {$east_gap < 14.0} {
    set flush [expr {$core_ux - $row_width}]
    set clear [on_site [expr {$core_ux - 14.0 - $row_width}]]
    set x [expr {abs($flush - $x) <= abs($clear - $x) ? $flush : $clear}]
}
set y [expr {$core_uy - $height}]
puts [format "  mean SRAM row         x %.3f to %.3f um, %.1f um from the east edge" $x \
    [expr {$x + $row_width}] [expr {$core_ux - $x - $row_width}]]
foreach pair {0 1} {
    set west [lindex $mean_rams [expr {2 * $pair}]]
    set east [lindex $mean_rams [expr {2 * $pair + 1}]]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    set channel_x [expr {$x + $width}]
    set x [expr {$channel_x + $channel_width}]
    lappend channels [list $channel_x $y $x $core_uy]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $width}]
}
foreach inst [concat $sum_rams $mean_rams] {
    $inst setPlacementStatus FIRM
}

# Pin channels hold buffers only: soft blockages keep the placer out and let repair in.
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
    puts [format "  pin channel           x %.3f to %.3f um, y %.3f to %.3f um" $x1 $x2 $y1 $y2]
}

# Taps and endcaps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# SRAM clock gates
# Each macro's gate is the kit's strongest ICG, fixed in the channel beside the macro's
# clock pin, on the first free sites of the pin's row or the row below it. The gated
# net is then a short stub, and the gate's own input comes down the channel as the
# clock buffers there do.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
# The row segment at height y nearest to x; tapcell cuts the rows 2 um around each macro.
proc row_near {x y} {
    set nearest ""
    set best 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : $x > [$box xMax] ? $x - [$box xMax] : 0}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $row
            set best $distance
        }
    }
    return $nearest
}
proc free_at {inst x y} {
    set master [$inst getMaster]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    foreach other [$::block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
            return 0
        }
    }
    return 1
}
# Sites from x towards the channel's far side (step +1 east, -1 west), in the pin's
# row or the one below it
proc place_gate {inst x pin_y step} {
    set pitch [expr {round($::site_width * $::dbu)}]
    set width [[$inst getMaster] getWidth]
    foreach y [list $pin_y [expr {$pin_y - round($::row_height * $::dbu)}]] {
        set row [row_near $x $y]
        if {$row eq ""} continue
        set box [$row getBBox]
        set start [expr {$step > 0 ? max($x, [$box xMin] + $pitch) : min($x, [$box xMax] - $pitch) - $width}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + ($step > 0 ? $pitch - 1 : 0)) / $pitch) * $pitch}]
        for {set tries 0} {$tries < 20} {incr tries} {
            if {[free_at $inst $start [$box yMin]]} {
                $inst setOrient [$row getOrient]
                $inst setLocation $start [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
            incr start [expr {$step * $pitch}]
        }
    }
    error "no free site for [$inst getName] near its macro's clock pin"
}
set gated 0
foreach sram [concat $sum_rams $mean_rams] {
    set pin [$sram findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "the clock of [$sram getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    $gate swapMaster $gate_master
    lassign [$pin getAvgXY] found pin_x pin_y
    set clearance [expr {round(0.5 * $dbu)}]
    if {[$sram getOrient] eq "MY"} {
        place_gate $gate [expr {$pin_x + $clearance}] $pin_y 1
    } else {
        place_gate $gate [expr {$pin_x - $clearance}] $pin_y -1
    }
    set cell [$gate getBBox]
    set distance [expr {max(abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x), abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)) / double($dbu)}]
    puts [format "  clock gate %-34s x %.3f y %.3f um, %.2f um from the clock pin of %s" [$gate getName] \
        [expr {double([$cell xMin]) / $dbu}] [expr {double([$cell yMin]) / $dbu}] $distance [$sram getName]]
    incr gated
}
puts "SRAM clock gates: $gated fixed"

# Pins
# Release 1.1's sides and order on the derivative's edges, from the list that make
# 4k-pin-places writes
source [file dirname [info script]]/../flow/pin_places.tcl
if {[info exists ::env(OUTLINE_DERIVED)] && $::env(OUTLINE_DERIVED) ne ""} {
    puts "pins not placed"
} else {
    puts "pins: [place_pins_from_list [file dirname [info script]]/pins.txt] pins on their places"
}

# Power grid
# M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins; M8 and M9 stay free for the SoC grid.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the kit's via spacing, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# The SRAMs' M4 supply pins are joined by the core's M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Checkpoint
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
