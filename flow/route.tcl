# Detailed routing, filler and extraction

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $build/8_global_route.odb
set library_corners {SS FF}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M6

# Detailed routing
# Nothing is routed above M7, which leaves M8 and M9 to the SoC grid.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/9_route.drc.rpt -droute_end_iter 64

# Repair on extracted wires
# Sign-off missed hold at FF by under 1 ps on pixel input ports with repair at global
# routing alone, so hold is repaired again on the routed wires with its own margin.
repair_routed_timing -hold_margin 10 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# Filler
# Taps stay where they are, and filler closes every other gap in the rows.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# Checkpoint before extraction, which drops the router's patches
write_db $build/9_route.odb
write_def $build/9_route.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/9_route.v

# Extraction and timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.spef
read_spef $build/9_route.spef
source [file dirname [info script]]/corner_slack.tcl
report_design_area
