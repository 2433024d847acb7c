# Floorplan of the grade: release 1.0's, with every signal pin on its place in release 1.1's layout

source [file dirname [info script]]/../flow/floorplan.tcl

# Pins from release 1.1
# The pin placer's result follows the netlist, so the grade's own netlist puts the
# south and east pins in another order. Each pin is moved onto release 1.1's shape,
# so that the abstract stays release 1.1's.
set pin_file [open [file dirname [info script]]/pins.txt]
set pin_count 0
foreach line [split [read $pin_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr pin_count
}
close $pin_file

# Every pin must now sit exactly on its shape
set misses 0
set pin_file [open [file dirname [info script]]/pins.txt]
foreach line [split [read $pin_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set boxes [lmap bpin [$bterm getBPins] { $bpin getBoxes }]
    set boxes [concat {*}$boxes]
    set box [lindex $boxes 0]
    set found [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[llength $boxes] != 1 || $found ne [format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2]} {
        puts "pin $name: $found, not $layer $x1 $y1 $x2 $y2"
        incr misses
    }
}
close $pin_file
if {$misses || $pin_count != [llength [lmap bterm [$block getBTerms] { if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue; set bterm }]]} {
    error "pins: $misses pins off their places, $pin_count pins listed"
}
puts "pins: $pin_count pins on release 1.1's places"

# Checkpoint
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
