# Layout steps that use laypnr's own commands and options; the flow scripts source
# this file through FLOW_HOOKS (tools/tools.mk) and call these procedures by step.

# Clock trees under a skew bound
# Without -max_skew, laypnr's tree builder spends skew on timing.
proc build_clock_trees {root_buffer buffers skew_bound} {
    clock_tree_synthesis \
        -root_buf $root_buffer \
        -buf_list $buffers \
        -max_skew $skew_bound \
        -apply_ndr root_only
}

# Setup repair of the last paths, a few cells at a time
proc repair_setup_few_cells {} {
    repair_timing -setup -few_cells
}

# Repair on extracted wires, with routing and extraction again after each round
proc repair_routed {hold_margin extraction_rules bottom_layer top_layer} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $extraction_rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
