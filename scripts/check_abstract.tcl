# Abstract LEF against the routed DEF of the release (ABSTRACT_LEF, RELEASE_DEF, CHECK_DIR)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(RELEASE_DEF)
read_lef -library $::env(ABSTRACT_LEF)
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "sokcho_dm"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "MISS no macro $top in $::env(ABSTRACT_LEF)"
    exit 1
}

set failures 0
proc verdict {ok text} {
    if {!$ok} { incr ::failures }
    puts "[expr {$ok ? "ok  " : "MISS"}] $text"
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# {layer xMin yMin xMax yMax} of each box, sorted
proc box_list {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

proc show_box {box} {
    lassign $box layer x0 y0 x1 y1
    return "$layer ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}

# Size
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && $width == [$die xMax] && $height == [$die yMax]}] \
    "macro [microns $width] x [microns $height] um, die [microns [$die dx]] x [microns [$die dy]] um from ([microns [$die xMin]] [microns [$die yMin]])"
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"

# Pins
# Each port of the DEF must come back as a pin of the same direction and use, with
# exactly the same shapes on the same layers, and each signal pin on the edge that
# the floorplan gives its group.
proc edge_of {box} {
    lassign $box layer x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $::width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $::height} { lappend edges north }
    return $edges
}

set signal_pins 0
set supply_pins {}
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        verdict 0 "port $name is missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        verdict 0 "port $name is [$mterm getIoType] [$mterm getSigType], the DEF has [$bterm getIoType] [$bterm getSigType]"
    }
    set layout [box_list [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
    set abstract [box_list [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
    if {$abstract ne $layout} {
        set moved [lmap box $abstract { expr {$box in $layout ? [continue] : [show_box $box]} }]
        set lost [lmap box $layout { expr {$box in $abstract ? [continue] : [show_box $box]} }]
        verdict 0 "port $name: the abstract has [join $moved ", "], the DEF [join $lost ", "]"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name $abstract
        continue
    }
    incr signal_pins
    set expected south
    if {[string match s_axis_* $name]} { set expected west }
    if {[string match m_axis_* $name]} { set expected east }
    foreach box $abstract {
        if {$expected ni [edge_of $box]} {
            verdict 0 "port $name is not on the $expected edge"
        }
    }
    dict lappend sides $expected [list $name [lsort -unique [lmap box $abstract { lindex $box 0 }]]]
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        verdict 0 "pin [$mterm getName] is not a port of the DEF"
    }
}
verdict [expr {$signal_pins + [dict size $supply_pins] == [llength [$block getBTerms]]}] \
    "ports: $signal_pins signal pins and [dict size $supply_pins] supply pins of the DEF's [llength [$block getBTerms]]"
foreach side {west east south} {
    set pins [dict get $sides $side]
    set layers [lsort -unique [concat {*}[lmap pin $pins { lindex $pin 1 }]]]
    puts [format "ok   %-5s edge: %3d pins on %s" $side [llength $pins] [join $layers ", "]]
}

# Supply pins
# Every supply pin is one of the net's M7 straps in the DEF, and every strap is a pin,
# so the top's V7 vias land on the grid that the IR analysis assumed.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps $box
        }
    }
    set straps [box_list $straps]
    set pins [expr {[dict exists $supply_pins $name] ? [dict get $supply_pins $name] : {}}]
    set layers [lsort -unique [lmap box $pins { lindex $box 0 }]]
    set pitches [lsort -unique [lmap left [lrange [lsort -integer [lmap box $pins { lindex $box 1 }]] 0 end-1] \
        right [lrange [lsort -integer [lmap box $pins { lindex $box 1 }]] 1 end] { microns [expr {$right - $left}] }]]
    verdict [expr {[llength $pins] && $layers eq "M7" && $pins eq $straps}] \
        "$name: [llength $pins] pins on [join $layers ", "] at a pitch of [join $pitches ", "] um, [llength $straps] M7 straps in the DEF"
}

# Obstructions
# M1 to M7 are closed over the whole die, and nothing else is: M8 and M9 stay open for
# the SoC grid.
set die_box [list 0 0 $width $height]
set obstructed {}
foreach box [box_list [$master getObstructions]] {
    dict lappend obstructed [lindex $box 0] [lrange $box 1 end]
}
set expected {M1 M2 M3 M4 M5 M6 M7}
foreach layer $expected {
    set closed [expr {[dict exists $obstructed $layer] && $die_box in [dict get $obstructed $layer]}]
    if {!$closed} {
        verdict 0 "obstruction on $layer does not cover the die"
    }
}
set others [lmap layer [dict keys $obstructed] { expr {$layer in $expected ? [continue] : $layer} }]
if {[llength $others]} {
    verdict 0 "obstructions also on [join $others ", "]"
} else {
    verdict 1 "obstructions on [join [dict keys $obstructed] ", "], none on another layer"
}

# Wrapper for the timing model check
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
set file [open $::env(CHECK_DIR)/${top}_check.v w]
puts $file "module ${top}_check ([join [dict keys $buses] ", "]);"
dict for {base bits} $buses {
    set range ""
    if {[lindex $bits 0] ne ""} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $file "  [dict get $directions $base] $range$base;"
}
puts $file "  $top block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] ", "]);"
puts $file "endmodule"
close $file

if {$failures} {
    puts "abstract check: $failures misses"
    exit 1
}
puts "abstract check: passed"
