# Timing libraries: LVT base, SLVT for timing repair, SRAM views
# Stages from the clock tree on set library_corners to {SS FF} before sourcing this file.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
if {![info exists library_corners]} {
    set library_corners SS
}
set corner_option {}
if {[llength $library_corners] > 1} {
    define_corners {*}[string tolower $library_corners]
}

foreach corner $library_corners {
    if {[llength $library_corners] > 1} {
        set corner_option [list -corner [string tolower $corner]]
    }
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The SRAMs have a typical view only, which serves both corners.
    foreach macro $::env(SRAM_MACROS) {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
}

# Flops without a scan twin, latches, the platform's congested cells and SLVT.
# The place stage frees SLVT for repair_timing alone.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
