# Sokcho-DM sign-off configuration: what follows the implementation.
include = "signoff/sokcho_dm.limits.toml"
design = "design.json"

[files]
synth = "build/1_synth/sokcho_dm.v"
def = "build/final/sokcho_dm.def"
gds = "build/final/sokcho_dm.gds"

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
