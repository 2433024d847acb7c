# Timing model of the routed block at one corner (HANDOFF_CORNER, SS or FF)

set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner a session
# With both corners loaded, the fast model takes the slow clock-to-output delays,
# which hides hold misses at the top.
read_db $::env(BUILD_DIR)/9_route.odb
set library_corners $corner
source [file dirname [info script]]/libraries.tcl

# Constraints and parasitics
# The model's SDC is func.sdc without set_driving_cell, so that no driver of the block's
# own constraints ends up in the arcs. The top times the ports with its own drivers.
set ::clock_tree_built 1
read_sdc $handoff/sokcho_dm_model.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $handoff/sokcho_dm.spef

set name sokcho_dm_[string tolower $corner]
write_timing_model -library_name $name -cell_name sokcho_dm $handoff/$name.lib
