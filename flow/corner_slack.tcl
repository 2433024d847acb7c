# Setup and hold at both corners

foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        puts [format "%s %-5s worst slack %7.1f ps, total negative slack %9.1f ps" [string toupper $corner] \
            [expr {$side eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
