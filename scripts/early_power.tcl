# Power at TT of a layout before sign-off, from the workload's activity in a SAIF file
# (EARLY_DB, EARLY_SAIF, EARLY_SCOPE, EARLY_DIR; EARLY_PARASITICS, EARLY_TREE)

read_db $::env(EARLY_DB)

# TT views, as sign-off's power step reads them
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
foreach macro $::env(SRAM_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

set tree [expr {[info exists ::env(EARLY_TREE)] && $::env(EARLY_TREE) ne "" && $::env(EARLY_TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics placement
if {[info exists ::env(EARLY_PARASITICS)] && $::env(EARLY_PARASITICS) ne ""} {
    set parasitics $::env(EARLY_PARASITICS)
}
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} elseif {[file isfile $parasitics]} {
    read_spef $parasitics
} else {
    error "EARLY_PARASITICS is neither placement, global_routing nor a SPEF file: $parasitics"
}

# Net activity of the simulation
# The simulator's SAIF names nets of the top alone, since the cell models keep no
# scope of their own, so each net's toggles are given to every pin on it here.
set saif [open $::env(EARLY_SAIF)]
set scope [split $::env(EARLY_SCOPE) /]
set path {}
set duration ""
set seconds ""
set toggles [dict create]
while {[gets $saif line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$} $line -> number unit]} {
        set seconds [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> number]} {
        set duration $number
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend path $name
    } elseif {$line eq ")"} {
        if {[llength $path]} {
            set path [lrange $path 0 end-1]
        }
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> net t1 tc]} {
        if {$path eq $scope} {
            dict set toggles [string map {\\ {}} $net] [list $tc $t1]
        }
    } elseif {$line ni {"(NET" "(SAIFILE" "(DESIGN )" "(DIVIDER / )"} && ![regexp {^\((SAIFVERSION|DIRECTION|PROGRAM_NAME) } $line]} {
        error "$::env(EARLY_SAIF): unparsed line $line"
    }
}
close $saif
if {$duration eq "" || $seconds eq "" || [dict size $toggles] == 0} {
    error "$::env(EARLY_SAIF): no duration, time scale or nets under $::env(EARLY_SCOPE)"
}
set run_s [expr {$duration * $seconds}]
puts "activity: [dict size $toggles] nets over [format %.3f [expr {$run_s * 1e9}]] ns"

# The command's density counts per time unit of the libraries, found from a probe.
set probe [lindex [get_ports s_axis_tvalid] 0]
set_power_activity -input_ports $probe -density 1.0 -duty 0.5
set per_unit [lindex [get_property $probe activity] 0]

proc density {entry} {
    lassign $entry count high
    return [list [expr {$count / $::run_s / $::per_unit}] [expr {double($high) / $::duration}]]
}

foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $toggles $name]} {
        error "no activity of input port $name"
    }
    lassign [density [dict get $toggles $name]] rate duty
    set_power_activity -input_ports $port -density $rate -duty $duty
}
set missing {}
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $toggles $name]} {
        lappend missing $name
        continue
    }
    lassign [density [dict get $toggles $name]] rate duty
    set_power_activity -pins $pins -density $rate -duty $duty
}
if {[llength $missing]} {
    error "[llength $missing] nets without activity, such as [lrange $missing 0 4]"
}

# Power by instance, and the activity each pin was given in the form of sign-off's
# activity file, so that one reader serves both
file mkdir $::env(EARLY_DIR)/power $::env(EARLY_DIR)/activity
report_power -digits 9 -format json > $::env(EARLY_DIR)/power/report_power.json
set table [open $::env(EARLY_DIR)/power/instances.tsv w]
set pin_table [open $::env(EARLY_DIR)/activity/activity.tcl w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pin_table [format {set "::so::activity(pclk)" {%g %g}} {*}[lrange [get_property [get_ports pclk] activity] 0 1]]
set unannotated {}
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set activity [get_property $pin activity]
        lassign [density [dict get $toggles [string map {\\ {}} [get_full_name $net]]]] rate duty
        set rate [expr {$rate * $per_unit}]
        # The timer keeps its own activity on the clock network. It must be the simulated one.
        set origin [lindex $activity 2]
        if {$origin ni {user clock} || abs([lindex $activity 0] - $rate) > 0.005 * $rate + 1.0} {
            lappend unannotated "[get_full_name $pin] ($activity against $rate)"
            continue
        }
        set pin_name [string map {\\ {} / .} [get_full_name $pin]]
        puts $pin_table [format {set "::so::activity(%s)" {%g %g}} [string map {[ \\[ ] \\] $ \\$} $pin_name] \
            $rate $duty]
    }
}
close $table
close $pin_table
if {[llength $unannotated]} {
    error "[llength $unannotated] pins with an activity other than the simulated one: [lrange $unannotated 0 9]"
}

# Registers and cells on the clock networks
set groups [open $::env(EARLY_DIR)/power/clocks.log w]
foreach inst [all_registers -cells] {
    puts $groups "GROUP sequential [string map {\\ {}} [get_full_name $inst]]"
}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            puts $groups "GROUP clock [string map {\\ {}} [get_full_name $inst]]"
            break
        }
    }
}
foreach clock [all_clocks] {
    puts $groups "CLOCK [get_full_name $clock] [get_property $clock period]"
}
close $groups
puts "early power: [llength [get_cells *]] cells written to $::env(EARLY_DIR)"
