# Damaged copy of one timing model, on which the hand-off check must fail (DAMAGE_MODEL, DAMAGED_MODEL)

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
