# Port timing of the release database at one corner and mode, as the reference for its timing model
# (PORT_CORNER, PORT_SDC, PORT_TIMING)

read_db $::env(RELEASE_DB)
set library_corners [string toupper $::env(PORT_CORNER)]
source [file dirname [info script]]/../flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RELEASE_SPEF)

source [file dirname [info script]]/port_timing.tcl
set file [open $::env(PORT_TIMING) w]
dict for {port times} [port_timing] {
    puts $file [list $port $times]
}
close $file
