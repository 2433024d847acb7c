# SRAM read and write paths and the scan enable bound on a placed layout at SS (TRIAL_DB)

read_db $::env(TRIAL_DB)
set library_corners SS
source [file dirname [info script]]/../flow/libraries.tcl
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# SRAM paths
# A read starts at the SRAM's clock pin and ends at a register; a write ends at the
# SRAM's address, data or enable pins.
puts "SRAM paths at SS (ps)"
puts [format "%-34s  %-5s  %7s  %s" SRAM Path Slack "Other end"]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    incr srams
    set read [worst_path -from [get_pins $name/clk]]
    set write [worst_path -to [get_pins -filter "direction == input" $name/*]]
    if {![llength $read] || ![llength $write]} {
        error "no timed read or write path at $name"
    }
    puts [format "%-34s  read   %7.1f  %s" $name [lindex $read 0] [lindex $read 2]]
    puts [format "%-34s  write  %7.1f  %s" $name [lindex $write 0] [lindex $write 1]]
}
if {!$srams} {
    error "no SRAM in the layout"
}

# Scan enable bound
# scan_en reaches every scan flop's SE pin and every clock gate's test pin, bounded
# by one pclk period in the functional mode.
set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "no timed path from scan_en"
}
set worst {}
set worst_stage8 {}
set latest 0.0
foreach path $ends {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set arrival [get_property $path arrival]
    if {$arrival > $latest} { set latest $arrival }
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint $arrival] }
    if {[regexp {_s08_} $endpoint] && (![llength $worst_stage8] || $slack < [lindex $worst_stage8 0])} {
        set worst_stage8 [list $slack $endpoint $arrival]
    }
}
puts ""
puts "scan_en bound at SS"
puts [format "  endpoints                 %d" [llength $ends]]
puts [format "  latest arrival            %.1f ps" $latest]
puts [format "  worst slack               %.1f ps at %s" [lindex $worst 0] [lindex $worst 1]]
if {[llength $worst_stage8]} {
    puts [format "  worst at stage 8          %.1f ps at %s" [lindex $worst_stage8 0] [lindex $worst_stage8 1]]
}

# Stage 8's worst functional path, for the blur window's tap select
set stage8 [find_timing_paths -to [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == input"] \
    -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
foreach path $stage8 {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![regexp {_s08_} $endpoint]} continue
    puts [format "  stage 8 worst data path   %.1f ps, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] $endpoint]
    break
}
