# Sokcho-DM 4K derivative with half-depth line memories: the specification's sign-off limits.
# One level, flat, top sokcho_dm_4k. Clocks pclk and cfg_clk. Modes func and shift.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells; the derivative expects about 44,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signal on M1 to M7
top_supply_layer = "M7"        # M8 and M9 belong to the SoC grid

[power]
macro_mw.fakeram7_128x64 = 2.0 # each SRAM counted at 2 mW; six of them

[timing]
max_delay_ns = 0.889           # longest bound on a crossing or an asynchronous input: one pclk period

# Clocks. The first entry that matches binds.
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 0.889              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to pclk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.027]

# Ports, counted from the mean clock arrival at the registers. The first entry that matches binds.
[[timing.port]]
name = "s_axis_*"              # pixel input, west edge; the compositor abuts
modes = ["func", "shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_axis_*"              # pixel output, east edge; the panel block sits across a channel
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"                 # register port and cfg_clk, south edge
modes = ["func", "shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "stat_irq"              # statistics interrupt, south edge, on cfg_clk
modes = ["func", "shift"]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"                # scan ports, south edge, on the 10 ns shift clocks
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"                # scan ports in functional mode: drive and load only
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"                     # pclk and resets: drive only
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Goals.
[[goal]]
figure = "pixels_per_lane_cycle"    # full rate: 'FIGURE pixels_per_cycle N' and 'FIGURE lanes N' of the workload run
value = "bench_pixels_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "bench_lanes"              # 'FIGURE lanes N': the 4K derivative carries one lane
min = 1
max = 1

[[goal]]
figure = "bench_latency_cycles"     # 'FIGURE latency_cycles N': input port register to output port register
max = 28

[[goal]]
figure = "throughput_gpixel_s"      # one pixel a cycle at 0.889 ns: 1.125 Gpixel/s
value = "bench_pixels_per_cycle / period_ns"
min = 1.124

[[goal]]
figure = "power_mw"                 # release 1.1's standard cells, six SRAMs at 2 mW, gated SRAM views, about 10% for a new tree
max = 27.0
