# Timing libraries at SS: LVT base, SLVT for timing repair, SRAM views

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Flops without a scan twin, latches, the platform's congested cells and SLVT.
# The place stage frees SLVT for repair_timing alone.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
