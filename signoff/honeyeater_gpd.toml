# Sign-off configuration of the flat block
include = ["signoff/honeyeater_gpd.limits.toml", "signoff/honeyeater_gpd.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/honeyeater_gpd.v"
def = "build/flow/final/honeyeater_gpd.def"
gds = "build/flow/final/honeyeater_gpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/honeyeater_gpd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/honeyeater_gpd.shift.sdc"]

# The kit's macros, simulated by the project's models, which log each access for the latency checks
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/gpd_memory_log_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/gpd_memory_log_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"
