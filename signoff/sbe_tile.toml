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

# The 1.1 GHz grade: a run at another core period fails its goals
[[goal]]
figure = "period_ns"
max = 0.909

# Port budgets of the tile, chosen in constraints/sbe_tile/func.sdc. The tile
# keeps 270 ps inside at any period, so in the functional mode a budget follows
# the period of constraints/core_period.tcl: the period less 300 ps (66% of
# 909 ps and more), and 150 ps less for rst_n (50% and more).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "load_*", "sched_*", "scan_in*"]
modes = ["func"]
input_pct = [0.0, 66.0]

[[timing.port]]
name = ["ring_out_*", "result_*", "perf_latency*", "scan_out*"]
modes = ["func"]
output_pct = [0.0, 66.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 50.0]

# In the shift mode the clock runs at 10 ns and the functional ports keep their
# functional budgets, at least 609 ps (459 ps for rst_n) at 909 ps
[[timing.port]]
name = ["ring_in_*", "load_*", "sched_*"]
modes = ["shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_out_*", "result_*", "perf_latency*"]
modes = ["shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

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
reason = "scan flops replace the plain ones after the floorplan, are stitched by location after global placement and are ordered again by clock tree leaf after the clock tree; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
