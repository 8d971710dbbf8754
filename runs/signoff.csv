name,figure,value
sbe_engine,bench_cycles_per_step,256
sbe_engine,bench_read_to_field_cycles,5
sbe_engine,cell_area_um2,2716.33
sbe_engine,core_area_um2,91926.9
sbe_engine,die_area_um2,166482
sbe_engine,excepted_endpoints,484
sbe_engine,exceptions,15
sbe_engine,hold_slack_ns,0.006598
sbe_engine,max_delays_ns,1.5
sbe_engine,period_ns,1
sbe_engine,power_mw,360.636
sbe_engine,setup_slack_ns,0.008091
sbe_engine,synth_cells,8452
sbe_engine,timed_endpoints,16564
sbe_engine,wire_length_um,416827
sbe_tile,bench_cycles_per_step,256
sbe_tile,bench_read_to_field_cycles,5
sbe_tile,cell_area_um2,1819.67
sbe_tile,core_area_um2,9442.59
sbe_tile,die_area_um2,16497.6
sbe_tile,excepted_endpoints,0
sbe_tile,exceptions,2
sbe_tile,hold_slack_ns,0.008242
sbe_tile,period_ns,1
sbe_tile,power_mw,44.8559
sbe_tile,setup_slack_ns,0.058971
sbe_tile,synth_cells,9196
sbe_tile,timed_endpoints,10002
sbe_tile,wire_length_um,102578
