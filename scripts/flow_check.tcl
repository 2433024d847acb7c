# CI gate on a placed database, one mode a run (CHECK_DB, CHECK_SDC)

read_db $::env(CHECK_DB)
source [file dirname [info script]]/../flow/libraries.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# Constraints
# Each query of the SDC must find something, so the queries are wrapped while it is read.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {[llength $found] == 0} { lappend ::empty_queries [list %1$s {*}$args] }
        return $found
    } $query]
}
set sdc $::env(CHECK_SDC)
read_sdc $sdc
foreach query $empty_queries {
    fail "[file tail $sdc]: '$query' matches nothing"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}

# Unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {(\d+) unconstrained endpoints} $report -> count] && $count > 0} {
    fail "[file tail $sdc]: $count unconstrained endpoints"
    puts $report
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { fail "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supply pins
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open < 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            incr open
        }
    }
}
if {$open > 5} { fail "[expr {$open - 5}] more supply pins are not connected" }
# Cells are legalized here, and not saved, so that their rails can touch the grid.
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply net $net: $message"
    }
}

if {[llength $failures]} {
    puts "flow check: [llength $failures] failures"
    exit 1
}
puts "flow check: passed"
