# Setup and hold at SS and FF on a saved stage (STAGE_DB; STAGE_TREE=1 behind the clock tree; STAGE_SPEF optional)

read_db $::env(STAGE_DB)
set library_corners {SS FF}
source [file dirname [info script]]/../flow/libraries.tcl
set tree [expr {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
source [file dirname [info script]]/../flow/corner_slack.tcl
