# Clock gating checks: setup and hold at each clock gate's enable pin (GATE_DB, GATE_CORNER,
# with GATE_SPEF and a built tree on a routed layout, else placement estimates and ideal clocks)

read_db $::env(GATE_DB)
set corner [string toupper $::env(GATE_CORNER)]
set library_corners $corner
source [file dirname [info script]]/../flow/libraries.tcl
set routed [expr {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(GATE_SPEF)
} else {
    estimate_parasitics -placement
}

proc worst_slack {pin kind} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Gates, worst first
puts "Clock gating checks at $corner ([expr {$routed ? "routed, extracted" : "placed, ideal clocks"}]), ps"
puts [format "%-44s  %8s  %8s  %s" Gate Setup Hold "Latest enable from"]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set pin [get_pins $name/ENA]
    set setup [worst_slack $pin max]
    set hold [worst_slack $pin min]
    if {![llength $setup] || ![llength $hold]} {
        error "no timed enable path at $name"
    }
    lappend rows [list $name [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
}
if {![llength $rows]} {
    error "no clock gate in the layout"
}
foreach row [lsort -real -index 1 $rows] {
    lassign $row name setup hold from
    puts [format "%-44s  %8.1f  %8.1f  %s" $name $setup $hold $from]
}
set worst_setup [lindex [lsort -real -index 1 $rows] 0 1]
set worst_hold [lindex [lsort -real -index 2 $rows] 0 2]
puts [format "%d clock gates, worst setup %.1f ps, worst hold %.1f ps" [llength $rows] $worst_setup $worst_hold]
