# sbe_engine, scan shift mode (ps, fF)

# Clocks from the tester, in phase
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name fabric_clk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Scan chains
# The tester's share is 40% of the shift period on each side. Chain 4 starts
# with the fabric_clk flops, so its input counts from that clock.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5]}]
set_input_delay {*}$core -max 4000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports keep their functional budgets
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 650 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 650 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_output_delay {*}$core -max 400 [get_ports irq_done]
set_output_delay {*}$core -min 0 [get_ports irq_done]
set_input_delay {*}$fabric -max 1100 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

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
# Chain 4 takes the fabric_clk flops first, so no scan path runs from core_clk
# to fabric_clk (the floorplan check fails a chain that does). The paths that
# do end at the crossings' data inputs, which a scan flop does not capture
# while shifting, so only their setup is kept.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
