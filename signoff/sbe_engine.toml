include = "signoff/sbe_engine.limits.toml"
design = "design.json"

# The tester drives both clocks in phase while shifting
related_clocks = [["core_clk", "fabric_clk"]]

# Folders of the tile's views and of the top's layout; -D points a run at copies
[vars]
tile_views = "build/sbe_tile"
top_layout = "build/sbe_engine"

[files]
synth = "build/sbe_engine/synth/sbe_engine.v"
def = "$top_layout/5_finish.def"
gds = "$top_layout/5_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbe_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbe_engine/shift.sdc"]

# The 1.1 GHz grade: a run at another core period fails its goals
[[goal]]
figure = "period_ns"
max = 0.909

# Budgets that the limits leave open: the scan ports, and every port in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "irq_done"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "sbe_tile"
lef = "$tile_views/sbe_tile.lef"
gds = "$tile_views/5_finish.gds"
lib = { slow = "$tile_views/sbe_tile_slow.lib", typical = "$tile_views/sbe_tile_typical.lib", fast = "$tile_views/sbe_tile_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, cleared into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.even_phase*", "u_regs.odd_phase*"]
modes = ["func"]
reason = "fabric reset pin into the AHB port's two data phase flags, an asynchronous clear so that no data phase outlives a reset, even with hclk stopped; a flag changes at a release only if an address phase is taken at that edge, which AHB-Lite rules out by releasing hresetn just after an edge, and the SDC keeps the pin within 500 ps of the flags; a fall at an edge that takes an address phase leaves to chance whether its flag is set, so the port cuts the transfer or refuses it, both outcomes that the interface gives"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset pin, cleared into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the tester holds both resets high while shifting; the synchronizers are off the chains"

# Crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_request*", "u_cdc.clear_request*", "u_fabric_reset.sync_rst_n*"]
gated_by = ["u_core_reset.sync_rst_n*"]
modes = ["func"]
reason = "START and CLEAR requests of the four-phase handshakes and the fabric-in-reset level, into the core's two-flop synchronizer, which the core's synchronized reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_rst_n*"]
modes = ["func"]
reason = "core-in-reset level into the fabric's two-flop synchronizer, which keeps sampling through the fabric reset so that the level is valid from the first fabric cycle after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_ack*", "u_cdc.clear_ack*", "u_sched.busy*", "u_result.done*", "u_loader.frame_short*", "u_loader.frame_long*", "u_loader.frame_type*"]
gated_by = ["u_fabric_reset.sync_rst_n*"]
modes = ["func"]
reason = "handshake acknowledges and the busy, done and frame error levels, into the fabric's two-flop synchronizers, which the fabric's synchronized reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_loader.frames_gray*"]
gated_by = ["u_fabric_reset.sync_rst_n*"]
stages = 3
modes = ["func"]
reason = "the Gray frame count, which changes one bit at a time in a run of frames (make frame-count), into a three-flop synchronizer that the fabric's synchronized reset clears; a core reset clears several bits at once, and FRAMES reads 0 from the cycle in which the two-flop core-in-reset level arrives until two cycles after it clears; the level reaches its synchronizer within about 1.5 ns of rst_n (500 ps to the core reset synchronizer, then the 909 ps crossing bound), well inside the fabric cycle that the count's third stage adds, so the mask is on before the first cleared bit shows and stays on until the last has (make frame-count, late-resolving synchronizer model)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.steps*", "u_regs.dt*", "u_regs.ramp*", "u_regs.cscale*", "u_regs.irq_enable*"]
modes = ["func"]
reason = "configuration, held in the fabric while a start is pending and taken by the core on the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_energy.best_sum*", "u_energy.best_step*", "u_result.run_cycles*", "u_result.latency*", "u_cdc.start_refused*"]
modes = ["func"]
reason = "results, which take no reset and change only while a run is in progress outside the core reset, so they hold from done until the next start, through a core reset, and are taken by the fabric when the synchronized done rises; the refusal flag takes no reset and changes only on a committed start, in the cycle that raises the acknowledge, so it holds through a core reset and is settled when the fabric reads it with the synchronized acknowledge (bench parts core_reset_results and core_reset_refusal)"

# Inputs that the register map leaves unread: byte address bits, the htrans
# bit that tells NONSEQ from SEQ, and the write data above the 16-bit fields
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "AHB bits that the register map does not decode: bits [1:0] of the address, htrans[0], and hwdata[31:16], since every register field is 16 bits or less"

[[allow]]
what = "latch"
names = ["scan_lockup_4"]
reason = "lockup latch of chain 4 between its last fabric_clk flop and its first core_clk flop, added with the scan chains; it holds the fabric bit for the low half of hclk so that the change of clock meets hold while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, are stitched by location after global placement and are ordered again by clock tree leaf after the clock tree; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
