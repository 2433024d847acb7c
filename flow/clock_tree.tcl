# Clock trees for pclk and cfg_clk, then timing repair at both corners

set build $::env(BUILD_DIR)

read_db $build/6_place.odb
set library_corners {SS FF}
source [file dirname [info script]]/libraries.tcl
source $::env(FLOW_HOOKS)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires on M5 and M6
# The platform prices clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, so their pins leave the clock net until the tree stands.
# Where an SRAM's clock is gated, its gate's clock pin leaves instead: the gates
# stand at the north edge, and as sinks they drew the tree's root 21 um north of
# where the registers put it, which made every register 15 ps later.
set block [ord::get_db_block]
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_clock [[$driver getInst] findITerm CLK]
        lappend sram_gates [list $gate_clock [$gate_clock getNet]]
        $gate_clock disconnect
        continue
    }
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# Trees
# The skew bound is half the limit, which leaves the rest to routing. Only the root
# nets get double spacing, so that the M5 and M6 tracks between the straps stay free
# for signals.
build_clock_trees BUFx12f_ASAP7_75t_L {BUFx12f_ASAP7_75t_L} 40

# SRAM clock pins onto the register tree
# Each SRAM gets a copy of the leaf buffer nearest to its clock pin, fed from that
# leaf's parent net and placed beside the pin, so that it sits at the registers'
# depth without a long leaf wire. Only tree buffers are followed down from the
# old net, so that a gated SRAM would stay behind its own gate.
proc leaf_buffers {net} {
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            set driver [$current getFirstOutput]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {$driver ne "NULL" && [regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend leaves [$driver getInst]
                }
            }
        }
        set front $next
    }
    return [lsort -unique $leaves]
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $sram_clocks {
    lassign $entry pin net
    set sram [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach buffer [leaf_buffers $net] {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        $pin connect $net
        puts "SRAM clock [$sram getName]/clk stays on [$net getName], which has no tree"
        continue
    }
    set parent [[lindex [lmap iterm [$nearest getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
    set leaf [odb::dbNet_create $block sram_clock_net_$index]
    $leaf setSigType CLOCK
    set box [$sram getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -2.0 : 1.0}]
    set buffer_x [expr {$side < 0 ? [$box xMin] - round(2.0 * $dbu) : [$box xMax] + round(1.0 * $dbu)}]
    set buffer_y [expr {$pin_y - round(1.0 * $dbu)}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $parent }
        if {[$iterm isOutputSignal]} { $iterm connect $leaf }
    }
    $pin connect $leaf
    puts [format "SRAM clock %s/clk on %s, a copy of %s fed from %s" [$sram getName] [$buffer getName] \
        [$nearest getName] [$parent getName]]
    incr index
}

# SRAM clock gates onto the register tree
# Each gate's clock pin joins the parent net of the leaf buffer nearest to it. The
# gate then stands in the place of a leaf buffer, so that its macro's clock pin
# arrives about with the registers.
foreach entry $sram_gates {
    lassign $entry pin net
    set gate [$pin getInst]
    lassign [$gate getLocation] gate_x gate_y
    set nearest ""
    foreach buffer [leaf_buffers $net] {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf buffer on [$net getName] for the SRAM clock gate [$gate getName]"
    }
    set parent [[lindex [lmap iterm [$nearest getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    $pin connect $parent
    puts [format "SRAM clock gate %s on %s, the input of %s, %.1f um away" [$gate getName] [$parent getName] \
        [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
global_connect
detailed_placement

# Scan chains in leaf order
source [file dirname [info script]]/scan_reorder.tcl
scan_reorder_chains

# Port budgets from the built tree
# The SDC is read again so that the port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair in LVT first, then with SLVT on the paths that still fail
repair_timing -setup -skip_vt_swap
unset_dont_use *_ASAP7_75t_SL
repair_setup_few_cells
set_dont_use *_ASAP7_75t_SL

# Hold repair at both corners
# Only real misses are repaired here. The placement estimate reads hold at FF up to
# 14 ps away from global routing, so a margin here only buys cells that later prove unneeded.
repair_timing -hold -hold_margin 0

source [file dirname [info script]]/pin_channels.tcl
detailed_placement_outside_channels
check_placement
estimate_parasitics -placement

source [file dirname [info script]]/corner_slack.tcl
report_design_area

# Checkpoint
write_db $build/7_clock_tree.odb
write_def $build/7_clock_tree.def
