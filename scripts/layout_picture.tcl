# Layout picture with the pipeline stages highlighted (PICTURE_DEF, PICTURE_PNG), or with
# the cells that PICTURE_MARK's patterns name, within PICTURE_AREA (x0 y0 x1 y1 in um)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Stage registers, two stages to a highlight colour, or the marked cells
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::env(PICTURE_MARK)]} {
        foreach pattern $::env(PICTURE_MARK) {
            if {[string match $pattern $name]} {
                gui::highlight_inst $name 0
                incr marked
                break
            }
        }
    } elseif {[regexp {_s(\d\d)_} $name -> stage]} {
        gui::highlight_inst $name [expr {([scan $stage %d] / 2) % 8}]
    }
}
if {[info exists ::env(PICTURE_MARK)]} {
    puts "picture: $marked cells marked"
    if {$marked == 0} {
        error "no cell matches $::env(PICTURE_MARK)"
    }
}

# Cells and highlights only, with no wires or straps over them
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    gui::set_display_controls "Layers/$layer" visible false
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
}
save_image -area $area -width 600 $::env(PICTURE_PNG)
exit
