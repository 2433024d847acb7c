# Steps of the functional ECO that use laypnr's own commands; the ECO script sources
# this file through ECO_HOOKS and calls these procedures by step.

# The database takes on a new netlist and keeps the cells that still serve
proc take_netlist {netlist} {
    update_netlist $netlist
}

# Edits that follow are placed and routed incrementally
proc open_edits {} {
    follow_edits
}

# Place and route what the edits changed, to detailed routing and extraction
proc route_edits {extraction_rules bottom_layer top_layer} {
    follow_edits -detailed -extract_args [list -ext_model_file $extraction_rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
