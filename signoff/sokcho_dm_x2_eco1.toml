# Sokcho-DM release 2.1: release 2.0 with the commit-done interrupt, laid out from its source.
include = ["signoff/sokcho_dm_x2.limits.toml", "signoff/sokcho_dm_x2.power_sources.toml"]
design = "build/x2_commit_done/design.json"

[files]
synth = "build/x2_commit_done/1_synth/sokcho_dm_x2.v"
def = "build/x2_commit_done/final/sokcho_dm_x2.def"
gds = "build/x2_commit_done/final/sokcho_dm_x2.gds"

# Release 2.1 takes release 2.0's place in the SoC: its ports, pins, pin order and
# outline stay as release 2.0's routed layout has them.
[frozen]
start = "build/x2/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is a drop-in for release 2.0: same abstract, same pin order"

# Latency as in release 2.0
[[goal]]
figure = "bench_latency_cycles"
min = 15
max = 15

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
