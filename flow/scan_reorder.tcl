# Scan chains in clock leaf order, sourced by the clock tree stage once the tree stands
#
# The chains were stitched by location before the tree existed, so two thirds of the
# links joined flops on different leaf nets. Those links see the skew and derate of
# the branches below the common buffer, and half of them needed a hold cell at FF.
# Each chain keeps its flops, and only their order changes: leaf by leaf, nearest
# first, starting from the scan input.

proc scan_reorder_chains {} {
    set block [ord::get_db_block]

    # Predecessor of each scan flop, through any buffers on the way
    proc scan_source {iterm} {
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                foreach bterm [$net getBTerms] { return [list port [$bterm getName] $net] }
                return [list none {} $net]
            }
            set inst [$driver getInst]
            if {[$inst findITerm SI] ne "NULL"} {
                return [list flop $inst $net]
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} { return [list none {} $net] }
            set net [$input getNet]
        }
    }

    set next [dict create]
    set heads [dict create]
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        lassign [scan_source $si] kind source net
        if {$kind eq "flop"} {
            dict set next [$source getName] $inst
        } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> index]} {
            dict set heads $index [list $inst [$si getNet]]
        } else {
            error "scan reorder: [$inst getName]/SI has no scan source"
        }
    }

    set left {}
    set total 0
    set cross_before 0
    set cross_after 0
    foreach index [lsort -integer [dict keys $heads]] {
        lassign [dict get $heads $index] first in_net

        # The chain as stitched
        set chain [list $first]
        while {[dict exists $next [[lindex $chain end] getName]]} {
            lappend chain [dict get $next [[lindex $chain end] getName]]
        }
        # The pin that takes scan_out from the end of the chain: the port itself, or the
        # input of the cell that drives it. Only that pin moves, since a repair buffer
        # further back may also drive logic.
        set port [$block findBTerm "scan_out\[$index\]"]
        set out_pin $port
        set driver [[$port getNet] getFirstOutput]
        if {$driver eq "NULL"} { error "scan reorder: scan_out\[$index\] has no driver" }
        if {[[$driver getInst] findITerm SI] eq "NULL"} {
            set out_pin [[$driver getInst] findITerm A]
            if {$out_pin eq "NULL"} { error "scan reorder: scan_out\[$index\] is driven by [[$driver getInst] getName]" }
        }
        if {[lindex [scan_source $out_pin] 1] ne [lindex $chain end]} {
            error "scan reorder: scan_out\[$index\] is not driven by the end of its chain"
        }

        # Groups by leaf net, in order of first appearance
        set groups [dict create]
        foreach inst $chain {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        for {set i 1} {$i < [llength $chain]} {incr i} {
            if {[[[[lindex $chain $i] findITerm CLK] getNet] getName] ne [[[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
                incr cross_before
            }
        }

        # Nearest leaf group next, and nearest flop next inside it
        set driver [$in_net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
        } else {
            lassign [[lindex [$in_net getBTerms] 0] getFirstPinLocation] found x y
        }
        set ordered {}
        while {[dict size $groups]} {
            set best ""
            dict for {leaf members} $groups {
                foreach inst $members {
                    lassign [$inst getLocation] ix iy
                    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
            }
            set members [dict get $groups $best]
            dict unset groups $best
            while {[llength $members]} {
                set nearest 0
                set nearest_distance ""
                for {set i 0} {$i < [llength $members]} {incr i} {
                    lassign [[lindex $members $i] getLocation] ix iy
                    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                    if {$nearest_distance eq "" || $distance < $nearest_distance} {
                        set nearest $i
                        set nearest_distance $distance
                    }
                }
                set inst [lindex $members $nearest]
                set members [lreplace $members $nearest $nearest]
                lappend ordered $inst
                lassign [$inst getLocation] x y
            }
        }

        # A chain must not end on a synchronizer's first stage.
        set end [expr {[llength $ordered] - 1}]
        for {set i $end} {$i > 0 && [string match *stage1_q* [[lindex $ordered $i] getName]]} {incr i -1} {}
        if {$i != $end} {
            set ordered [concat [lrange $ordered 0 [expr {$i - 1}]] [lrange $ordered [expr {$i + 1}] end] [list [lindex $ordered $i]]]
        }
        if {[string match *stage1_q* [[lindex $ordered end] getName]]} {
            error "scan reorder: chain $index ends on [[lindex $ordered end] getName]"
        }
        if {[llength $ordered] != [llength $chain]} {
            error "scan reorder: chain $index lost flops"
        }

        # Stitch again
        set previous $in_net
        foreach inst $ordered {
            set si [$inst findITerm SI]
            lappend left [[$si getNet] getName]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        lappend left [[$out_pin getNet] getName]
        # The scan_out buffer is held beside its pin, so it is let go for the reconnection.
        set held 0
        if {[$out_pin getName] ne [$port getName]} {
            set buffer [$out_pin getInst]
            set held [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
        }
        $out_pin disconnect
        $out_pin connect $previous
        if {$held} { $buffer setDoNotTouch 1 }
        for {set i 1} {$i < [llength $ordered]} {incr i} {
            if {[[[[lindex $ordered $i] findITerm CLK] getNet] getName] ne [[[[lindex $ordered [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
                incr cross_after
            }
        }
        incr total [llength $ordered]
    }
    # Buffers that only carried an old link now drive nothing.
    set removed 0
    foreach name [lsort -unique $left] {
        set net [$block findNet $name]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            set driver [$net getFirstOutput]
            if {[llength $loads] || $driver eq "NULL"} break
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {[$inst findITerm SI] ne "NULL" || $input eq "NULL" || [$inst isDoNotTouch]} break
            set upstream [$input getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $upstream
        }
    }
    puts [format "scan reorder: %d chains, %d flops, links between leaf nets %d before, %d after, %d buffers of old links removed" \
        [dict size $heads] $total $cross_before $cross_after $removed]
}
