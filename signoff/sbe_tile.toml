include = "signoff/sbe_tile.limits.toml"
design = "designs/sbe_tile.json"

[files]
synth = "build/sbe_tile/synth/sbe_tile.v"
def = "build/sbe_tile/5_finish.def"
gds = "build/sbe_tile/5_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbe_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbe_tile/shift.sdc"]

# Port budgets of the tile, chosen in constraints/sbe_tile/func.sdc
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["ring_in_*", "load_*", "sched_*", "scan_in*"]
input_ns = [0.0, 0.7]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
