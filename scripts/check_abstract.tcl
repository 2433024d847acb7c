# Abstract LEF read back against the release database (HANDOFF_DIR, CHECK_DIR)

set handoff $::env(HANDOFF_DIR)
read_db $::env(RELEASE_DB)
read_lef -library $handoff/sokcho_dm.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sokcho_dm]
if {$master eq "NULL"} {
    puts "MISS no macro sokcho_dm in $handoff/sokcho_dm.lef"
    exit 1
}

set failures 0
proc verdict {ok text} {
    if {!$ok} { incr ::failures }
    puts "[expr {$ok ? "ok  " : "MISS"}] $text"
}

# Size
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && $width == [$die xMax] && $height == [$die yMax]}] \
    [format "macro %.3f x %.3f um, die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"

# Ports
# Each block terminal must come back as a pin of the same direction, use and layers,
# and each signal pin on the edge that the floorplan gives its group.
proc shapes {pins} {
    set layers {}
    set boxes {}
    foreach pin $pins {
        foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend boxes $box
        }
    }
    return [list [lsort -unique $layers] $boxes]
}

proc edge_of {box} {
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $::width} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == $::height} { lappend edges north }
    return $edges
}

set signal_pins 0
set supply_pins 0
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        verdict 0 "port $name is missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        verdict 0 "port $name is [$mterm getIoType] [$mterm getSigType], the layout has [$bterm getIoType] [$bterm getSigType]"
    }
    set layout_layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layout_layers [[$box getTechLayer] getName] }
    }
    lassign [shapes [$mterm getMPins]] layers boxes
    if {$layers ne [lsort -unique $layout_layers]} {
        verdict 0 "port $name is on $layers, the layout has it on [lsort -unique $layout_layers]"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        verdict [expr {$layers eq "M7"}] "$name: [llength $boxes] straps on $layers, [$mterm getSigType]"
        continue
    }
    incr signal_pins
    set expected south
    if {[string match s_axis_* $name]} { set expected west }
    if {[string match m_axis_* $name]} { set expected east }
    foreach box $boxes {
        if {$expected ni [edge_of $box]} {
            verdict 0 "port $name is not on the $expected edge"
        }
    }
    dict lappend sides $expected [list $name $layers]
}

foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        verdict 0 "pin [$mterm getName] is not a port of the layout"
    }
}
verdict [expr {$signal_pins + $supply_pins == [llength [$block getBTerms]]}] \
    "ports: $signal_pins signal pins and $supply_pins supply pins of [llength [$block getBTerms]]"
foreach side {west east south} {
    set pins [dict get $sides $side]
    set layers [lsort -unique [concat {*}[lmap pin $pins { lindex $pin 1 }]]]
    puts [format "ok   %-5s edge: %3d pins on %s" $side [llength $pins] [join $layers ", "]]
}

# Obstructions
# Every routing layer of the block is closed (M1 to M7), and M8 and M9 stay open for the SoC grid.
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} { lappend open $layer }
}
set closed_above {}
foreach layer {M8 M9} {
    if {$layer in $obstructed} { lappend closed_above $layer }
}
if {![llength $open] && ![llength $closed_above]} {
    verdict 1 "obstructions on [join $obstructed ", "], none on M8 or M9"
} else {
    verdict 0 "obstructions on [join $obstructed ", "]: open on [join $open ", "], closed on [join $closed_above ", "]"
}

# Wrapper for the Liberty check
# One instance of the block with every signal pin of the abstract on a port of its own
# name, so that a pin missing from a timing model shows there.
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict set directions $base [string tolower [$mterm getIoType]]
    dict lappend buses $base $bit
}
set file [open $::env(CHECK_DIR)/sokcho_dm_check.v w]
puts $file "module sokcho_dm_check ([join [dict keys $buses] ", "]);"
dict for {base bits} $buses {
    set range ""
    if {[lindex $bits 0] ne ""} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $file "  [dict get $directions $base] $range$base;"
}
puts $file "  sokcho_dm block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] ", "]);"
puts $file "endmodule"
close $file

if {$failures} {
    puts "abstract check: $failures misses"
    exit 1
}
puts "abstract check: passed"
