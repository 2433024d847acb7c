# Placement with timing repair

set build $::env(BUILD_DIR)

read_db $build/5_scan_stitch.odb
source [file dirname [info script]]/libraries.tcl
source $::env(FLOW_HOOKS)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7

# Placement fences steer global placement only. They are removed before repair, since
# the placer keeps every cell that is not a member out of them, buffers and the clock
# tree's cells included.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Port buffers and electrical repair, in LVT
# The stitch left the scan_in nets unbuffered, and scan_en reaches every scan flop and clock gate; repair_design gives both their trees.
buffer_ports

# buffer_ports passes over s_axis_tvalid and s_axis_tuser, so they get theirs by hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {![llength $loads] || [$bterm getName] in {pclk cfg_clk}} continue
    if {[llength $loads] == 1 && [regexp {^input\d+$} [[[lindex $loads 0] getInst] getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name input]
    puts "port [$bterm getName] buffered by [get_full_name $buffer]"
}

# Port buffers stay beside their pins, so that the top sees a short port net and the
# timing models hold. Setup repair otherwise replaced some with buffers 10 um inside.
set port_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { $net setDoNotTouch 1 }
    }
    incr port_buffers
}
puts "port buffers held: $port_buffers"

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair, first in LVT alone, then with SLVT on the paths that still fail.
# With SLVT free from the start, repair resized the whole design and took 38% SLVT, over the 35% cap.
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
unset_dont_use *_ASAP7_75t_SL
repair_setup_few_cells
set_dont_use *_ASAP7_75t_SL

# Legalize with logic out of the pin channels
source [file dirname [info script]]/pin_channels.tcl
detailed_placement_outside_channels
check_placement
estimate_parasitics -placement

# Port buffers are fixed from here on. Dont-touch keeps repair off them, but in the
# clock tree stage the legalizer moved some of them 10 to 60 um inward, and the
# timing models then missed flat timing on scan_en.
set fixed_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed_buffers
}
puts "port buffers fixed: $fixed_buffers"

report_worst_slack -max
report_tns
report_design_area

# Checkpoint
write_db $build/6_place.odb
write_def $build/6_place.def
