# Hand-off table of slack by pipeline stage, setup at SS and hold at FF
# (SETUP_ROWS, HOLD_ROWS from scripts/stage_slack.tcl; SLACK_TABLE, SLACK_SOURCE)

proc read_rows {path corner} {
    set file [open $path]
    set rows [read $file]
    close $file
    if {[dict get $rows corner] ne $corner} {
        error "$path holds rows at [dict get $rows corner], not at $corner"
    }
    return $rows
}
set setup [read_rows $::env(SETUP_ROWS) SS]
set hold [read_rows $::env(HOLD_ROWS) FF]
set block_worst [dict get $setup block setup]

proc row {label endpoints setup hold {behind ""}} {
    set cells [list $endpoints]
    foreach value [list $setup $behind $hold] {
        lappend cells [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
    }
    format "%-26s %9s %14s %14s %13s" $label {*}$cells
}

# Stage 0 is timed from the 356 ps input budget, so it stands outside the spread.
set spread_limit 120.0
set spread 0.0
set spread_stage ""
set lines [list \
    "# Slack by pipeline stage of [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "sokcho_dm"}], written by scripts/stage_slack.tcl and scripts/slack_table.tcl (make handoff) from $::env(SLACK_SOURCE)" \
    "# Functional mode, routed parasitics, propagated clocks, one corner a session, times in ps" \
    "" \
    [format "%-26s %9s %14s %14s %13s" Stage Endpoints "Setup at SS" "Behind worst" "Hold at FF"]]
lappend lines [row "inputs s_axis_* to 0" [dict get $setup inputs endpoints] \
    [dict get $setup inputs setup] [dict get $hold inputs hold]]
foreach stage [lsort -dictionary [dict keys [dict get $setup stages]]] {
    set slack [dict get $setup stages $stage setup]
    set behind [expr {round(($slack - $block_worst) * 10) / 10.0}]
    if {[lindex $stage 0] > 0 && $behind > $spread} {
        set spread $behind
        set spread_stage $stage
    }
    lappend lines [row $stage [dict get $setup stages $stage endpoints] $slack [dict get $hold stages $stage hold] $behind]
}
lappend lines [row "15 to outputs m_axis_*" [dict get $setup outputs endpoints] \
    [dict get $setup outputs setup] [dict get $hold outputs hold]]
lappend lines [row block "" $block_worst [dict get $hold block hold]]
lappend lines ""
lappend lines [format "Spread of stages 1 to 15: %.1f ps (stage %s) behind the block's worst, limit %.0f ps: %s" \
    $spread $spread_stage $spread_limit [expr {$spread <= $spread_limit ? "met" : "missed"}]]
lappend lines "The input row is held by the 356 ps input budget of s_axis_* and the output row by the 445 ps output budget"
lappend lines "of m_axis_*, both from the functional SDC. Stage 0 starts at the ports, so its slack follows the input"
lappend lines "budget and it stands outside the spread."

set file [open $::env(SLACK_TABLE) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
