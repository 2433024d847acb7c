# Scan stitching by location: 16 chains on pclk, 1 on cfg_clk

set build $::env(BUILD_DIR)

read_db $build/4_global_place.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops by clock
# Registers behind the clock gates count with their root clock.
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set pclk_flops [scan_flops pclk]
set cfg_flops [scan_flops cfg_clk]
set all_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr all_flops }
}
if {$all_flops != [llength $pclk_flops] + [llength $cfg_flops]} {
    error "scan flops: $all_flops in all, [llength $pclk_flops] on pclk and [llength $cfg_flops] on cfg_clk"
}

# Order along a serpentine of columns, so that each chain covers one compact area
set column_width 12.0
proc serpentine {flops} {
    upvar #0 dbu dbu column_width column_width
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $dbu / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Cut into chains that differ by one flop at most
proc split_chains {flops count} {
    set chains {}
    set total [llength $flops]
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set end [expr {($i + 1) * $total / $count}]
        lappend chains [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage, so such a flop trades places with the one before it.
proc move_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0 && [string match *stage1_q* [[lindex $chain $i] getName]]} {incr i -1} {}
    if {$i != $last} {
        set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
    }
    if {[string match *stage1_q* [[lindex $chain end] getName]]} {
        error "chain ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    return $chain
}

set chains [split_chains [serpentine $pclk_flops] 16]
lappend chains [serpentine $cfg_flops]

# Stitch: scan_in[i] into the first flop, each QN into the next SI, the last QN out on scan_out[i]
set ties {}
set index 0
foreach chain $chains {
    set chain [move_off_end $chain]
    set previous [$block findNet "scan_in\[$index\]"]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} { lappend ties $old }
    puts [format "scan chain %2d: %4d flops, clock %s" $index [llength $chain] [expr {$index < 16 ? "pclk" : "cfg_clk"}]]
    incr index
}

# The tie cells that held scan_out low now drive nothing.
foreach net [lsort -unique $ties] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Checkpoint
write_db $build/5_scan_stitch.odb
write_def $build/5_scan_stitch.def
