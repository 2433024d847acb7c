# Spare cells for metal-only changes, placed after the clock tree

# A group of scan flops and common gates stands beside the register file, where
# changes to the register map land, and a thin scatter of gates covers the core. A
# spare's inputs are tied low by a tie cell of its own cluster and its outputs are
# open. Spares are in no scan chain and no function, and hold no routed net but
# their ties. They are legalized into the gaps with every other cell locked.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]
set spare_list {}

proc spare_cell {name master x y} {
    upvar #0 spare_block block spare_db db spare_dbu dbu spare_list list
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend list $inst
    return $inst
}

# One tie cell drives every input of its cluster, the flops' clocks too.
proc spare_cluster {prefix masters x y} {
    set tie [spare_cell ${prefix}_tie TIELOx1_ASAP7_75t_L $x $y]
    set net [odb::dbNet_create $::spare_block ${prefix}_tie_lo]
    [$tie findITerm L] connect $net
    set index 0
    foreach master $masters {
        set inst [spare_cell [format %s_%02d $prefix $index] $master $x $y]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $net
            }
        }
        incr index
    }
}

# Group beside the register file
# Its place is the centre of the register map's control registers (the tables and
# readback copies spread along the band and are left out).
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {![string match u_registers.* $name] || [string match *readback* $name] || [string match {*sat_*} $name] \
        || [string match {*detail_*} $name] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {$count == 0} {
    error "spares: no register of the register file found"
}
set group_x [expr {$sum_x / $count / $spare_dbu}]
set group_y [expr {$sum_y / $count / $spare_dbu}]
set flops [lrepeat 16 SDFHx1_ASAP7_75t_L]
set gates [concat [lrepeat 16 INVx2_ASAP7_75t_L] [lrepeat 8 BUFx2_ASAP7_75t_L] \
    [lrepeat 8 NAND2x1_ASAP7_75t_L] [lrepeat 8 NOR2x1_ASAP7_75t_L] \
    [lrepeat 4 AND2x2_ASAP7_75t_L] [lrepeat 4 OR2x2_ASAP7_75t_L] \
    [lrepeat 4 AOI22x1_ASAP7_75t_L] [lrepeat 4 OAI22x1_ASAP7_75t_L] \
    [lrepeat 4 AO22x1_ASAP7_75t_L] [lrepeat 4 OA22x2_ASAP7_75t_L]]
set cells [concat $flops $gates]
for {set cluster 0} {$cluster < 10} {incr cluster} {
    spare_cluster spare_group_$cluster [lrange $cells [expr {$cluster * 8}] [expr {$cluster * 8 + 7}]] $group_x $group_y
}
puts [format "spares: group of %d flops and %d gates at (%.1f, %.1f) um" [llength $flops] [llength $gates] $group_x $group_y]

# Scatter
# Four gates every 36 um each way, skipping points over the SRAMs.
set core [$spare_block getCoreArea]
set scatter 0
set pitch 36.0
for {set x [expr {[$core xMin] / $spare_dbu + $pitch / 2}]} {$x < [$core xMax] / $spare_dbu} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[$core yMin] / $spare_dbu + $pitch / 2}]} {$y < [$core yMax] / $spare_dbu} {set y [expr {$y + $pitch}]} {
        set covered 0
        foreach inst [$spare_block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {$x * $spare_dbu >= [$box xMin] - 4 * $spare_dbu && $x * $spare_dbu <= [$box xMax] + 4 * $spare_dbu \
                && $y * $spare_dbu >= [$box yMin] - 4 * $spare_dbu && $y * $spare_dbu <= [$box yMax] + 4 * $spare_dbu} {
                set covered 1
            }
        }
        if {$covered} continue
        spare_cluster spare_scatter_$scatter {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L} $x $y
        incr scatter
    }
}
puts "spares: $scatter scattered clusters of four gates"

# Legalize the spares alone
set locked {}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spare_list $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $spare_list {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
    }
}
global_connect

# List for the hand-off notes and the checks
set file [open $::env(BUILD_DIR)/spares.txt w]
foreach inst $spare_list {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}]]
}
close $file
puts "spares: [llength $spare_list] cells, tie cells included, listed in spares.txt"
