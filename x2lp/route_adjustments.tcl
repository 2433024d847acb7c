# Global routing over the west SRAM of the 256x64 row
#
# Wires from the mean SRAMs and the curve banks cross the west SRAM on M5 and M6,
# since M1 to M4 are blocked over it, and the corner south-west of it is the most
# crowded place in the block (up to 136% of what detailed routing can fill). With the
# layer adjustments alone, detailed routing ended with shorts on M6 along that SRAM's
# west edge. Half the M5 and M6 tracks over the SRAM, 6 um west and south of it and up
# to the north edge are held back, so global routing sends part of that traffic
# round it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_sram ""
foreach inst [$block getInsts] {
    if {![string match fakeram_256x64 [[$inst getMaster] getName]]} continue
    if {$west_sram eq "" || [[$inst getBBox] xMin] < [[$west_sram getBBox] xMin]} {
        set west_sram $inst
    }
}
set box [$west_sram getBBox]
set die [$block getDieArea]
set region [list [expr {[$box xMin] / double($dbu) - 6.0}] [expr {[$box yMin] / double($dbu) - 6.0}] \
    [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$die yMax] / double($dbu)}]]
foreach layer {M5 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
}
lassign $region x1 y1 x2 y2
puts [format "route adjustments: M5 and M6 at half over %s, x %.2f to %.2f um, y %.2f to %.2f um" \
    [$west_sram getName] $x1 $x2 $y1 $y2]
