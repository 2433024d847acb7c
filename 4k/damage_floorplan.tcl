# Damaged copy of the derivative's placed database, on which the floorplan check must fail (CHECK_DB, DAMAGED_DB)

# u_low loses its mirror, so its pins face the core's west edge; s_axis_tdata[0] moves
# up the west edge beside the block sums; mean SRAM 0's gate moves 10 um down its channel.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set done {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {[string match *u_sum_ram.u_low.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        lappend done mirror
    }
    if {[string match *u_mean_ram_0.* [$inst getName]]} {
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        lassign [$gate getLocation] x y
        $gate setPlacementStatus PLACED
        $gate setLocation $x [expr {$y - round(10.0 * $dbu)}]
        lappend done gate
    }
}
place_pin -pin_name "s_axis_tdata\[0\]" -layer M4 -force_to_die_boundary \
    -location [list 0 [expr {double([[$block getDieArea] yMax]) / $dbu - 20.0}]]
lappend done pin
if {[lsort $done] ne {gate mirror pin}} {
    error "damage incomplete: $done"
}
write_db $::env(DAMAGED_DB)
