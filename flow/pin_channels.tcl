# Detailed placement that keeps logic out of the SRAM pin channels
# The legalizer does not see soft blockages, so logic leaves the channels under hard
# copies of them, while the buffers, inverters and tie cells of the SRAM pins stay put.
proc detailed_placement_outside_channels {} {
    detailed_placement
    set block [ord::get_db_block]
    set hard {}
    set held {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} continue
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
    }
    detailed_placement
    foreach blockage $hard { odb::dbBlockage_destroy $blockage }
    foreach inst $held { $inst setPlacementStatus PLACED }
}
