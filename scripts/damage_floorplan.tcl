# Damaged copy of the placed database, on which the floorplan check must fail (CHECK_DB, DAMAGED_DB)

# The 256x128 loses its mirror, so its pins face the core edge.

read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
# With two lanes, lane 0's first input pin moves above lane 1's last.
set block [ord::get_db_block]
set last [$block findBTerm "s_axis_tdata\[71\]"]
if {$last ne "NULL"} {
    set box [$last getBBox]
    set dbu [$block getDbUnitsPerMicron]
    place_pin -pin_name "s_axis_tdata\[0\]" -layer M4 -force_to_die_boundary \
        -location [list 0 [expr {double([$box yMax]) / $dbu + 0.432}]]
}
write_db $::env(DAMAGED_DB)
