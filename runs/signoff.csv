name,figure,value
sbe_engine,bench_cycles_per_step,256
sbe_engine,bench_read_to_field_cycles,5
sbe_engine,cell_area_um2,2364.06
sbe_engine,core_area_um2,91159
sbe_engine,die_area_um2,165098
sbe_engine,excepted_endpoints,492
sbe_engine,exceptions,15
sbe_engine,hold_slack_ns,0.008422
sbe_engine,max_delays_ns,1.409
sbe_engine,period_ns,0.909
sbe_engine,power_mw,382.502
sbe_engine,setup_slack_ns,0.002443
sbe_engine,synth_cells,8614
sbe_engine,timed_endpoints,16678
sbe_engine,wire_length_um,400214
sbe_tile,bench_cycles_per_step,256
sbe_tile,bench_read_to_field_cycles,5
sbe_tile,cell_area_um2,1728.58
sbe_tile,core_area_um2,9295.62
sbe_tile,die_area_um2,16348.3
sbe_tile,excepted_endpoints,0
sbe_tile,exceptions,2
sbe_tile,hold_slack_ns,0.009947
sbe_tile,period_ns,0.909
sbe_tile,power_mw,47.5784
sbe_tile,setup_slack_ns,0.005589
sbe_tile,synth_cells,9621
sbe_tile,timed_endpoints,10002
sbe_tile,wire_length_um,100608
