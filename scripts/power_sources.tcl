# Feed points of the SoC grid on the block's M7 straps, printed as TOML for the IR-drop analysis (SOURCES_DB)

read_db $::env(SOURCES_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SoC grid
# The SoC's M8 straps run east to west every 24 um for each net, VDD from 6 um
# and VSS from 18 um above the core's bottom edge.
set pitch 24.0
set first_strap {VDD 6.0 VSS 18.0}

# Block straps on M7, one {x y_low y_high} each, in um
proc straps {net_name} {
    set found {}
    set net [$::block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box getDY] <= [$box getDX]} continue
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                [expr {double([$box yMin]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
        }
    }
    return [lsort -real -index 0 $found]
}

puts "\[power\]"
foreach net {VDD VSS} {
    set points {}
    set bottom [expr {double([$core yMin]) / $dbu}]
    set top [expr {double([$core yMax]) / $dbu}]
    for {set y [expr {$bottom + [dict get $first_strap $net]}]} {$y <= $top} {set y [expr {$y + $pitch}]} {
        foreach strap [straps $net] {
            lassign $strap x low high
            if {$y >= $low && $y <= $high} {
                lappend points [format {["M7", %.3f, %.3f]} $x $y]
            }
        }
    }
    if {![llength $points]} {
        error "no crossing of the SoC grid with the M7 straps of $net"
    }
    puts "sources.$net = \["
    puts "    [join $points ",\n    "],"
    puts "\]"
}
exit
