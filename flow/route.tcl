# Detailed routing

set build $::env(BUILD_DIR)

read_db $build/8_global_route.odb
set library_corners {SS FF}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M6

# Nothing is routed above M7, which leaves M8 and M9 to the SoC grid.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/9_route.drc.rpt -droute_end_iter 64

# Checkpoint, routed without filler, for the repair on extracted wires
write_db $build/9_route.odb
