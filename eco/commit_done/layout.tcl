# Metal-only ECO on release 2.0's routed database: COMMIT_DONE and IRQ_ENABLE[9]

set start_db $::env(ECO_START)
set candidates_file $::env(ECO_CANDIDATES)
set spare_file $::env(ECO_SPARES)
set out $::env(ECO_OUT)
set platform $::env(PLATFORM_DIR)

read_db $start_db
set library_corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_HOOKS)
source $::env(ECO_HOOKS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release 2.0 as it stands
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Where a net's driver stands
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# The driver of a net behind buffers and inverters, and the cells on the way
proc trace_back {net} {
    set path {}
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $path]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend path "[$inst getName] $master"
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list $inst [[$driver getMTerm] getName] $path]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Spares of release 2.0, and the nets that carry each signal
set free [dict create]
set spare_file_handle [open $spare_file]
while {[gets $spare_file_handle line] >= 0} {
    lassign $line name master
    if {[string match *_tie $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: spare $name $master is not in the database"
    }
    dict lappend free $master $inst
}
close $spare_file_handle

set signal_nets [dict create]
set candidates_handle [open $candidates_file]
while {[gets $candidates_handle line] >= 0} {
    set nets {}
    foreach name [lrange $line 2 end] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of [lindex $line 0] is not in the database"
        }
        lappend nets $net
    }
    dict set signal_nets "[lindex $line 1][lindex $line 0]" $nets
}
close $candidates_handle

# Clock leaf of the STATUS flops
# The new flops must load in every cycle, so their leaf is the ungated one that clocks
# most of STATUS, traced back to pclk through buffers alone.
set leaf_count [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.(status_q|stat_ready_q)} [$inst getName]]} {
        dict incr leaf_count [[$inst findITerm CLK] getNet]
    }
}
set leaf ""
dict for {net count} $leaf_count {
    if {$leaf eq "" || $count > [dict get $leaf_count $leaf]} {
        set leaf $net
    }
}
lassign [trace_back $leaf] source pin path
if {$source ne "port" || $pin ne "pclk"} {
    error "eco: leaf [$leaf getName] is not driven from pclk through buffers: $source $pin"
}
puts "eco: leaf [$leaf getName] clocks [dict get $leaf_count $leaf] STATUS flops, from pclk through [llength $path] cells:"
foreach cell $path { puts "eco:   $cell" }
set irq_leaf [[[find_inst {u_registers.irq_q$*}] findITerm CLK] getNet]
lassign [trace_back $irq_leaf] source pin path
puts "eco: u_registers.irq_q is on [$irq_leaf getName], from $source $pin through [llength $path] cells"

# Scan chains of the start, from each scan input
proc scan_source {inst} {
    lassign [trace_back [[$inst findITerm SI] getNet]] source pin path
    if {$source eq "port"} {
        return [list port $pin]
    }
    return [$source getName]
}
set next_flop [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    dict set next_flop [scan_source $inst] [$inst getName]
}
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set source [list port [$bterm getName]]
    set length 0
    while {[dict exists $next_flop $source]} {
        set source [dict get $next_flop $source]
        dict set chain_of $source $index
        incr length
    }
    dict set chain_length $index $length
}

# Clock port of a flop, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        lassign [trace_back $net] source pin path
        if {$source eq "port"} {
            return $pin
        }
        if {![string match ICG* [[$source getMaster] getName]]} {
            error "eco: clock of [$inst getName] comes from [$source getName]"
        }
        set net [[$source findITerm CLK] getNet]
    }
}
set pixel_chains {}
dict for {name chain} $chain_of {
    if {[lsearch -exact $pixel_chains $chain] < 0 && [clock_port [$block findInst $name]] eq "pclk"} {
        lappend pixel_chains $chain
    }
}
puts "eco: chain lengths of the start: [dict values $chain_length], on pclk: [lsort -integer $pixel_chains]"

# Spare allocation
# Each cell takes the free spare of its kind nearest the pins it joins.
set used {}
proc take_spare {master near role} {
    upvar #0 free free used used
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "eco: no free spare $master for $role"
    }
    set best ""
    foreach inst [dict get $free $master] {
        if {$best eq "" || [distance [centre $inst] $near] < [distance [centre $best] $near]} {
            set best $inst
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend used [list $best $role]

    # A spare is held from repair until it is used
    $best setDoNotTouch 0
    return $best
}

# A spare's tie net is held from repair: it is released for the moment a pin leaves it
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    } elseif {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc midpoint {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Placement, routing and repair open together, so that the edits are followed. Every
# cell is locked: no cell may move.
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
open_edits

# The two flops, beside the STATUS flops
set status_points {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.(status_q|stat_ready_q)} [$inst getName]]} {
        lappend status_points [centre $inst]
    }
}
set flop_point [midpoint $status_points]
set flop(done) [take_spare SDFHx1_ASAP7_75t_L $flop_point u_registers.commit_done_q]
set flop(enable) [take_spare SDFHx1_ASAP7_75t_L $flop_point u_registers.irq_enable_done_q]

# Nets that the logic reads: a signal, a flop's inverted output, the old D net of a
# flop whose input is widened, or a new cell's output
set node [dict create]
dict set node done_n [odb::dbNet_create $block commit_done_eco_done_n]
dict set node enable_n [odb::dbNet_create $block commit_done_eco_enable_n]
reconnect [$flop(done) findITerm QN] [dict get $node done_n]
reconnect [$flop(enable) findITerm QN] [dict get $node enable_n]
foreach {key pattern} {irq_old {u_registers.irq_q$*} read9_old {u_registers.register_word_q\[9\]$*} read0_old {u_registers.register_word_q\[0\]$*}} {
    set inst [find_inst $pattern]
    dict set node $key [[$inst findITerm D] getNet]
    dict set widened $key $inst
}

proc net_for {source near} {
    upvar #0 node node signal_nets signal_nets
    if {[dict exists $node $source]} {
        return [dict get $node $source]
    }
    if {![dict exists $signal_nets $source]} {
        error "eco: no net carries $source"
    }
    set best ""
    foreach net [dict get $signal_nets $source] {
        if {$best eq "" || [distance [driver_point $net] $near] < [distance [driver_point $best] $near]} {
            set best $net
        }
    }
    return $best
}

# The logic, as cells of the spares' kinds: role, master, output node, pins and sources
set logic {
    done_clear   AND2x2_ASAP7_75t_L  done_clear   {A +status_clear B +wdata9}
    done_hold    OA22x2_ASAP7_75t_L  done_hold    {A1 done_n A2 done_clear B1 -commit_s08 B2 -commit_s08}
    done_next    NOR2x1_ASAP7_75t_L  done_next    {A +reset B done_hold}
    enable_keep  AO22x1_ASAP7_75t_L  enable_keep  {A1 +irq_enable_write A2 -wdata9 B1 -irq_enable_write B2 enable_n}
    enable_next  NOR2x1_ASAP7_75t_L  enable_next  {A +reset B enable_keep}
    irq_term_n   OR2x2_ASAP7_75t_L   irq_term_n   {A done_n B enable_n}
    irq_term     NOR2x1_ASAP7_75t_L  irq_term     {A +reset B irq_term_n}
    irq_next     OR2x2_ASAP7_75t_L   irq_next     {A irq_old B irq_term}
    read9_term_n OA22x2_ASAP7_75t_L  read9_term_n {A1 -read_status A2 done_n B1 -read_irq_enable B2 enable_n}
    read9_old_n  INVx2_ASAP7_75t_L   read9_old_n  {A read9_old}
    read9_next   NAND2x1_ASAP7_75t_L read9_next   {A read9_old_n B read9_term_n}
    read0_old_n  INVx2_ASAP7_75t_L   read0_old_n  {A read0_old}
    read0_next   NAND2x1_ASAP7_75t_L read0_next   {A read0_old_n B -read_id}
}
foreach {role master output pins} $logic {
    dict set node $output [odb::dbNet_create $block commit_done_eco_$role]
}

# Cells whose inputs are all placed first, each near the drivers of its inputs
set mapping {}
foreach {role master output pins} $logic {
    set points {}
    foreach {pin source} $pins {
        lappend points [driver_point [net_for $source $flop_point]]
    }
    if {[llength $points] == 0} {
        set points [list $flop_point]
    }
    set near [midpoint $points]
    set inst [take_spare $master $near $role]
    foreach {pin source} $pins {
        set net [net_for $source [centre $inst]]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        reconnect $iterm $net
    }
    reconnect [$inst findITerm Y] [dict get $node $output]
    lappend mapping "$role: [$inst getName] $master at ([um [lindex [centre $inst] 0]], [um [lindex [centre $inst] 1]]) drives [[dict get $node $output] getName] from [join [lmap {pin source} $pins {string cat $pin = [[net_for $source [centre $inst]] getName]}] {, }]"
}

# Flop inputs, the widened D inputs, clock and scan enable
foreach {key pattern} {done done_next enable enable_next} {
    set inst $flop($key)
    foreach pin {SE SI} {
        reconnect [$inst findITerm $pin] NULL
    }
    reconnect [$inst findITerm D] [dict get $node $pattern]
    reconnect [$inst findITerm CLK] $leaf
}
foreach {key output} {irq_old irq_next read9_old read9_next read0_old read0_next} {
    reconnect [[dict get $widened $key] findITerm D] [dict get $node $output]
    lappend mapping "[[dict get $widened $key] getName] D: [[dict get $node $key] getName] -> [[dict get $node $output] getName]"
}

# Each new flop goes into its own chain of the shortest length, ahead of the nearest
# flop of such a chain, one on its own leaf if there is one, so that the new links
# stay on one leaf where they can
set shortest [tcl::mathfunc::min {*}[lmap chain $pixel_chains {dict get $chain_length $chain}]]
set taken {}
foreach key {done enable} {
    set inst $flop($key)
    set nearest ""
    set nearest_key ""
    dict for {name chain} $chain_of {
        if {[lsearch -exact $pixel_chains $chain] < 0 || [dict get $chain_length $chain] != $shortest || [lsearch -exact $taken $chain] >= 0} continue
        set other [$block findInst $name]
        set other_key [list [expr {[[$other findITerm CLK] getNet] ne $leaf}] [distance [centre $inst] [centre $other]]]
        if {$nearest eq "" || [lindex $other_key 0] < [lindex $nearest_key 0] ||
            ([lindex $other_key 0] == [lindex $nearest_key 0] && [lindex $other_key 1] < [lindex $nearest_key 1])} {
            set nearest $other
            set nearest_key $other_key
        }
    }
    if {$nearest eq ""} {
        error "eco: no $shortest-flop chain left for [$inst getName]"
    }
    set chain [dict get $chain_of [$nearest getName]]
    lappend taken $chain
    set link [[$nearest findITerm SI] getNet]
    reconnect [$nearest findITerm SI] [dict get $node ${key}_n]
    reconnect [$inst findITerm SI] $link
    reconnect [$inst findITerm SE] [[$nearest findITerm SE] getNet]

    # A link between two leaves takes a spare buffer for hold
    set previous [lindex [trace_back $link] 0]
    foreach {from to} [list $previous $inst $inst $nearest] {
        if {$from eq "port" || [[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} continue
        set buffer [take_spare BUFx2_ASAP7_75t_L [centre $to] scan_hold]
        set buffered [odb::dbNet_create $block commit_done_eco_scan_[$to getName]]
        reconnect [$buffer findITerm A] [[$to findITerm SI] getNet]
        reconnect [$buffer findITerm Y] $buffered
        reconnect [$to findITerm SI] $buffered
        lappend mapping "[$buffer getName] BUFx2: scan link from [$from getName] ([[[$from findITerm CLK] getNet] getName]) to [$to getName] ([[[$to findITerm CLK] getNet] getName])"
    }
    lappend mapping "[$inst getName] scan: chain $chain ($shortest -> [expr {$shortest + 1}]), SI from [$link getName], ahead of [$nearest getName] on [[[$nearest findITerm CLK] getNet] getName], [um [distance [centre $inst] [centre $nearest]]] um, scan enable [[[$nearest findITerm SE] getNet] getName]"
}

puts "eco: spares used:"
foreach pair $used {
    lassign $pair inst role
    puts "eco:   [$inst getName] [[$inst getMaster] getName] $role"
}
puts "eco: connections:"
foreach line $mapping { puts "eco:   $line" }

# Route the touched nets; the rest of release 2.0's wiring stays
set edits [route_edits $platform/rcx_patterns.rules M2 M7]
puts "eco: routed the edits: $edits"

# Change list against the start: nothing may be added, removed, resized or moved
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
        lappend added $name
        continue
    }
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[dict get $start_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed {}
dict for {name master} $start_master {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts [format "eco: change list: %d cells added, %d removed, %d resized, %d moved" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved]]
if {[llength $added] || [llength $removed] || [llength $resized] || [llength $moved]} {
    error "eco: a metal-only change may not add, remove, resize or move a cell: $added $removed $resized $moved"
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Spares: used, and the list that is left
set spare_out [open $out.spares_used.txt w]
foreach pair $used {
    lassign $pair inst role
    puts $spare_out "[$inst getName] [[$inst getMaster] getName] $role"
}
close $spare_out
set used_names [lmap pair $used {[lindex $pair 0] getName}]
set spare_in [open $spare_file]
set spare_out [open $out.spares.txt w]
while {[gets $spare_in line] >= 0} {
    if {[lsearch -exact $used_names [lindex $line 0]] < 0} {
        puts $spare_out $line
    }
}
close $spare_in
close $spare_out

# Checkpoint before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out.v

# Extraction and timing at both corners, the change's own paths first
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
set change_pins {}
foreach pair $used {
    set inst [lindex $pair 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend change_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach corner {ss ff} {
    foreach kind {max min} {
        set paths [find_timing_paths -through [concat {*}$change_pins] -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_path $path
            }
        }
        puts [format "eco: change's paths, %s %s: %d endpoints, worst slack %.1f ps at %s" $corner \
            [expr {$kind eq "max" ? "setup" : "hold"}] [llength $paths] $worst [get_full_name [get_property $worst_path endpoint]]]
    }
}
source $::env(FLOW_DIR)/corner_slack.tcl
