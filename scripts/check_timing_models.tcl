# Timing model against the release database it came from, at one corner and mode
# (TIMING_MODEL, TIMING_CORNER, TIMING_MODE, TIMING_SDC, PORT_TIMING, CHECK_DIR)

set corner [string toupper $::env(TIMING_CORNER)]
set mode $::env(TIMING_MODE)
set label "$mode $corner"
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "sokcho_dm"}]
set tolerance [expr {[info exists ::env(TIMING_TOLERANCE)] ? $::env(TIMING_TOLERANCE) : 5.0}]

# Wrapper
# The block is one cell of the model's library. The kit's buffers are read for the
# SDC's driving cells, and the SRAM views only give its derates something to name.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib.gz]
foreach macro $::env(SRAM_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(TIMING_MODEL)
read_verilog $::env(CHECK_DIR)/${top}_check.v
link_design ${top}_check

set failures 0
proc verdict {ok text} {
    if {!$ok} { incr ::failures }
    puts "[expr {$ok ? "ok  " : "MISS"}] $text"
}

# Pins
# Every signal pin of the abstract, with its direction
set cell [get_lib_cells */$top]
set missing {}
set turned {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_lib_pins -quiet [get_full_name $cell]/$name]
    if {![llength $pin]} {
        lappend missing $name
    } elseif {[get_property $pin direction] ne [get_property $port direction]} {
        lappend turned $name
    }
}
if {![llength $missing] && ![llength $turned]} {
    verdict 1 "$label model: all [llength [get_ports *]] signal pins of the abstract, each with its direction"
} else {
    verdict 0 "$label model: of [llength [get_ports *]] signal pins of the abstract, [llength $missing] missing\
        ([lrange $missing 0 3]), [llength $turned] with another direction ([lrange $turned 0 3])"
}

# Constraints
# The mode's SDC without its exceptions to ports, which a top cannot take over as they
# stand, and the lines that the integration notes ask of the top in their place.
read_sdc $::env(TIMING_SDC)
if {$mode eq "func"} {
    set_false_path -through [get_pins {block/scan_out[*]}]
}
set_propagated_clock [all_clocks]

# Ports
source [file dirname [info script]]/port_timing.tcl
set model [port_timing]
set file [open $::env(PORT_TIMING)]
set block {}
while {[gets $file line] >= 0} {
    dict set block {*}$line
}
close $file

# Comparison
# Inputs: the latest and earliest arrival that the registers take at the port. Outputs:
# the latest and earliest arrival at the port. Block first, then the model, in ps from
# the clock edge at the clock port.
set worst 0.0
set worst_port ""
set timed 0
set untimed 0
puts ""
foreach port [lsort -dictionary -unique [concat [dict keys $block] [dict keys $model]]] {
    if {![dict exists $model $port] || ![dict exists $block $port]} {
        verdict 0 [format "%-9s %-16s %s" $label $port \
            [expr {[dict exists $block $port] ? "not a pin of the wrapper" : "not in the block's timing"}]]
        continue
    }
    set flat [dict get $block $port]
    set cut [dict get $model $port]
    if {![dict size $flat] && ![dict size $cut]} {
        puts [format "ok   %-9s %-16s untimed in both" $label $port]
        incr untimed
        continue
    }
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in " : "out"}]
    set fields {}
    set ok 1
    foreach side {max min} name {latest earliest} {
        set clocks {}
        foreach times [list $flat $cut] {
            if {[dict exists $times $side]} { lappend clocks {*}[dict keys [dict get $times $side]] }
        }
        foreach clock [lsort -unique $clocks] {
            if {![dict exists $flat $side $clock] || ![dict exists $cut $side $clock]} {
                set ok 0
                lappend fields [format "%s %s %s" $clock $name \
                    [expr {[dict exists $flat $side $clock] ? "not timed on the model" : "not timed in the block"}]]
                continue
            }
            set reference [dict get $flat $side $clock]
            set value [dict get $cut $side $clock]
            set difference [expr {$value - $reference}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_port "$port $name"
            }
            if {abs($difference) > $tolerance} {
                set ok 0
            }
            lappend fields [format "%s %s %7.1f model %7.1f (%+.1f)" $clock $name $reference $value $difference]
        }
    }
    incr timed
    verdict $ok [format "%-9s %-16s %s %s" $label $port $direction [join $fields ", "]]
}

# A reference or a wrapper that times nothing would agree everywhere.
if {!$timed} {
    verdict 0 "$label: no port is timed, in the block or on the model"
}

puts ""
puts [format "timing model %s: %d ports timed and %d untimed in both, largest difference %+.1f ps (%s), tolerance %.1f ps, %d misses" \
    $label $timed $untimed $worst $worst_port $tolerance $failures]
if {$failures} {
    exit 1
}
