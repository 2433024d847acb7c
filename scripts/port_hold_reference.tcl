# Clock arrival behind the input port budgets, each corner alone against the flow's two-corner session
# (REFERENCE_DIR; for a session REFERENCE_DB, REFERENCE_SPEF and REFERENCE_CORNERS, for the table REFERENCE_TABLE)

set directory $::env(REFERENCE_DIR)

# Input ports by group, each split below by the clock its budget counts from
set groups {
    s_axis_*      {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}
    m_axis_tready {m_axis_tready}
    scan_in[*]    {scan_in[*]}
    cfg_*         {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
}

proc read_figures {name} {
    set path [file join $::directory $name.figures]
    if {![file exists $path]} {
        error "no figures of the $name session in $path"
    }
    set file [open $path]
    set figures [read $file]
    close $file
    return $figures
}

proc figure {figures args} {
    if {![dict exists $figures {*}$args]} {
        error "no figure for $args"
    }
    return [dict get $figures {*}$args]
}

# Table
# Sign-off counts the budgets from the mean arrival at the corner alone, and the flow
# from the reference pin that its two-corner session chose, as that session times it.
# The flow times no TT, so at a corner outside its session the flow's pins are timed
# at that corner alone, and its hold is sign-off's moved by the early arrivals'
# difference, which every path from the same ports shares.
if {[info exists ::env(REFERENCE_TABLE)]} {
    set flow [read_figures flow]
    set arrival_lines {}
    set hold_lines {}
    set timed_differences {}
    foreach corner $::env(REFERENCE_TABLE) {
        set alone [read_figures [string tolower $corner]]
        set timed [expr {[string tolower $corner] in [figure $flow corners]}]
        foreach row [figure $alone rows] {
            lassign $row group clock count
            set mean [figure $alone mean $clock]
            set signoff [expr {([lindex [figure $alone arrival $clock] 0] + [lindex [figure $alone arrival $clock] 1]) / 2.0}]
            set signoff_hold [figure $alone hold $group $clock]
            if {$timed} {
                lassign [figure $flow arrival [string tolower $corner] $clock] early late
                set flow_hold [figure $flow hold [string tolower $corner] $group $clock]
            } else {
                lassign [figure $alone flow_arrival $clock] early late
                set own_early [lindex [figure $alone arrival $clock] 0]
                set flow_hold [expr {$signoff_hold + $early - $own_early}]
            }
            set flow_arrival [expr {($early + $late) / 2.0}]
            if {$timed} {
                lappend timed_differences [list $corner $group [expr {$flow_arrival - $signoff}]]
            }
            set label [expr {$timed ? $corner : "$corner *"}]
            lappend arrival_lines [format "%-6s  %-13s  %-7s  %5d  %8.1f  %8.1f  %8.1f  %+10.1f" $label $group $clock $count \
                $mean $signoff $flow_arrival [expr {$flow_arrival - $signoff}]]
            lappend hold_lines [format "%-6s  %-13s  %-7s  %5d  %8.1f  %8.1f  %+10.1f" $label $group $clock $count \
                $signoff_hold $flow_hold [expr {$flow_hold - $signoff_hold}]]
        }
    }
    puts "Clock arrival that the input budgets count from: the mean over the registers, and the reference pin"
    puts "that sign-off and the flow each count from, midway between early and late (ps)"
    puts [format "%-6s  %-13s  %-7s  %5s  %8s  %8s  %8s  %10s" Corner Group Clock Ports Mean Sign-off Flow Difference]
    puts [join $arrival_lines \n]
    puts ""
    puts "Worst hold slack from the input ports (ps)"
    puts [format "%-6s  %-13s  %-7s  %5s  %8s  %8s  %10s" Corner Group Clock Ports Sign-off Flow Difference]
    puts [join $hold_lines \n]
    puts ""
    puts "* the flow times SS and FF only: its reference pins at this corner alone"

    # A flow that counts from sign-off's reference is held to it (REFERENCE_ARRIVAL_LIMIT, ps)
    if {[info exists ::env(REFERENCE_ARRIVAL_LIMIT)] && $::env(REFERENCE_ARRIVAL_LIMIT) ne ""} {
        set misses 0
        foreach row $timed_differences {
            lassign $row corner group difference
            if {abs($difference) > $::env(REFERENCE_ARRIVAL_LIMIT)} {
                puts [format "MISS %s %s: the flow's reference is %+.1f ps from sign-off's (limit %s)" \
                    $corner $group $difference $::env(REFERENCE_ARRIVAL_LIMIT)]
                incr misses
            }
        }
        if {$misses} {
            puts "port reference check: $misses misses"
            exit 1
        }
        puts "port reference check: passed"
    }
    exit
}

# {clock {early late}} of the rising clock edge at a pin or port, for rising data
proc clock_arrivals {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}

proc read_parasitics {spef} {
    if {$spef eq "" || ![file exists $spef]} {
        error "no SPEF at '$spef': the arrivals must come from the routed, extracted layout"
    }
    read_spef $spef
}

set corners $::env(REFERENCE_CORNERS)
set flow_session [expr {[llength $corners] > 1}]
set spef $::env(REFERENCE_SPEF)

read_db $::env(REFERENCE_DB)
set library_corners $corners
source [file dirname [info script]]/../flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# Parasitics and constraints in each session's order
# The flow reads its SDC before any parasitics, so its reference pins are chosen from
# the clock cells and pin loads alone, unless it reads the SDC again on the extracted
# layout (FLOW_SDC_AFTER_PARASITICS). Sign-off reads the SDC after its parasitics.
set flow_after [expr {[info exists ::env(FLOW_SDC_AFTER_PARASITICS)] && $::env(FLOW_SDC_AFTER_PARASITICS) ne "" \
    && $::env(FLOW_SDC_AFTER_PARASITICS)}]
if {!$flow_session || $flow_after} {
    read_parasitics $spef
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The clock tree must stand
# Without a tree the mean arrival is still a number, taken over the bare clock net.
foreach clock [all_clocks] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_property $clock sources]]] {
        if {[get_property $pin is_register_clock]} {
            error "[get_name $clock]: register clock pin [get_full_name $pin] sits on the clock port's own net, so no clock tree stands"
        }
    }
}

# Reference pins, as the SDC chose them
set pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name: no register to count the port budgets from"
    }
    dict set pins $name [lindex $words $at+1]
}

if {$flow_session && !$flow_after} {
    read_parasitics $spef
}

# Corners and their scenes
set figures {}
set pairs {}
foreach scene [sta::scenes] {
    set corner [expr {$flow_session ? [$scene name] : [string tolower $corners]}]
    lappend pairs $corner [$scene name]
}
dict set figures corners [dict keys $pairs]
dict for {name pin} $pins {
    dict set figures pins $name [get_full_name $pin]
}

# Arrival at each reference pin, and the mean over the registers
dict for {corner scene} $pairs {
    dict for {name pin} $pins {
        set arrivals [clock_arrivals $pin $scene]
        if {![dict exists $arrivals $name]} {
            error "$name: no arrival at reference pin [get_full_name $pin] at $corner"
        }
        lassign [dict get $arrivals $name] early late
        if {$flow_session} {
            dict set figures arrival $corner $name [list $early $late]
        } else {
            dict set figures arrival $name [list $early $late]
            dict set figures mean $name [mean_clock_arrival $name]
        }
        puts [format "%s %-7s reference %s: %.2f to %.2f ps" [string toupper $corner] $name [get_full_name $pin] $early $late]
    }
}

# The flow's reference pins at this corner alone
if {!$flow_session} {
    set flow [read_figures flow]
    dict for {name full_name} [figure $flow pins] {
        set pin [sta::find_pin $full_name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "the flow's reference pin $full_name for $name is not in this layout"
        }
        set arrivals [clock_arrivals $pin [dict get $pairs [string tolower $corners]]]
        if {![dict exists $arrivals $name]} {
            error "$name: no arrival at the flow's reference pin $full_name"
        }
        dict set figures flow_arrival $name [dict get $arrivals $name]
        puts [format "%s %-7s flow's reference %s alone: %.2f to %.2f ps, mean over the registers %.2f ps" \
            [string toupper $corners] $name $full_name {*}[dict get $arrivals $name] [dict get $figures mean $name]]
    }
}

# Worst hold slack of each group
set rows {}
set first_scene [lindex [dict values $pairs] 0]
foreach {group patterns} $groups {
    set by_clock {}
    foreach port [get_ports $patterns] {
        set clocks [dict keys [clock_arrivals $port $first_scene]]
        if {[llength $clocks] != 1} {
            error "[get_full_name $port]: budget on [llength $clocks] clocks ($clocks), not one"
        }
        dict lappend by_clock [lindex $clocks 0] $port
    }
    if {![dict size $by_clock]} {
        error "$group: no port"
    }
    foreach name [lmap clock [all_clocks] { get_name $clock }] {
        if {![dict exists $by_clock $name]} continue
        set ports [dict get $by_clock $name]
        lappend rows [list $group $name [llength $ports]]
        dict for {corner scene} $pairs {
            set ends [find_timing_paths -from $ports -path_delay min -scenes $scene -group_path_count 1]
            if {![llength $ends]} {
                error "$group on $name: no hold check at $corner"
            }
            set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
            if {$worst > 1e-6} {
                error "$group on $name: no finite hold slack at $corner"
            }
            set worst [sta::time_sta_ui $worst]
            if {$flow_session} {
                dict set figures hold $corner $group $name $worst
            } else {
                dict set figures hold $group $name $worst
            }
            puts [format "%s %-13s %-7s %3d ports, worst hold slack %7.2f ps" [string toupper $corner] $group $name \
                [llength $ports] $worst]
        }
    }
}
dict set figures rows $rows

set name [expr {$flow_session ? "flow" : [string tolower $corners]}]
set file [open [file join $directory $name.figures] w]
puts $file $figures
close $file
