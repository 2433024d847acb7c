# Repair on the routed, extracted layout, then filler

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/9_route.odb
set library_corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source $::env(FLOW_HOOKS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extra margins for the flow's repair, where the design has them
if {[info exists ::env(FLOW_MARGINS)] && $::env(FLOW_MARGINS) ne ""} {
    source $::env(FLOW_MARGINS)
}
set_routing_layers -signal M2-M7 -clock M5-M6

# Cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on extracted wires
# Sign-off missed hold at FF by under 1 ps on pixel input ports with repair at global
# routing alone, so hold is repaired again on the routed wires with its own margin.
repair_routed 6 $platform/rcx_patterns.rules M2 M7

# What the repair changed
set added {}
set resized {}
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set after $name $master
    if {![dict exists $before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $before $name] ne $master} {
        lappend resized "$name [dict get $before $name] -> $master"
    }
}
set removed [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]
puts [format "eco: %d cells added, %d resized, %d removed" [llength $added] [llength $resized] [llength $removed]]
foreach line [concat $added $resized] { puts "eco:   $line" }
foreach name $removed { puts "eco:   $name removed" }

# Filler
# Taps stay where they are, and filler closes every other gap in the rows. A gap
# beside an SLVT cell takes SLVT filler, so that the implant stays whole.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
        break
    }
}
filler_placement $fillers
global_connect
check_placement

# Checkpoint before extraction, which drops the router's patches
write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/10_eco.v

# Extraction and timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
read_spef $build/10_eco.spef
source [file dirname [info script]]/corner_slack.tcl
report_design_area
