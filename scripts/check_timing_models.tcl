# Timing models of one mode read back at SS and FF, with their ports against the abstract
# (HANDOFF_DIR, TIMING_MODE, CHECK_DIR)

set handoff $::env(HANDOFF_DIR)
set mode $::env(TIMING_MODE)
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $handoff/sokcho_dm_${mode}_$corner.lib
}
read_verilog $::env(CHECK_DIR)/sokcho_dm_check.v
link_design sokcho_dm_check

set failures 0
proc verdict {ok text} {
    if {!$ok} { incr ::failures }
    puts "[expr {$ok ? "ok  " : "MISS"}] $text"
}

# Ports
foreach corner $corners {
    set missing {}
    set turned {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [get_lib_pins -quiet sokcho_dm_${mode}_$corner/sokcho_dm/$name]
        if {![llength $pin]} {
            lappend missing $name
        } elseif {[get_property $pin direction] ne [get_property $port direction]} {
            lappend turned $name
        }
    }
    if {![llength $missing] && ![llength $turned]} {
        verdict 1 "$mode [string toupper $corner] model: all [llength [get_ports *]] signal pins of the abstract, each with its direction"
    } else {
        verdict 0 "$mode [string toupper $corner] model: missing [llength $missing] ([lrange $missing 0 3]),\
            with another direction [llength $turned] ([lrange $turned 0 3])"
    }
}

# Arcs
# Delays of every arc of one role from a clock pin to the bits of a port, in ps,
# as {{corner bit} delays}. The arcs are timed with an ideal input slew and the
# pins' own load, so they show about the first entry of each table.
proc arc_delays {clock port role} {
    set found {}
    foreach pin [get_pins block/$port] {
        foreach edge [get_timing_edges -from [get_pins block/$clock] -to $pin] {
            if {[$edge role] ne $role} continue
            foreach arc [$edge timing_arcs] {
                set delays [$edge arc_delays $arc]
                foreach corner $::corners index {0 2} {
                    foreach value [lrange $delays $index [expr {$index + 1}]] {
                        dict lappend found [list $corner [get_full_name $pin]] [sta::time_sta_ui $value]
                    }
                }
            }
        }
    }
    return $found
}

# Worst value over the bits at each corner, and the bits that have no such arc
set bits {s_axis_tdata 36 m_axis_tdata 36 cfg_rdata 32 pclk 1}
set arcs {
    "s_axis_tdata setup to pclk"              pclk    {s_axis_tdata[*]} setup          max
    "s_axis_tdata hold to pclk"               pclk    {s_axis_tdata[*]} hold           max
    "m_axis_tdata clock to output, latest"    pclk    {m_axis_tdata[*]} {Reg Clk to Q} max
    "m_axis_tdata clock to output, earliest"  pclk    {m_axis_tdata[*]} {Reg Clk to Q} min
    "cfg_rdata clock to output, latest"       cfg_clk {cfg_rdata[*]}    {Reg Clk to Q} max
    "pclk minimum period"                     pclk    pclk              period         max
}
set worst {}
puts ""
puts [format "%-42s %8s %8s" "Arc (ps)" SS FF]
foreach {label clock port role side} $arcs {
    set found [arc_delays $clock $port $role]
    set row {}
    foreach corner $corners {
        set values {}
        set covered 0
        dict for {key delays} $found {
            if {[lindex $key 0] ne $corner} continue
            lappend values {*}$delays
            incr covered
        }
        set expected [dict get $bits [lindex [split $port {[}] 0]]
        if {$covered != $expected} {
            verdict 0 "$label: [string toupper $corner] has the arc on $covered of $expected bits"
        }
        lappend row [expr {[llength $values] ? [tcl::mathfunc::$side {*}$values] : "none"}]
    }
    dict set worst $label $row
    puts [format "%-42s %8s %8s" $label {*}[lmap value $row { expr {$value eq "none" ? $value : [format %.1f $value]} }]]
}
puts ""

# Corners
# Delays must be shorter at FF. Setup and hold are differences of two paths and may go either way.
foreach label {"m_axis_tdata clock to output, latest" "m_axis_tdata clock to output, earliest"
               "cfg_rdata clock to output, latest" "pclk minimum period"} {
    lassign [dict get $worst $label] slow fast
    if {$slow eq "none" || $fast eq "none"} continue
    verdict [expr {$fast < $slow}] [format "%s: FF %.1f ps against SS %.1f ps" $label $fast $slow]
}

if {$failures} {
    puts "timing model check, $mode: $failures misses"
    exit 1
}
puts "timing model check, $mode: passed"
