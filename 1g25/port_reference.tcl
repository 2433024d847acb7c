# Port budgets from sign-off's clock reference

# The SDC counts the port budgets from the register nearest the mean clock arrival.
# Read before any parasitics, it picks that register from the clock cells alone,
# while sign-off picks it on the routed, extracted layout. On a routed layout we
# therefore extract and read the SDC again before the hold repair.
set port_reference_routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set port_reference_routed 1
        break
    }
}
if {!$port_reference_routed} {
    return
}
# The timer takes extracted parasitics only from a SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/port_reference.spef
read_spef $::env(BUILD_DIR)/port_reference.spef
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Hold margin at the input ports
# This session holds both corners and picks one register for both, while sign-off
# times each corner alone and takes the register nearest that corner's own mean.
# A port's hold counts from the reference's early arrival, so the input ports are
# repaired with the largest amount by which the flow's reference arrives earlier
# than sign-off's at either corner.
proc port_reference_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}
set port_groups {
    pclk    {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready
             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
    cfg_clk {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[16]}
}
dict for {clock ports} $port_groups {
    set words [at_mean_arrival $clock]
    set flow_pin [lindex $words [lsearch -exact $words -reference_pin]+1]
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend sinks $pin
    }
    set margin 0.0
    foreach scene [sta::scenes] {
        set scene [$scene name]
        set middles {}
        foreach pin $sinks {
            set arrivals [port_reference_arrival $pin $scene]
            if {![dict exists $arrivals $clock]} continue
            lassign [dict get $arrivals $clock] early late
            dict set middles [get_full_name $pin] [list [expr {($early + $late) / 2.0}] $early]
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap {name value} $middles { lindex $value 0 }]] / [dict size $middles]}]
        set nearest ""
        foreach name [lsort [dict keys $middles]] {
            set off [expr {abs([lindex [dict get $middles $name] 0] - $mean)}]
            if {$nearest eq "" || $off < [lindex $nearest 0]} { set nearest [list $off $name] }
        }
        set signoff_early [lindex [dict get $middles [lindex $nearest 1]] 1]
        set flow_early [lindex [dict get [port_reference_arrival $flow_pin $scene] $clock] 0]
        set margin [expr {max($margin, $flow_early - $signoff_early)}]
        puts [format "port reference: %s %s, flow %s early %.1f ps, sign-off %s early %.1f ps" $clock $scene \
            [get_full_name $flow_pin] $flow_early [lindex $nearest 1] $signoff_early]
    }
    if {$margin > 0.0} {
        set_input_delay {*}$words -min [expr {-$margin}] [get_ports $ports]
    }
    puts [format "port reference: %s input ports repaired for hold with %.1f ps of margin" $clock $margin]
}
