# Layout picture with the pipeline stages highlighted (PICTURE_DEF, PICTURE_PNG)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Stage registers, two stages to a highlight colour
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_s(\d\d)_} [$inst getName] -> stage]} {
        gui::highlight_inst [$inst getName] [expr {([scan $stage %d] / 2) % 8}]
    }
}

# Cells and highlights only, with no wires or straps over them
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    gui::set_display_controls "Layers/$layer" visible false
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 600 $::env(PICTURE_PNG)
exit
