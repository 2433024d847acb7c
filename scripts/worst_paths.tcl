# Worst paths of the routed layout at one corner and mode (PATHS_CORNER, PATHS_SDC),
# with the pipeline stage of each end: setup at SS, hold at FF

read_db $::env(PATHS_DB)
set library_corners $::env(PATHS_CORNER)
source [file dirname [info script]]/../flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PATHS_SPEF)

set side $::env(PATHS_SIDE)
set mode [file rootname [file tail $::env(PATHS_SDC)]]

proc stage_of {name} {
    if {[regexp {_s(\d\d)_} $name -> stage]} { return [scan $stage %d] }
    if {[regexp {^[a-z_]+(\[\d+\])?$} $name]} { return port }
    return -
}

# Worst endpoints with their stages
set ends [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
puts ""
puts [format "%s %s %s: worst endpoints, ten a path group" $::env(PATHS_CORNER) $mode [expr {$side eq "max" ? "setup" : "hold"}]]
puts [format "%8s  %5s  %5s  %6s  %s" "Slack" "From" "To" "Cells" "Startpoint -> endpoint"]
foreach end $ends {
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    set finish [get_full_name [$end pin]]
    set cells [expr {[llength [$path pins]] / 2}]
    puts [format "%8.1f  %5s  %5s  %6d  %s -> %s" [sta::time_sta_ui [$end slack]] \
        [stage_of $start] [stage_of $finish] $cells $start $finish]
}

# Each stage's worst path in full, for the stages named in PATHS_STAGES
if {[info exists ::env(PATHS_STAGES)]} {
    foreach stage $::env(PATHS_STAGES) {
        set pins [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "direction == input"]
        set pins [lmap pin $pins {
            if {![regexp [format {_s%02d_} $stage] [get_full_name $pin]] || [get_property $pin is_register_clock]} continue
            set pin
        }]
        puts ""
        puts "Stage $stage, worst path"
        report_checks -path_delay $side -to $pins -format full_clock_expanded -fields {fanout} -digits 1
    }
}
