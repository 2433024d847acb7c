# Per-stage setup slack, SLVT share and utilization (STAGE_DB; STAGE_CORNER, default SS)

read_db $::env(STAGE_DB)
if {[info exists ::env(STAGE_CORNER)]} {
    set library_corners [string toupper $::env(STAGE_CORNER)]
}
source [file dirname [info script]]/../flow/libraries.tcl
set tree [expr {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst setup slack by stage
# Stage k is the logic that ends at the registers named _sNN_ with NN = k. With
# STAGE_BY_LANE, each stage is split into its lanes' registers and the shared ones.
set by_lane [expr {[info exists ::env(STAGE_BY_LANE)] && $::env(STAGE_BY_LANE) ne "" && $::env(STAGE_BY_LANE)}]
set worst {}
set worst_hold {}
set count {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == input"] {
    if {![regexp {_s(\d\d)_} [get_full_name $pin] -> stage]} continue
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set stage [scan $stage %d]
    if {$by_lane} {
        set stage [expr {[regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $pin] -> lane] ? "$stage lane $lane" : "$stage shared"}]
    }
    dict incr count $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
    }
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold ne "INF" && (![dict exists $worst_hold $stage] || $hold < [dict get $worst_hold $stage])} {
        dict set worst_hold $stage $hold
    }
}

# A lane's row of a stage takes in the stage's shared registers (sidebands and the
# shared units), since they serve both lanes. A stage without lane registers keeps
# one row.
if {$by_lane} {
    set rows_worst {}
    set rows_hold {}
    set rows_count {}
    foreach key [dict keys $worst] {
        lassign $key stage kind
        if {$kind ne "shared"} continue
        set lanes [lmap other [dict keys $worst] { if {[lindex $other 0] == $stage && [lindex $other 1] eq "lane"} { set other } else continue }]
        if {![llength $lanes]} {
            set lanes [list $stage]
        }
        foreach lane $lanes {
            foreach {table source} {rows_worst worst rows_hold worst_hold} {
                set values [list [dict get [set $source] $key]]
                if {$lane ne $stage} { lappend values [dict get [set $source] $lane] }
                dict set $table $lane [tcl::mathfunc::min {*}$values]
            }
            dict set rows_count $lane [expr {[dict get $count $key] + ($lane ne $stage ? [dict get $count $lane] : 0)}]
        }
    }
    foreach key [dict keys $worst] {
        if {[lindex $key 1] eq "lane" && ![dict exists $rows_worst $key]} {
            dict set rows_worst $key [dict get $worst $key]
            dict set rows_hold $key [dict get $worst_hold $key]
            dict set rows_count $key [dict get $count $key]
        }
    }
    set worst $rows_worst
    set worst_hold $rows_hold
    set count $rows_count
}

set block_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts ""
puts "Stage  Endpoints  Worst setup slack (ps)  Behind the block's worst (ps)"
foreach stage [lsort -dictionary [dict keys $worst]] {
    set slack [dict get $worst $stage]
    puts [format "%8s  %9d  %22.1f  %29.1f" $stage [dict get $count $stage] $slack [expr {$slack - $block_worst}]]
}
puts [format "block  %9s  %22.1f" "" $block_worst]

# Rows for the hand-off table (STAGE_ROWS)
# Stage 0 and the outputs after stage 15 are timed against the port budgets, so
# their paths from and to the pixel ports get rows of their own.
proc port_paths {direction ports} {
    set row {}
    foreach side {max min} name {setup hold} {
        set ends [find_timing_paths $direction $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        if {$side eq "max"} {
            dict set row endpoints [llength [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]]
        }
        set slacks [lmap end $ends { get_property $end slack }]
        dict set row $name [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    }
    return $row
}
if {[info exists ::env(STAGE_ROWS)]} {
    set rows [dict create corner [lindex $library_corners 0] \
        block [dict create setup $block_worst hold [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        inputs [port_paths -from [get_ports -filter "direction == input" s_axis_*]] \
        outputs [port_paths -to [get_ports -filter "direction == output" m_axis_*]]]
    foreach stage [lsort -dictionary [dict keys $worst]] {
        dict set rows stages $stage [dict create endpoints [dict get $count $stage] \
            setup [dict get $worst $stage] hold [dict get $worst_hold $stage]]
    }
    set file [open $::env(STAGE_ROWS) w]
    puts $file $rows
    close $file
}

# Limits on routed timing: every stage of the pixel path within 120 ps of the
# block's worst, and SLVT on at most 35% of cells. Stage 0 is held by the input
# budget instead, so it has no place in the spread.
# The spread can be tightened (STAGE_SPREAD_LIMIT) to see the check fail.
set misses 0
set spread_limit [expr {[info exists ::env(STAGE_SPREAD_LIMIT)] ? $::env(STAGE_SPREAD_LIMIT) : 120.0}]
if {[info exists ::env(STAGE_LIMITS)] && $::env(STAGE_LIMITS)} {
    foreach stage [dict keys $worst] {
        if {[lindex $stage 0] == 0} continue
        set behind [expr {[dict get $worst $stage] - $block_worst}]
        if {$behind > $spread_limit} {
            puts [format "MISS stage %s is %.1f ps behind the block's worst (limit %.0f)" $stage $behind $spread_limit]
            incr misses
        }
    }
}

# Cells by threshold and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts ""
puts [format "Cells (taps aside)      %d" $cells]
puts [format "SLVT share              %.1f%% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
puts [format "Utilization             %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

if {[info exists ::env(STAGE_LIMITS)] && $::env(STAGE_LIMITS)} {
    if {100.0 * $slvt / $cells > 35.0} {
        puts [format "MISS SLVT share %.1f%% (limit 35%%)" [expr {100.0 * $slvt / $cells}]]
        incr misses
    }
    if {$misses} {
        puts "stage check: $misses misses"
        exit 1
    }
    puts "stage check: passed"
}
