# pclk insertion delay and skew over every sink at SS and FF (CLOCK_DB, CLOCK_SPEF optional)

read_db $::env(CLOCK_DB)
set library_corners {SS FF}
source [file dirname [info script]]/../flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The limits can be tightened (CLOCK_SKEW_LIMIT) to see the check fail.
set insertion_limit 350.0
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]

# Sinks
# Every register clock pin on pclk, the gated ones included, and the SRAM clock
# pins. The clock gates' own CLK pins are no sinks.
set sinks {}
foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    lappend sinks $pin
}
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/clk]
        incr srams
    }
}
set sinks [lsort -unique $sinks]
puts "pclk sinks: [llength $sinks], $srams of them SRAM clock pins"

# Latest arrival of the rising edge at each sink
# Insertion is the latest arrival, and skew the spread of the late arrivals, so
# that the OCV derate does not count as skew.
set failures 0
foreach corner {ss ff} {
    set latest ""
    set earliest ""
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts "no pclk arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
        if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late [get_full_name $pin]] }
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion_ok [expr {$insertion <= $insertion_limit}]
    set skew_ok [expr {$skew <= $skew_limit}]
    puts [format "%-4s %s insertion %.1f ps (limit %.0f), at %s" [expr {$insertion_ok ? "ok" : "MISS"}] \
        [string toupper $corner] $insertion $insertion_limit [lindex $latest 1]]
    puts [format "%-4s %s skew %.1f ps (limit %.0f), earliest %.1f ps at %s" [expr {$skew_ok ? "ok" : "MISS"}] \
        [string toupper $corner] $skew $skew_limit [lindex $earliest 0] [lindex $earliest 1]]
    incr failures [expr {!$insertion_ok + !$skew_ok}]

    # Mean arrival at the registers, which the port budgets count from and the top
    # balances its neighbours to. A design that names a reference (CLOCK_MEAN_REFERENCE,
    # corner and ps pairs) is held to it within CLOCK_MEAN_WINDOW at SS.
    set mean [mean_clock_arrival pclk $corner]
    if {[info exists ::env(CLOCK_MEAN_REFERENCE)] && $::env(CLOCK_MEAN_REFERENCE) ne ""} {
        set reference [dict get $::env(CLOCK_MEAN_REFERENCE) $corner]
        set window [expr {[info exists ::env(CLOCK_MEAN_WINDOW)] ? $::env(CLOCK_MEAN_WINDOW) : 10.0}]
        set difference [expr {$mean - $reference}]
        if {$corner eq "ss"} {
            set mean_ok [expr {abs($difference) <= $window}]
            puts [format "%-4s SS mean register arrival %.1f ps, reference %.1f ps, %+.1f ps (window %.0f)" \
                [expr {$mean_ok ? "ok" : "MISS"}] $mean $reference $difference $window]
            incr failures [expr {!$mean_ok}]
        } else {
            puts [format "     %s mean register arrival %.1f ps, reference %.1f ps, %+.1f ps" \
                [string toupper $corner] $mean $reference $difference]
        }
    } else {
        puts [format "     %s mean register arrival %.1f ps" [string toupper $corner] $mean]
    }
}

# Gated SRAM clock pins (SRAM_GATES, where a design gates them)
# Each macro's clock arrival and edge at SS, beside its gate's clock pin, since the
# gated net runs the length of a pin channel.
if {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES) ne ""} {
    puts "Gated SRAM clocks at SS (ps)"
    puts [format "%-32s  %-30s  %8s  %8s  %8s" SRAM Gate "Gate CLK" Arrival Slew]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/clk]
        set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        foreach {name target} [list gate [get_pins [get_full_name $gate]/CLK] macro $pin] {
            with_output_to_variable text [list report_arrival -scene ss -digits 3 $target]
            if {![regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts "no pclk arrival at [get_full_name $target]"
                incr failures
                set late 0.0
            }
            set arrival($name) $late
        }
        set slew [get_property $pin slew_max_rise]
        puts [format "%-32s  %-30s  %8.1f  %8.1f  %8.1f" [$inst getName] [get_full_name $gate] $arrival(gate) $arrival(macro) $slew]
    }
}

if {$failures} {
    puts "clock check: $failures misses"
    exit 1
}
puts "clock check: passed"
