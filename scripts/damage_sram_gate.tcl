# Damaged copy of the placed database with one SRAM clock gate moved into its pin channel (CHECK_DB, DAMAGED_DB)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    set box [$inst getBBox]
    lassign [$gate getLocation] x y
    $gate setPlacementStatus PLACED
    $gate setLocation $x [expr {[$box yMin] + round(20.0 * $dbu)}]
    set moved [$gate getName]
    break
}
if {$moved eq ""} {
    error "no gated 256x64 in $::env(CHECK_DB)"
}
puts "moved $moved 20 um up its channel"
write_db $::env(DAMAGED_DB)
