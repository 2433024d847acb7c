# Damaged copy of the placed database, on which the floorplan check must fail (CHECK_DB, DAMAGED_DB)

# The 256x128 loses its mirror, so its pins face the core edge.

read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
write_db $::env(DAMAGED_DB)
