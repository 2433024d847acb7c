# Timing model of the release database at one corner and mode (HANDOFF_CORNER, HANDOFF_MODE)

set handoff $::env(HANDOFF_DIR)
set corner [string toupper $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "sokcho_dm"}]

# One corner a session
# With both corners loaded, the fast model takes the slow clock-to-output delays,
# which hides hold misses at the top.
read_db $::env(RELEASE_DB)
set library_corners $corner
source [file dirname [info script]]/libraries.tcl

# Constraints and parasitics
# The model's SDC is the mode's SDC without set_driving_cell, so that no driver of the
# block's own constraints ends up in the arcs. The top times the ports with its own drivers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RELEASE_SPEF)

set name ${top}_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $top $handoff/$name.lib
