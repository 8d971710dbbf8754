# sbe_tile, functional mode (ps, fF)

# core_clk, at the period of constraints/core_period.tcl
source constraints/core_period.tcl
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so the macros carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# The ring and scan outputs of tiles 3 and 7 fold across the block, about 180 um
# of top wire before the first repeater, so their drivers are sized for it.
set_load 30 [get_ports {ring_out_valid ring_out_data* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port is a register in the tile and a register at the top. The tile keeps
# 270 ps on each side at any period, since its port paths do not shrink with the
# clock: at 909 ps a ring hop leaves the top 339 ps for its fold link and a
# broadcast from the top's strip 609 ps (the specification's budget table).
set inside 270
set outside [expr {$core_period - 30 - $inside}]

# Ring
set_input_delay {*}$core -max $outside [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$core -max $outside [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Load bus and schedule, broadcast from the top
set_input_delay {*}$core -max $outside [get_ports {load_* sched_*}]
set_input_delay {*}$core -min 0 [get_ports {load_* sched_*}]

# Results
set_output_delay {*}$core -max $outside [get_ports {result_* perf_latency*}]
set_output_delay {*}$core -min 0 [get_ports {result_* perf_latency*}]

# Synchronous reset from the top's synchronizer
# It reaches every register of the tile, so its tree gets 150 ps more than the other inputs.
set_input_delay {*}$core -max [expr {$outside - 150}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan chains, from and to the neighbouring tiles
# Tile 0 takes the block's scan inputs and tile 7 drives its scan outputs over
# about 230 um of the top's wire, under the stream ports' budget in this mode,
# so the tile keeps only 150 ps inside on its scan ports.
set scan_outside [expr {$core_period - 30 - 150}]
set_input_delay {*}$core -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
