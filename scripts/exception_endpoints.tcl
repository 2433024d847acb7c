# Endpoints that each timing exception of both modes covers (EXCEPTION_DB, EXCEPTION_SPEF, SDC_FUNC, SDC_SHIFT)

read_db $::env(EXCEPTION_DB)
source [file dirname [info script]]/../flow/libraries.tcl
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(EXCEPTION_SPEF)
puts "layout $::env(EXCEPTION_DB) with $::env(EXCEPTION_SPEF)"

# Ports by role
set scan_input_names {^scan_(en|in\[[0-9]+\])$}
set reset_inputs {prst_n cfg_rst_n}
set pixel_inputs [get_ports -filter "direction == input" s_axis_*]
set pixel_outputs [get_ports -filter "direction == output" m_axis_*]

set misses 0
proc miss {text} {
    puts "MISS $text"
    incr ::misses
}

proc name_of {object} { get_full_name $object }

proc is_scan_pin {pin} { expr {[get_property $pin lib_pin_name] in {SE SI}} }

# Register and SRAM inputs that carry data: not the clock, not the scan pins
proc data_inputs {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [is_scan_pin $pin]} continue
        lappend pins $pin
    }
    return $pins
}

# Pixel path
# A pixel-path register lies on a register-to-register path from the pixel inputs to the
# pixel outputs through data pins. The walks take every arc, so no case value cuts them.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [name_of $cell] $cell
}
set forward {}
set frontier $pixel_inputs
while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only -trace_arcs all] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input" || [is_scan_pin $pin]} continue
        set cell [name_of [$pin instance]]
        if {![dict exists $registers $cell] || [dict exists $forward $cell]} continue
        dict set forward $cell 1
        lappend next {*}[get_pins -of_objects [dict get $registers $cell] -filter "direction == output"]
    }
    set frontier $next
}
set backward {}
set frontier $pixel_outputs
while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanin -to $frontier -startpoints_only -trace_arcs all] {
        if {[$pin is_top_level_port]} continue
        set cell [name_of [$pin instance]]
        if {![dict exists $registers $cell] || [dict exists $backward $cell]} continue
        dict set backward $cell 1
        lappend next {*}[data_inputs [dict get $registers $cell]]
    }
    set frontier $next
}

# Pixel-path endpoints: D pins of the pixel-path flops, SRAM inputs and m_axis outputs
# that the timer takes as endpoints (the zero bits of the block sums word are not)
set endpoints {}
foreach pin [sta::endpoints] {
    dict set endpoints [name_of $pin] 1
}
set pixel_endpoints {}
set flops 0
set pixel_flops 0
set sram_inputs 0
dict for {name cell} $registers {
    set sram [[[[ord::get_db_block] findInst $name] getMaster] isBlock]
    set pixel [expr {[dict exists $forward $name] && [dict exists $backward $name]}]
    if {!$sram} { incr flops; incr pixel_flops $pixel }
    if {!$sram && !$pixel} continue
    foreach pin [data_inputs $cell] {
        if {![dict exists $endpoints [name_of $pin]]} continue
        dict set pixel_endpoints [name_of $pin] 1
        incr sram_inputs $sram
    }
}
foreach port $pixel_outputs {
    dict set pixel_endpoints [name_of $port] 1
}
puts [format "pixel path: D pins of %d of %d flops, %d SRAM inputs, %d m_axis outputs" \
    $pixel_flops $flops $sram_inputs [llength $pixel_outputs]]

# Exception commands are recorded as the SDC runs them, with the objects they name.
# set_output_delay is recorded too, for the clocks that capture at each output.
namespace eval recorded {}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups}
foreach command [concat $exception_commands set_output_delay] {
    rename ::$command ::recorded::$command
    proc ::$command {args} [format {
        lappend ::recorded::calls [list %1$s $args]
        uplevel 1 [list ::recorded::%1$s {*}$args]
    } $command]
}

# {kind name} of each object in a list, given by handle or by name
proc objects_of {items} {
    set found {}
    foreach item $items {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
            set objects [list $item]
        } else {
            set type ""
            foreach {query kind} {get_clocks Clock get_ports Port get_pins Pin get_cells Instance} {
                set objects [$query -quiet $item]
                if {[llength $objects]} { set type $kind; break }
            }
            if {$type eq ""} { error "no object is named $item" }
        }
        foreach object $objects {
            switch $type {
                Clock { lappend found [list clock [get_name $object]] }
                Port - Pin { lappend found [list pin [name_of $object]] }
                Instance { lappend found [list cell [name_of $object]] }
                default { error "$type objects are not counted: $item" }
            }
        }
    }
    return $found
}

# An exception as a dict: the checks it acts on, what its -from and -to name, and its rank
proc parse_exception {command arguments} {
    set exception [dict create command $command from_given 0 to_given 0 \
        from_clocks {} from_points {} to_clocks {} to_pins {}]
    set setup 0
    set hold 0
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -setup { set setup 1 }
            -hold { set hold 1 }
            -ignore_clock_latency - -reset_path - -start - -end {}
            -comment { incr i }
            -from - -to {
                set side [string range $word 1 end]
                dict set exception ${side}_given 1
                foreach object [objects_of [lindex $arguments [incr i]]] {
                    lassign $object kind name
                    if {$kind eq "clock"} {
                        dict lappend exception ${side}_clocks $name
                    } elseif {$side eq "from"} {
                        # A startpoint is a port or a register, whichever of its pins is named.
                        if {$kind eq "pin" && ![llength [get_ports -quiet $name]]} {
                            set name [name_of [[get_pins $name] instance]]
                        }
                        dict lappend exception from_points $name
                    } elseif {$kind eq "cell"} {
                        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
                            dict lappend exception to_pins [name_of $pin]
                        }
                    } else {
                        dict lappend exception to_pins $name
                    }
                }
            }
            default {
                if {[string index $word 0] eq "-"} { error "$command $word is not counted by this script" }
            }
        }
    }

    # Precedence as the SDC standard gives it: false paths over path delays over multicycles,
    # then -from pins, -to pins, -from clocks, -to clocks
    switch $command {
        set_false_path { set checks [expr {$setup == $hold ? {setup hold} : ($setup ? "setup" : "hold")}]; set rank 4 }
        set_max_delay { set checks setup; set rank 3 }
        set_min_delay { set checks hold; set rank 3 }
        set_multicycle_path { set checks [expr {$hold ? "hold" : {setup hold}}]; set rank 2 }
    }
    set rank [expr {$rank << 7}]
    if {[llength [dict get $exception from_points]]} { incr rank 64 }
    if {[llength [dict get $exception to_pins]]} { incr rank 32 }
    if {[llength [dict get $exception from_clocks]]} { incr rank 8 }
    if {[llength [dict get $exception to_clocks]]} { incr rank 4 }
    dict set exception checks $checks
    dict set exception rank $rank
    return $exception
}

# Clocks that capture at an endpoint: those at the clock pin of its checks, or those of an
# output port's delays. A pin with neither is no endpoint.
proc capture_clocks {pin} {
    upvar #0 capture_cache cache
    set name [name_of $pin]
    if {[dict exists $cache $name]} { return [dict get $cache $name] }
    set clocks {}
    if {[$pin is_top_level_port]} {
        if {[dict exists $::output_clocks $name]} { set clocks [dict get $::output_clocks $name] }
    } else {
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {setup hold recovery removal}} continue
                foreach clock [get_property [$edge from_pin] clocks] { lappend clocks [get_name $clock] }
            }
            $edges finish
        }
    }
    set clocks [lsort -unique $clocks]
    dict set cache $name $clocks
    return $clocks
}

# Clocks that launch at an input port, from the late arrivals that the timer keeps there.
# The clock is the fourth word of an arrival's tag.
proc launch_clocks {port} {
    set known [lmap clock [all_clocks] { get_name $clock }]
    set clocks {}
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set clock [lindex [[$paths next] tag] 3]
                if {$clock ni $known} { error "no clock in an arrival at [name_of $port]" }
                lappend clocks $clock
            }
            $paths finish
        }
    }
    return [lsort -unique $clocks]
}

# Class of a covered endpoint
proc endpoint_class {pin} {
    upvar #0 class_cache cache
    set name [name_of $pin]
    if {[dict exists $cache $name]} { return [dict get $cache $name] }
    if {[dict exists $::pixel_endpoints $name]} {
        set class "pixel path"
    } elseif {[$pin is_top_level_port]} {
        set class [expr {[string match scan_out* $name] ? "scan output" : "other output"}]
    } elseif {[get_property $pin lib_pin_name] eq "SE"} {
        set class "scan enable"
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
        set class "scan data"
    } elseif {![dict exists $::registers [name_of [$pin instance]]]} {
        set class "clock gate enable"
    } else {
        # The startpoints behind a register's D pin tell a reset, a synchronizer or a crossing.
        set own [capture_clocks $pin]
        set starts [get_fanin -to $pin -startpoints_only -trace_arcs all]
        set resets 0
        set foreign 0
        foreach start $starts {
            if {[$start is_top_level_port]} {
                if {[name_of $start] in $::reset_inputs} { incr resets }
                set clocks [launch_clocks [get_ports [name_of $start]]]
            } else {
                set clocks [lmap clock [get_property $start clocks] { get_name $clock }]
            }
            set other [llength $clocks]
            foreach clock $clocks {
                if {$clock in $own} { set other 0 }
            }
            if {$other} { incr foreign }
        }
        if {$resets} {
            set class "reset synchronizer"
        } elseif {$foreign && [llength $starts] == 1} {
            set class "synchronizer first stage"
        } elseif {$foreign} {
            set class "cross-clock data"
        } else {
            set class "register data"
        }
    }
    dict set cache $name $class
    return $class
}

# The SDC line of an exception, shortened for the table
proc shortened {text} {
    regsub -all { -ignore_clock_latency} $text {} text
    while {[regexp {\[get_(?:ports|clocks|pins|cells)(?: -hierarchical)? (?:\{([^\}]*)\}|([^\s\[\]]+))\]} $text whole listed single]} {
        set names [string trim "$listed$single"]
        set text [string map [list $whole [expr {[llength $names] > 1 ? "{$names}" : $names}]] $text]
    }
    return $text
}

# Both modes, one after the other
set class_cache {}
set rows {}
set timed_by_mode {}
foreach sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
    set mode [file rootname [file tail $sdc]]
    set recorded::calls {}
    set output_clocks {}
    set capture_cache {}

    # Each SDC goes into a mode of its own. The timing scene moves to the newest mode, so
    # one mode is finished before the next is read.
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Output delays and their clocks
    foreach call $recorded::calls {
        lassign $call command arguments
        if {$command ne "set_output_delay"} continue
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} { set clock [get_name $clock] }
        foreach port [lindex $arguments end] {
            dict lappend output_clocks [name_of $port] $clock
        }
    }

    # Exception lines of the SDC, which must pair one to one with the commands that ran
    set lines {}
    set number 0
    set statement ""
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
        incr number
        if {$statement eq ""} { set first $number }
        if {[string index $line end] eq "\\"} {
            append statement [string range $line 0 end-1]
            continue
        }
        append statement $line
        if {[lindex [split [string trim $statement]] 0] in $exception_commands} {
            lappend lines [list $first [string trim $statement]]
        }
        set statement ""
    }
    close $file
    set calls [lmap call $recorded::calls { if {[lindex $call 0] eq "set_output_delay"} continue; set call }]
    if {[llength $calls] != [llength $lines]} {
        error "$mode: [llength $lines] exception lines in the SDC, but [llength $calls] exception commands ran"
    }
    set exceptions {}
    set cases {}
    foreach call $calls entry $lines {
        lassign $call command arguments
        lassign $entry line text
        if {$command in {set_disable_timing set_clock_groups}} {
            error "$mode line $line: $command is not counted by this script"
        }
        if {$command eq "set_case_analysis"} {
            lappend cases [dict create line $line text $text objects [objects_of [lindex $arguments 1]]]
        } else {
            lappend exceptions [dict merge [parse_exception $command $arguments] \
                [dict create line $line text $text arguments $arguments]]
        }
    }

    # Startpoints, grouped by the clock that launches them and the exception that names them
    set named {}
    foreach exception $exceptions {
        foreach point [dict get $exception from_points] { dict set named $point 1 }
    }
    set groups {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -cells] {
            set name [name_of $cell]
            dict lappend groups [list [get_name $clock] [expr {[dict exists $named $name] ? $name : ""}]] \
                {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_sources [name_of $source] }
    }
    foreach port [all_inputs] {
        set name [name_of $port]
        if {$name in $clock_sources} continue
        foreach clock [launch_clocks $port] {
            dict lappend groups [list $clock [expr {[dict exists $named $name] ? $name : ""}]] [sta::get_port_pin $port]
        }
    }

    # Every path from a group to an endpoint is named by the exceptions whose -from and -to
    # match it, and covered, check by check, by the matching one of highest rank.
    set named_ends [lrepeat [llength $exceptions] {}]
    set covered [lrepeat [llength $exceptions] {}]
    set walked {}
    dict for {key pins} $groups {
        lassign $key launch point
        set candidates {}
        for {set index 0} {$index < [llength $exceptions]} {incr index} {
            set exception [lindex $exceptions $index]
            if {![dict get $exception from_given] || $launch in [dict get $exception from_clocks]
                || ($point ne "" && $point in [dict get $exception from_points])} {
                lappend candidates $index
            }
        }
        foreach pin [get_fanout -from $pins -endpoints_only] {
            set clocks [capture_clocks $pin]
            if {![llength $clocks]} continue
            set name [name_of $pin]
            dict set walked $name $pin
            foreach capture $clocks {
                set matching {}
                foreach index $candidates {
                    set exception [lindex $exceptions $index]
                    if {[dict get $exception to_given] && $capture ni [dict get $exception to_clocks]
                        && $name ni [dict get $exception to_pins]} continue
                    lappend matching $index
                    lset named_ends $index [dict replace [lindex $named_ends $index] $name $pin]
                }
                foreach check {setup hold} {
                    set best -1
                    set winners {}
                    foreach index $matching {
                        set exception [lindex $exceptions $index]
                        if {$check ni [dict get $exception checks]} continue
                        set rank [dict get $exception rank]
                        if {$rank > $best} { set best $rank; set winners {} }
                        if {$rank == $best} { lappend winners $index }
                    }
                    foreach index $winners {
                        lset covered $index [dict replace [lindex $covered $index] $name $pin]
                    }
                }
            }
        }
    }

    # The timer must find paths to the same endpoints on each exception's own -from and
    # -to. Paths that a false path removes come back as unconstrained.
    for {set index 0} {$index < [llength $exceptions]} {incr index} {
        set exception [lindex $exceptions $index]
        set arguments [dict get $exception arguments]
        set query {}
        foreach option {-from -to} {
            set at [lsearch -exact $arguments $option]
            if {$at >= 0} { lappend query $option [lindex $arguments $at+1] }
        }
        set timer {}
        foreach end [find_timing_paths {*}$query -path_delay max -unconstrained \
            -group_path_count 10000000 -endpoint_path_count 1] {
            if {[llength [capture_clocks [$end pin]]]} { dict set timer [name_of [$end pin]] 1 }
        }
        set walk [lindex $named_ends $index]
        if {[lsort [dict keys $timer]] ne [lsort [dict keys $walk]]} {
            miss "$mode line [dict get $exception line]: the timer names [dict size $timer] endpoints, the walk [dict size $walk]"
        }
        lset exceptions $index [dict replace $exception named [dict size $timer] covered [lindex $covered $index]]
    }

    # A case value covers the endpoints that it reaches as a constant, and any that the
    # constants cut from every startpoint. The timer must time none of them.
    set cut {}
    dict for {key pins} $groups {
        foreach pin [get_fanout -from $pins -endpoints_only -trace_arcs all] {
            set name [name_of $pin]
            if {[llength [capture_clocks $pin]] && ![dict exists $walked $name]} { dict set cut $name $pin }
        }
    }
    for {set index 0} {$index < [llength $cases]} {incr index} {
        set case [lindex $cases $index]
        set sources {}
        foreach object [dict get $case objects] {
            set name [lindex $object 1]
            lappend sources {*}[expr {[llength [get_ports -quiet $name]] ? [sta::get_port_pin [get_ports $name]] : [get_pins $name]}]
        }
        set reached $cut
        foreach pin [get_fanout -from $sources -endpoints_only -trace_arcs all] {
            if {[llength [capture_clocks $pin]] && [sta::pin_sim_logic_value $pin] in {0 1}} {
                dict set reached [name_of $pin] $pin
            }
        }
        dict for {name pin} $reached {
            if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
                miss "$mode line [dict get $case line]: $name is timed, though the case value reaches it"
            }
        }
        lset cases $index [dict replace $case checks {setup hold} named - covered $reached]
    }
    if {![llength $cases] && [dict size $cut]} {
        miss "$mode: constants cut [dict size $cut] endpoints, with no case value in the SDC"
    }

    # Timed endpoints: a setup or hold check, or an output delay, and a slack
    set timed 0
    foreach pin [sta::endpoints] {
        if {![llength [capture_clocks $pin]]} continue
        if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} { incr timed }
    }
    dict set timed_by_mode $mode $timed

    # Rows in SDC order
    foreach item [lsort -command {apply {{a b} { expr {[dict get $a line] - [dict get $b line]} }}} [concat $exceptions $cases]] {
        set classes {}
        dict for {name pin} [dict get $item covered] { dict incr classes [endpoint_class $pin] }
        # The scan input bound: a set_max_delay from scan ports only, to anywhere
        set scan_bound 0
        if {[dict exists $item command] && [dict get $item command] eq "set_max_delay" && ![dict get $item to_given]
            && ![llength [dict get $item from_clocks]] && [llength [dict get $item from_points]]} {
            set scan_bound 1
            foreach point [dict get $item from_points] {
                if {![regexp $scan_input_names $point]} { set scan_bound 0 }
            }
        }
        lappend rows [dict create mode $mode line [dict get $item line] text [shortened [dict get $item text]] \
            checks [join [dict get $item checks] +] named [dict get $item named] covered [dict get $item covered] \
            classes $classes scan_bound $scan_bound]
    }
}

# Table
puts ""
puts [format "%-6s %5s  %-62s %-11s %7s %8s  %s" Mode Line Exception Checks Named Covered "Covered endpoints by class"]
set sum 0
set by_mode {}
set pins_both {}
set cells_both {}
foreach row $rows {
    set mode [dict get $row mode]
    set count [dict size [dict get $row covered]]
    incr sum $count
    set classes [join [lmap {class number} [dict get $row classes] { format "%s %d" $class $number }] ", "]
    puts [format "%-6s %5d  %-62s %-11s %7s %8d  %s" $mode [dict get $row line] [dict get $row text] \
        [dict get $row checks] [dict get $row named] $count $classes]
    dict for {name pin} [dict get $row covered] {
        dict set by_mode $mode $name 1
        dict set pins_both $name 1
        dict set cells_both [expr {[$pin is_top_level_port] ? $name : [name_of [$pin instance]]}] 1
    }
}

puts "Named: endpoints of the paths that -from and -to match, found alike by the timer and by the walk."
puts "Covered: endpoints of the paths that the exception governs, after precedence."

# Totals, counted four ways
puts ""
puts [format "%-58s %7d" "Exceptions" [llength $rows]]
puts [format "%-58s %7d" "Endpoints covered, summed over the exceptions" $sum]
dict for {mode names} $by_mode {
    puts [format "%-58s %7d" "Endpoints covered in $mode, each once" [dict size $names]]
}
puts [format "%-58s %7d" "Endpoints covered in either mode, each pin once" [dict size $pins_both]]
puts [format "%-58s %7d" "Cells and ports with a covered endpoint" [dict size $cells_both]]
set timed_total 0
dict for {mode timed} $timed_by_mode {
    puts [format "%-58s %7d" "Timed endpoints in $mode" $timed]
    incr timed_total $timed
}
puts [format "%-58s %7d" "Timed endpoints in both modes" $timed_total]

# Pixel-path endpoints may be covered by the scan input bound alone.
foreach row $rows {
    if {[dict get $row scan_bound]} continue
    dict for {name pin} [dict get $row covered] {
        if {[dict exists $pixel_endpoints $name]} {
            miss "[dict get $row mode] line [dict get $row line] covers pixel-path endpoint $name: [dict get $row text]"
        }
    }
}
puts ""
if {$misses} {
    puts "exception check: $misses misses"
    exit 1
}
puts "exception check: passed, no pixel-path endpoint is covered by an exception other than the scan input bound"
