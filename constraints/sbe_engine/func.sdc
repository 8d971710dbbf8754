# sbe_engine, functional mode (ps, fF)

# Clocks; core_clk at the period of constraints/core_period.tcl
source constraints/core_period.tcl
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Stream ports on core_clk
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 650 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 650 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Interrupt on core_clk
set_output_delay {*}$core -max 400 [get_ports irq_done]
set_output_delay {*}$core -min 0 [get_ports irq_done]

# AHB port on fabric_clk
set_input_delay {*}$fabric -max 1100 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Scan ports, idle in functional mode, on the stream budget. Chain 4 starts
# with the fabric_clk flops, so its input counts from that clock.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5]}]
set_input_delay {*}$core -max 650 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_input_delay {*}$fabric -max 650 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n clears only its synchronizer, which the bound keeps beside the pin
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n] -to [all_registers -async_pins]
# A release that misses removal only costs the synchronizer one more cycle
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
# hresetn clears its synchronizer and the AHB port's two data phase flags,
# which the bound keeps beside the pin
set_max_delay -ignore_clock_latency 500 -from [get_ports hresetn] -to [all_registers -async_pins]
# A release that misses removal only costs the synchronizer one more cycle, and
# leaves to chance whether the port takes a transfer at that very edge. A fall
# at an edge that takes an address phase likewise leaves to chance whether its
# flag is set, and so whether the port cuts the transfer or refuses it
set_false_path -hold -from [get_ports hresetn] -to [all_registers -async_pins]

# Crossings between core_clk and fabric_clk
# Each crossing is a two-flop synchronizer or a word held still until a synchronized
# request or done level takes it, so one core period bounds the skew between its bits.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between the unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound from the fabric side, for requests, configuration and the reset level
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between the unrelated clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
