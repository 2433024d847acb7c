# Synthesis of the top with gatesyn
# Words: output folder, top, its parameters (one word of NAME=VALUE items, empty for
# none), thread count, SDC, then the RTL files.

lassign $argv out_dir top parameters threads sdc_file
set rtl_files [lrange $argv 5 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $threads

# LVT base at SS, macros last
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Every flop must map to DFFHQNx1..x3, whose scan twin is SDFHx1..x3.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

set parameter_options {}
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$rtl_files

# Registers follow the RTL so that sign-off's register-by-register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# The stages guide the equivalence check.
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/$top.v
