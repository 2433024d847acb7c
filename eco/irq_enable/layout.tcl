# Functional ECO on release 1.0's routed database: IRQ_ENABLE and the interrupt flop

set start_db $::env(ECO_START)
set new_netlist $::env(ECO_NETLIST)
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

# Release 1.0 as it stands
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_master $name [[$inst getMaster] getName]
    dict set start_place $name [concat [$inst getLocation] [$inst getOrient]]
}

# The driver behind buffers and inverter pairs: a port name, or the instance and pin
# that drive. Repair built the scan_en tree from both.
proc driver_behind_buffers {net} {
    set inverted 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [list port [$bterm getName]]
                break
            }
        }
        if {[info exists source]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set source [list $inst [[$driver getMTerm] getName]]
            break
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$inverted} {
        error "[lindex $source 0] [lindex $source 1] reaches [$net getName] inverted"
    }
    return $source
}

# Names in the database carry escaped brackets, the netlist's do not.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Scan view of the start: each scan flop's master and scan source, and each chain's end
set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} continue
    lassign [driver_behind_buffers [[$inst findITerm SI] getNet]] source pin
    if {$source ne "port"} {
        if {$pin ne "QN"} {
            error "scan input of [$inst getName] comes from [$source getName]/$pin"
        }
        set source [plain_name [$source getName]]
    } else {
        set source [list port $pin]
    }
    lassign [driver_behind_buffers [[$inst findITerm SE] getNet]] kind port
    if {$kind ne "port" || $port ne "scan_en"} {
        error "scan enable of [$inst getName] comes from $kind $port"
    }
    dict set scan_flops [plain_name [$inst getName]] [list $master $source]
}
set chain_ends [dict create]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    lassign [driver_behind_buffers [$bterm getNet]] flop pin
    dict set chain_ends [$bterm getName] [plain_name [$flop getName]]
}
puts "eco: start has [dict size $scan_flops] scan flops and [dict size $chain_ends] chains"

# Target netlist: the patched netlist with release 1.0's scan flops, links and chain
# ends written into it, so that only the function changes. Its flops carry their
# synthesized names, which the database kept.
set file [open $new_netlist]
set text [read $file]
close $file
set statements [split [string map [list ";\n" \x01] $text] \x01]

set output_net [dict create]
foreach statement $statements {
    if {[regexp {^\s*DFFHQNx\d_ASAP7_75t_L\s+\\?(\S+)\s+\(.*\.QN\(([^)]+)\)} $statement -> name net]} {
        dict set output_net $name $net
    }
}

set swapped 0
set new_flops {}
set target {}
foreach statement $statements {
    if {[regexp {^(\s*)(DFFHQNx\d_ASAP7_75t_L)(\s+\\?(\S+)\s+\(.*)\)\s*$} $statement -> indent master rest name]} {
        if {[dict exists $scan_flops $name]} {
            lassign [dict get $scan_flops $name] scan_master source
            if {[lindex $source 0] eq "port"} {
                set source_net [lindex $source 1]
            } elseif {[dict exists $output_net $source]} {
                set source_net [dict get $output_net $source]
            } else {
                error "scan source $source of $name is not in the patched netlist"
            }
            set statement "$indent$scan_master$rest,\n    .SE(scan_en),\n    .SI($source_net)\n  )"
            incr swapped
        } else {
            lappend new_flops $name
        }
    }
    lappend target $statement
}
set text [join $target ";\n"]

dict for {port flop} $chain_ends {
    set buffer_at [string first ".Y($port)," $text]
    if {$buffer_at < 0 || ![regexp -start $buffer_at -indices {\.A\(([^)]+)\)} $text -> input]} {
        error "no buffer drives $port in the patched netlist"
    }
    set text [string replace $text {*}$input [dict get $output_net $flop]]
}

set target_netlist $out.target.v
set file [open $target_netlist w]
puts -nonewline $file $text
close $file
puts "eco: target netlist has $swapped scan flops of the start and [llength $new_flops] new flops: $new_flops"

# Placement, routing and repair open together, so that the edits are followed
open_edits

# The database takes on the target netlist: registers keep their names, and only
# gates whose signals change come or go.
take_netlist $target_netlist

# Gates that drive nothing any more
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP|SDFH|DFF|ICG|TIE)} [$master getName]]} continue
        if {![drives_nothing $inst]} continue
        set name [$inst getName]
        if {![dict exists $start_master $name]} {
            error "new cell $name drives nothing"
        }
        lappend removed "$name [$master getName]"
        odb::dbInst_destroy $inst
        set sweep 1
    }
}
puts "eco: [llength $removed] gates of the start drive nothing and go"
foreach line $removed { puts "eco:   removed $line" }

# Chains of the start, from each scan input
set next_flop [dict create]
dict for {name scan} $scan_flops {
    dict set next_flop [lindex $scan 1] $name
}
set chain_of [dict create]
for {set index 0} {$index < [dict size $chain_ends]} {incr index} {
    set source [list port "scan_in\[$index\]"]
    while {[dict exists $next_flop $source]} {
        set source [dict get $next_flop $source]
        dict set chain_of $source $index
    }
}
set cfg_chain [expr {[dict size $chain_ends] - 1}]

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# New flops: scan twins, each stitched into a pixel clock chain ahead of the nearest
# flop on its own clock leaf, so that the new link stays on one leaf.
set stitched {}
foreach name $new_flops {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} {
        error "new flop $name is a $master"
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [driver_behind_buffers $leaf] kind clock_port
    if {$kind ne "port" || $clock_port ne "pclk"} {
        error "new flop $name is clocked from $kind $clock_port"
    }

    set nearest ""
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        set other_name [plain_name [$other getName]]
        if {![dict exists $chain_of $other_name] || [dict get $chain_of $other_name] == $cfg_chain} continue
        if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} {
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "no scan flop of a pixel clock chain on [$leaf getName] for $name"
    }

    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set full_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $full_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

    set link [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect [dict get $nets QN]
    [$inst findITerm SI] connect $link
    set chain [dict get $chain_of [plain_name [$nearest getName]]]
    dict set chain_of $name $chain
    lappend stitched "$name chain $chain ahead of [$nearest getName], [expr {[distance $inst $nearest] / 1000.0}] um, leaf [$leaf getName]"
}
foreach line $stitched { puts "eco:   stitched $line" }
global_connect

# New cells
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name]} continue
    lappend added $inst
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins "[[$iterm getMTerm] getName]=[$net getName]" }
    }
    puts "eco:   new $name [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] $pins"
}

# Place and route the edits with every cell of the start held where it is. Filler
# makes room where a new cell needs it.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start_master [$inst getName]]} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[$inst isFixed]} continue
    lappend held $inst
    $inst setPlacementStatus LOCKED
}
set edits [route_edits $platform/rcx_patterns.rules M2 M7]
puts "eco: placed and routed the edits: $edits"
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Repair on extracted wires, with the release's hold margin
repair_routed 6 $platform/rcx_patterns.rules M2 M7

# Filler in the gaps that the edits left
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# Change list against the start
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_master $name]} {
        lappend added "$name $master"
    } else {
        if {[dict get $start_master $name] ne $master} {
            lappend resized "$name [dict get $start_master $name] -> $master"
        }
        if {[dict get $start_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            lappend moved "$name [dict get $start_place $name] -> [$inst getLocation] [$inst getOrient]"
        }
    }
}
set gone {}
dict for {name master} $start_master {
    if {[$block findInst $name] eq "NULL"} {
        lappend gone "$name $master"
    }
}
puts [format "eco: change list: %d cells added, %d removed, %d resized, %d moved" \
    [llength $added] [llength $gone] [llength $resized] [llength $moved]]
foreach {kind lines} [list added $added removed $gone resized $resized moved $moved] {
    foreach line $lines { puts "eco:   $kind $line" }
}

# Checkpoint before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out.v

# Extraction and timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
source $::env(FLOW_DIR)/corner_slack.tcl
report_design_area
