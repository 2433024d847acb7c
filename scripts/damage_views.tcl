# Damaged copies of the abstract and of one timing model, on which the hand-off checks must fail
# (DAMAGE_LEF, DAMAGED_LEF, DAMAGE_MODEL, DAMAGED_MODEL)

proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

proc write_lines {path lines} {
    set file [open $path w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# Abstract: s_axis_tdata[5] one M4 track (0.216 um) north along its edge, and M8 closed
set lines {}
set pin ""
set obstruction 0
foreach line [read_lines $::env(DAMAGE_LEF)] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1] }
        OBS { set obstruction 1 }
        RECT {
            if {$pin eq "s_axis_tdata\[5\]"} {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                set line [format "        RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 0.216}] $x1 [expr {$y1 + 0.216}]]
            }
            if {$obstruction} { set die [lrange $words 1 4] }
        }
        END {
            if {$obstruction} {
                lappend lines "    LAYER M8 ;" "     RECT  [join $die] ;"
                set obstruction 0
            }
            set pin ""
        }
    }
    lappend lines $line
}
write_lines $::env(DAMAGED_LEF) $lines

# Timing model: both clock-to-output tables of m_axis_tdata[7] 5% slower
set lines {}
set pin ""
set scale 0
foreach line [read_lines $::env(DAMAGE_MODEL)] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    }
    if {$scale && [string match *\}* $line]} {
        set scale 0
    }
    if {$scale} {
        set scaled ""
        foreach part [split $line \"] index [lsearch -all -regexp [split $line \"] .*] {
            if {$index % 2} {
                set part [join [lmap value [split $part ,] { format %.2f [expr {$value * 1.05}] }] ,]
            }
            lappend scaled $part
        }
        set line [join $scaled \"]
    }
    if {$pin eq "m_axis_tdata\[7\]" && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set scale 1
    }
    lappend lines $line
}
write_lines $::env(DAMAGED_MODEL) $lines
