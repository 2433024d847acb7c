# Sokcho-DM 4K derivative, functional mode (times in ps, loads in fF)
# Release 1.0's constraints with the derates on the derivative's SRAM macro; the clocks,
# port budgets, uncertainty, drivers and loads are unchanged.

source /opt/signoff/sdc.tcl

# pclk
create_clock -name pclk -period 889 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports pclk]

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Pixel input, west edge
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $pixel_inputs
set_load 5 [get_ports s_axis_tready]

# Pixel output, east edge
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports m_axis_tready]
set_load 10 $pixel_outputs

# Register port and interrupt, south edge
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] stat_irq}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $register_inputs
set_load 10 $register_outputs

# Resets and scan, south edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports prst_n]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports cfg_rst_n]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in[*]}]
set_load 10 [get_ports {scan_out[*]}]

# Port budgets on pclk, from the mean clock arrival at the registers
set pclk_arrival [at_mean_arrival pclk]
set_input_delay {*}$pclk_arrival -max 356 $pixel_inputs
set_input_delay {*}$pclk_arrival -min 0 $pixel_inputs
set_output_delay {*}$pclk_arrival -max 356 [get_ports s_axis_tready]
set_output_delay {*}$pclk_arrival -min 0 [get_ports s_axis_tready]
set_output_delay {*}$pclk_arrival -max 445 $pixel_outputs
set_output_delay {*}$pclk_arrival -min 0 $pixel_outputs
set_input_delay {*}$pclk_arrival -max 445 [get_ports m_axis_tready]
set_input_delay {*}$pclk_arrival -min 0 [get_ports m_axis_tready]

# Port budgets on cfg_clk
set cfg_arrival [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_arrival -max 2250 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 2250 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# Scan ports
# The SoC holds scan_en low in functional mode, but it stays free here, so that the shift paths are timed and repaired too.
set pclk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set pclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$pclk_arrival 0 $pclk_scan_inputs
set_input_delay {*}$cfg_arrival 0 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_arrival 0 -add_delay [get_ports scan_en]
set_output_delay {*}$pclk_arrival 0 $pclk_scan_outputs
set_output_delay {*}$cfg_arrival 0 [get_ports {scan_out[16]}]
# Scan inputs have no functional budget, so one pclk period bounds them, as it bounds the resets.
# At-speed test launches off capture, so scan_en would have a whole shift period to settle,
# but the specification bounds every asynchronous input by one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}] 889
# scan_out shows the last flop of each chain, which nothing reads in functional mode; shift mode times it.
set_false_path -to [get_ports {scan_out[*]}]

# Asynchronous resets
# The resets start at their clocks' edges, so that the bound below has a path to act on.
set_input_delay {*}$pclk_arrival 0 [get_ports prst_n]
set_input_delay {*}$cfg_arrival 0 [get_ports cfg_rst_n]
# Both resets only reach two-flop synchronizers, so one pclk period bounds them in place of a budget.
set_max_delay -ignore_clock_latency -from [get_ports {prst_n cfg_rst_n}] 889
# The synchronizers resolve a reset edge at any time, so it has no hold check.
set_false_path -hold -from [get_ports {prst_n cfg_rst_n}]

# Crossings between pclk and cfg_clk
# Request toggle and held address and data into pclk: bounded to one pclk period, since the handshake waits two synchronizer stages.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pclk] 889
# Acknowledge toggle, read data and interrupt into cfg_clk: bounded to one pclk period for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks cfg_clk] 889
# The clocks are asynchronous and the receiving side is a synchronizer or held data, so a hold check into pclk means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pclk]
# The same holds into cfg_clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks cfg_clk]
