# Floorplan of sokcho_dm from the synthesized netlist

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "sokcho_dm"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $platform/lef/$macro.lef
}
source [file dirname [info script]]/libraries.tcl

read_verilog $build/1_synth/$top.v
link_design $top
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Every flop is counted at the area of its scan twin, since the scan stage swaps them all.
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

# The row count is 4 modulo 8, so that the core's north edge lies on the 48 nm M4
# track grid and the SRAMs' pins are on track when they sit flush with it.
# Of the two such counts around the ideal height, the one nearer the target area stays.
set ideal_rows [expr {sqrt($core_area / $aspect) / $row_height}]
set rows [expr {int(floor($ideal_rows)) - ((int(floor($ideal_rows)) - 4) % 8 + 8) % 8}]
if {abs($aspect * (($rows + 8) * $row_height) ** 2 - $core_area) < abs($aspect * ($rows * $row_height) ** 2 - $core_area)} {
    incr rows 8
}
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]

# The outline is fixed since RTL freeze: 372 rows and 3,720 sites, from the frozen
# RTL's derivation. A netlist that derives another outline is built on the fixed one,
# and the derivation is printed beside it.
set derived_rows $rows
set derived_sites $sites
set rows 372
set sites 3720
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
# The 256x128 sits in the north-west corner, mirrored so that its pins face east.
# The four 256x64 form one row flush with the north edge: two facing pairs with a
# pin channel each, the middle two back to back.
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
set sum_rams {}
set mean_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend sum_rams $inst }
        fakeram_256x64 { lappend mean_rams $inst }
    }
}
set sum_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sum_rams]
set mean_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $mean_rams]
if {[llength $sum_rams] != 1 || [llength $mean_rams] != 4} {
    error "expected one fakeram_256x128 and four fakeram_256x64, found [llength $sum_rams] and [llength $mean_rams]"
}

set channels {}

set sum_ram [lindex $sum_rams 0]
lassign [macro_size $sum_ram] width height
set x $margin
set y [expr {$core_uy - $height}]
place_macro -macro_name [$sum_ram getName] -location [list $x $y] -orientation MY -exact
lappend channels [list [expr {$x + $width}] $y [on_site [expr {$x + $width + $channel_width}]] $core_uy]
set sum_ram_bottom $y

# The row starts at about 55% of the width, above the east half of the curve banks,
# with the local detail's blur window and upsample under its east end. The lane's
# stages 8 to 11 lie west of it.
# A gap under 14 um to the east edge would leave rows without taps, so the row then
# moves to whichever of flush or 14 um from the edge is nearer.
set mean_row_start 0.55
lassign [macro_size [lindex $mean_rams 0]] width height
set row_width [expr {4 * $width + 2 * $channel_width}]
set x [on_site [expr {$margin + $mean_row_start * $core_width}]]
set east_gap [expr {$core_ux - ($x + $row_width)}]
if {$east_gap < 14.0} {
    set flush [expr {$core_ux - $row_width}]
    set clear [on_site [expr {$core_ux - 14.0 - $row_width}]]
    set x [expr {abs($flush - $x) <= abs($clear - $x) ? $flush : $clear}]
}
set y [expr {$core_uy - $height}]
puts [format "  256x64 row            x %.3f to %.3f um, %.1f um from the east edge" $x \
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

# Pins
set die_ux [expr {$core_ux + $margin}]
set pixel_in [get_ports s_axis_*]
set pixel_out [get_ports m_axis_*]
set south {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match s_axis_* $name] || [string match m_axis_* $name] || $name eq "pclk"} continue
    lappend south $port
}
set center [expr {$die_ux / 2}]
place_pin -pin_name pclk -layer M5 -location [list $center 0] -force_to_die_boundary
set_io_pin_constraint -pin_names $pixel_in -region left:[expr {$margin}]-[expr {$sum_ram_bottom - 2.0}]
set_io_pin_constraint -pin_names $pixel_out -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 \
    -exclude top:* \
    -exclude bottom:[expr {$center - 2.0}]-[expr {$center + 2.0}]

# Pins as released
# The pin placer follows the netlist, so a later netlist would move the pins and the
# abstract with them. A release's pins stay where they were first placed: each is
# moved onto its shape in the design's pin list.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    source [file dirname [info script]]/pin_places.tcl
    puts "pins: [place_pins_from_list $::env(PIN_PLACES)] pins on their released places"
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
