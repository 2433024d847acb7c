# Pins moved onto the shapes of a pin list (name, layer, lower left and upper right corners in um)

proc place_pins_from_list {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shapes {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend shapes $line
    }
    close $handle

    foreach line $shapes {
        lassign $line name layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }

    # Every pin must now sit exactly on its shape
    set misses 0
    foreach line $shapes {
        lassign $line name layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        set box [lindex $boxes 0]
        set found [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        if {[llength $boxes] != 1 || $found ne [format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2]} {
            puts "pin $name: $found, not $layer $x1 $y1 $x2 $y2"
            incr misses
        }
    }
    set signal_pins [llength [lmap bterm [$block getBTerms] { if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue; set bterm }]]
    if {$misses || [llength $shapes] != $signal_pins} {
        error "pins: $misses pins off their places, [llength $shapes] pins listed for $signal_pins signal pins"
    }
    return [llength $shapes]
}
