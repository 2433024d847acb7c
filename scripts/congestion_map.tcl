# Routing congestion map of a placed or globally routed layout (PICTURE_DEF, PICTURE_PNG):
# the open router's own global route, with the flow's layers and capacity adjustments,
# shown as its congestion heat map over the cells

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
source $platform/openRoad/make_tracks.tcl

# Layers and adjustments as in flow/global_route.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
# The router writes its report only where some gcell ends over capacity.
set report [file rootname $::env(PICTURE_PNG)].rpt
file delete $report
global_route -allow_congestion -congestion_report_file $report
set over 0
if {[file exists $report]} {
    set handle [open $report]
    set over [llength [regexp -all -inline {violation type} [read $handle]]]
    close $handle
}
puts "congestion: $over gcells over capacity"

# Heat map over the cells, with no wires or straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::fit
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 900 $::env(PICTURE_PNG)
exit
