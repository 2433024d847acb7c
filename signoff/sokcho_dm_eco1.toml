# Sokcho-DM release 1.1: the interrupt enable ECO on release 1.0's routed database.
include = ["signoff/sokcho_dm.limits.toml", "signoff/power_sources.toml"]
design = "build/eco_irq_enable/design.json"

[files]
synth = "build/eco_irq_enable/1_synth/sokcho_dm.v"
def = "build/eco_irq_enable/final/sokcho_dm.def"
gds = "build/eco_irq_enable/final/sokcho_dm.gds"

# Ports, pins, outline, placement and the clock tree stay as release 1.0 left them.
[frozen]
start = "build/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # IRQ_ENABLE and the interrupt request flop, new sinks on existing pixel clock leaves
    "u_registers.irq_enable_q[0]$_SDFFE_PP1P_",
    "u_registers.irq_enable_q[1]$_SDFFE_PP0P_",
    "u_registers.irq_enable_q[2]$_SDFFE_PP0P_",
    "u_registers.irq_enable_q[3]$_SDFFE_PP0P_",
    "u_registers.irq_enable_q[4]$_SDFFE_PP0P_",
    "u_registers.irq_enable_q[5]$_SDFFE_PP0P_",
    "u_registers.irq_enable_q[6]$_SDFFE_PP0P_",
    "u_registers.irq_enable_q[7]$_SDFFE_PP0P_",
    "u_registers.irq_q$_SDFF_PP0_",
]
reason = "the ECO adds nine flops (IRQ_ENABLE and the interrupt request) to existing pixel clock leaves, the register file's and a lane's; no start cell moves or goes"

# Latency as in release 1.0, and the size of the change, bounded from the
# synthesized difference before the layout was run (make eco-difference)
[[goal]]
figure = "bench_latency_cycles"
min = 15
max = 15

[[goal]]
figure = "cells_added"
max = 238

[[goal]]
figure = "cells_removed"
max = 177

[[goal]]
figure = "nets_rerouted"
max = 855

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en is low in functional use"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the register map has bits 15:12 or 31:28"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_pclk_reset.u_sync.stage1_q"]
reason = "pixel clock reset port, asynchronous, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.u_sync.stage1_q"]
reason = "register clock reset port, asynchronous, into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.request_toggle_q", "u_port.ack_toggle_q", "u_port.pclk_hold_q", "u_port.cfg_hold_q", "u_port.pclk_confirm_q", "u_port.cfg_confirm_q", "u_registers.irq_q"]
reason = "request and acknowledge toggles, reset hold and confirm flags of the register port, and the interrupt request flop for stat_irq"

[[crossing]]
scheme = "qualified"
from = ["u_port.request_addr_q", "u_port.request_write_q", "u_port.request_wdata_q"]
to = ["u_port.access_addr_q", "u_port.access_write_q", "u_port.access_wdata_q"]
reason = "address, direction and data held on cfg_clk from before the request toggle, taken on pclk when the synchronized toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_port.read_hold_q"]
to = ["u_port.cfg_rdata_q"]
reason = "read data held on pclk from before the acknowledge toggle, taken on cfg_clk when the synchronized toggle moves"
