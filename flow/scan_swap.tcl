# Scan flop swap: every DFFHQNx<n> becomes SDFHx<n> of the same drive

set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
source [file dirname [info script]]/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en reaches every scan flop; repair_design later gives it a buffer tree.
# Until the chains are stitched, each flop shifts its own output back in.
set scan_enable [$block findNet scan_en]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
        lappend skipped [$inst getName]
        continue
    }

    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $output
    incr swapped
}
puts "scan swap: $swapped flops swapped to SDFH"
if {[llength $skipped]} {
    error "no scan twin for [llength $skipped] flops, such as [lindex $skipped 0]"
}
foreach inst [$block getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

global_connect

# Checkpoint
write_db $build/3_scan_swap.odb
write_def $build/3_scan_swap.def
report_design_area
