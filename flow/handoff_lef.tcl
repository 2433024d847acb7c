# Abstract LEF of the release database

read_db $::env(RELEASE_DB)
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "sokcho_dm"}]

# Each layer that the block uses (M1 to M7) is closed over the whole die rather than
# around its shapes, so the top routes over the block on M8 and M9 only.
set lef $::env(HANDOFF_DIR)/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Implant obstructions
# The writer also closes the cells' threshold implants (LVTN, LVTP). They mean nothing
# to the top's router and only some readers take them, so the obstructions keep to
# routing layers.
set tech [[ord::get_db] getTech]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set skip 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        OBS { set in_obstruction 1 }
        END { set in_obstruction 0; set skip 0 }
        LAYER {
            if {$in_obstruction} {
                set layer [$tech findLayer [lindex $words 1]]
                set skip [expr {$layer eq "NULL" || [$layer getType] ne "ROUTING"}]
            }
        }
    }
    if {!($in_obstruction && $skip)} {
        lappend kept $line
    }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
