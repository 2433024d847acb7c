# Timing at the ports of a timed design, the same in the router's timer and in OpenSTA

# {port {side {clock time}}} in ps, with an empty entry for a port without a constrained
# path. For an input, the latest (max) and earliest (min) time at which data may reach
# the port, by the clock of the registers that take it. For an output, the latest and
# earliest arrival there, by the clock that launches it. Times count from the clock edge
# at the clock port.
proc port_timing {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} continue
        set input [expr {$direction eq "input"}]
        foreach side {max min} {
            if {$input} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100]
            }
            foreach end $ends {
                set points [get_property $end points]
                if {$input} {
                    set clock [get_name [get_property $end endpoint_clock]]
                    # The port's last point carries the delay of its driving cell. The
                    # required time there is its arrival less (min) or plus (max) the slack.
                    set arrival ""
                    foreach point $points {
                        if {[get_full_name [get_property $point pin]] eq $name} {
                            set arrival [get_property $point arrival]
                        }
                    }
                    set slack [get_property $end slack]
                    set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                } else {
                    set clock [get_name [get_property $end startpoint_clock]]
                    set time [get_property [lindex $points end] arrival]
                }
                # Worst over the paths of one clock: earliest required, latest
                # arrival (max); latest required, earliest arrival (min).
                set worse [expr {$input == ($side eq "max") ? "min" : "max"}]
                if {[dict exists $found $name $side $clock]} {
                    set time [tcl::mathfunc::$worse $time [dict get $found $name $side $clock]]
                }
                dict set found $name $side $clock $time
            }
        }
        if {![dict exists $found $name]} {
            dict set found $name {}
        }
    }
    return $found
}
