# Global routing with timing repair on the routes

set build $::env(BUILD_DIR)

read_db $build/7_clock_tree.odb
set library_corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source $::env(FLOW_HOOKS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Extra margins for the flow's repair, where the design has them
if {[info exists ::env(FLOW_MARGINS)] && $::env(FLOW_MARGINS) ne ""} {
    source $::env(FLOW_MARGINS)
}

# Signal on M2 to M7, clock trunks on M5 and M6
set_routing_layers -signal M2-M7 -clock M5-M6

# Spare cells, where the design has them
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source $::env(SPARE_CELLS)
}

# Capacity adjustments
# Set from the congestion report of a route at a flat 0.25, where M4 carried the
# most demand (26%) and M5 and M7 under 10%. M2 gets the largest cut, since its
# tracks also serve the pins, and M6 and M7 the smallest, since the straps already
# take a third of their tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
if {[info exists ::env(ROUTE_ADJUSTMENTS)] && $::env(ROUTE_ADJUSTMENTS) ne ""} {
    source $::env(ROUTE_ADJUSTMENTS)
}

global_route -congestion_report_file $build/8_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
source [file dirname [info script]]/corner_slack.tcl

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap
unset_dont_use *_ASAP7_75t_SL
repair_setup_few_cells
set_dont_use *_ASAP7_75t_SL
# The 6 ps margin on top of the 8 ps uncertainty is what flat timing at the top
# takes from hold inside a block.
repair_timing -hold -hold_margin 6
source [file dirname [info script]]/pin_channels.tcl
detailed_placement_outside_channels
global_route -end_incremental

check_placement
estimate_parasitics -global_routing
source [file dirname [info script]]/corner_slack.tcl
report_design_area

# Checkpoint
write_db $build/8_global_route.odb
write_def $build/8_global_route.def
