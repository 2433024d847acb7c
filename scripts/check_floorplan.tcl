# Floorplan and scan targets on the placed database (CHECK_DB, FLOORPLAN_DEF)

read_db $::env(CHECK_DB)
source [file dirname [info script]]/../flow/libraries.tcl
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

set failures 0
proc check {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $text]
    if {!$ok} { incr ::failures }
}

# Utilization at the floorplan
# The floorplan checkpoint holds every flop as its scan twin, so its cells are those of the outline formula.
set cell_area 0.0
set macro_area 0.0
set in_components 0
set file [open $::env(FLOORPLAN_DEF)]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL" || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $file
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {abs($utilization - 53.0) <= 1.0}] [format "utilization at the floorplan %.1f%% (target 53%%, rows rounded)" $utilization]
set ratio [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($ratio - 2.0) <= 0.02}] [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $ratio]

# Macros, pin channels and SRAM clock gates
# A design with another floorplan names its own macro check (MACRO_CHECK). Each sets
# sum_ram_box, which the pixel input pins must stay below.
source [expr {[info exists ::env(MACRO_CHECK)] && $::env(MACRO_CHECK) ne "" ? $::env(MACRO_CHECK) \
    : "[file dirname [info script]]/check_macros.tcl"}]

# Pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
    set got [side $bterm]
    if {$got ne $want} { lappend misplaced "$name on $got" ; continue }
    if {$want eq "west" && [[$bterm getBBox] yMax] > [$sum_ram_box yMin]} { lappend misplaced "$name beside the block sums SRAM" }
}
check [expr {[llength $misplaced] == 0}] "pixel inputs west below the block sums SRAM, outputs east, the rest south ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"
# With two lanes, lane 0's pixel pins lie south of lane 1's on each edge.
if {[$block findBTerm "s_axis_tdata\[71\]"] ne "NULL"} {
    foreach prefix {s_axis_tdata m_axis_tdata} {
        set lane0_top 0
        set lane1_bottom [$die yMax]
        for {set bit 0} {$bit < 72} {incr bit} {
            set box [[$block findBTerm "$prefix\[$bit\]"] getBBox]
            if {$bit < 36} {
                set lane0_top [expr {max($lane0_top, [$box yMax])}]
            } else {
                set lane1_bottom [expr {min($lane1_bottom, [$box yMin])}]
            }
        }
        check [expr {$lane0_top < $lane1_bottom}] [format "%s: lane 0 pins up to y %.2f um, lane 1 pins from y %.2f um" $prefix [um $lane0_top] [um $lane1_bottom]]
    }
}
set clock_box [[$block findBTerm pclk] getBBox]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
check [expr {[side [$block findBTerm pclk]] eq "south" && abs($offset) <= 2.0}] [format "pclk at the centre of the south edge (%.2f um off)" $offset]

# Scan chains
# Each SI pin is traced back through buffers and inverters to a flop or a port, and each chain is then followed from scan_in[i] to scan_out[i].
set pclk_flops [dict create]
foreach cell [all_registers -clock pclk -cells] { dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1 }
set cfg_flops [dict create]
foreach cell [all_registers -clock cfg_clk -cells] { dict set cfg_flops [[sta::sta_to_db_inst $cell] getName] 1 }
proc source_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}
# Spare cells (SPARE_LIST, where the design has them) stay off every chain.
set spares [dict create]
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne "" && [file exists $::env(SPARE_LIST)]} {
    set handle [open $::env(SPARE_LIST)]
    foreach line [split [read $handle] \n] {
        if {[llength $line]} { dict set spares [lindex $line 0] 1 }
    }
    close $handle
}
set next [dict create]
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $spares [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    set from [source_of [[$inst findITerm SI] getNet]]
    if {$from ne ""} { dict set next $from [$inst getName] }
}
set stitched 0
set lengths {}
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
    set name "scan_in\[$i\]"
    set length 0
    set clocks {}
    set last ""
    while {[dict exists $next $name] && $length <= $flops} {
        set name [dict get $next $name]
        incr length
        if {[dict exists $pclk_flops $name]} { lappend clocks pclk }
        if {[dict exists $cfg_flops $name]} { lappend clocks cfg_clk }
        set last $name
    }
    set ends_out [expr {$last ne "" && [source_of [[$block findBTerm "scan_out\[$i\]"] getNet]] eq $last}]
    set clocks [lsort -unique $clocks]
    incr stitched $length
    lappend lengths [list $i $length $clocks]
    check [expr {$length > 0 && $ends_out && [llength $clocks] == 1 && ![string match *stage1_q* $last]}] \
        "chain $i: $length flops on [join $clocks {, }], [expr {$ends_out ? "ends on scan_out\[$i\]" : "does not reach scan_out\[$i\]"}][expr {[string match *stage1_q* $last] ? ", ends on a synchronizer first stage" : ""}]"
}
set pclk_lengths [lmap item $lengths { if {[lindex $item 2] eq "pclk"} { lindex $item 1 } else continue }]
set cfg_count [llength [lmap item $lengths { if {[lindex $item 2] eq "cfg_clk"} { lindex $item 1 } else continue }]]
check [expr {[llength $pclk_lengths] == 16 && $cfg_count == 1}] "16 chains on pclk and 1 on cfg_clk: [llength $pclk_lengths] and $cfg_count"
if {[llength $pclk_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$pclk_lengths] - [tcl::mathfunc::min {*}$pclk_lengths]}]
    # An ECO stitches its new flops into the nearest chain and gives its own bound.
    set spread_limit [expr {[info exists ::env(CHAIN_SPREAD_LIMIT)] ? $::env(CHAIN_SPREAD_LIMIT) : 1}]
    check [expr {$spread <= $spread_limit}] "pclk chains balanced: [tcl::mathfunc::min {*}$pclk_lengths] to [tcl::mathfunc::max {*}$pclk_lengths] flops (spread limit $spread_limit)"
}
check [expr {$stitched == $flops}] "every scan flop on a chain: $stitched of $flops"
if {[dict size $spares]} {
    set chained [lmap name [dict keys $spares] { if {[dict exists $next $name]} { set name } else continue }]
    check [expr {[llength $chained] == 0}] "spare cells on no chain: [dict size $spares] listed, $spare_flops of them flops, [llength $chained] chained"
}
set plain [llength [lmap inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { set inst } else continue }]]
check [expr {$plain == 0}] "no flop without scan: $plain"

# Signal routing layers in the flow's settings
set flow_dir [file dirname [info script]]/../flow
set layers_ok 1
set found 0
foreach script [glob $flow_dir/*.tcl] {
    set text [read [set handle [open $script]]]
    close $handle
    foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M(\d)-M(\d)} $text] {
        incr found
        if {$low < 1 || $high > 7} { set layers_ok 0 }
        puts "     [file tail $script]: signal routing M$low-M$high"
    }
}
check [expr {$found > 0 && $layers_ok}] "signal routing within M1-M7 in every setting ($found found)"

puts ""
if {$failures} {
    puts "floorplan check: $failures misses"
    exit 1
}
puts "floorplan check: passed"
