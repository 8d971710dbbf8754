# sbe_tile, scan shift mode (ps, fF)

# core_clk from the tester
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift on; it also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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
# Fold links across the block, as in the functional mode
set_load 30 [get_ports {ring_out_valid ring_out_data* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chains
# The tester's share is 40% of the shift period on each side.
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports keep their functional budgets, from the core period as in
# the functional mode
source constraints/core_period.tcl
set outside [expr {$core_period - 30 - 270}]
set_input_delay {*}$core -max $outside [get_ports {ring_in_valid ring_in_data* load_* sched_*}]
set_input_delay {*}$core -min 0 [get_ports {ring_in_valid ring_in_data* load_* sched_*}]
set_output_delay {*}$core -max $outside [get_ports {ring_out_valid ring_out_data* result_* perf_latency*}]
set_output_delay {*}$core -min 0 [get_ports {ring_out_valid ring_out_data* result_* perf_latency*}]
set_input_delay {*}$core -max [expr {$outside - 150}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
