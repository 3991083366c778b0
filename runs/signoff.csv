name,figure,value
wgrad_engine,bench_channels,5
wgrad_engine,bench_macs_per_cycle,320
wgrad_engine,bench_sustained_from_ns,154.35
wgrad_engine,bench_sustained_to_ns,1347.75
wgrad_engine,cell_area_um2,8369.75
wgrad_engine,core_area_um2,69065.8
wgrad_engine,die_area_um2,124156
wgrad_engine,excepted_endpoints,516
wgrad_engine,exceptions,12
wgrad_engine,hold_slack_ns,0.011921
wgrad_engine,mac_rate,1
wgrad_engine,max_delays_ns,7.7
wgrad_engine,own_cells_power_mw,47.3059
wgrad_engine,period_ns,0.9
wgrad_engine,power_mw,306.6
wgrad_engine,setup_slack_ns,0.020462
wgrad_engine,synth_cells,44819
wgrad_engine,timed_endpoints,54021
wgrad_engine,wire_length_um,1.16448e+06
wgrad_engine-eco1,bench_channels,5
wgrad_engine-eco1,bench_macs_per_cycle,320
wgrad_engine-eco1,bench_sustained_from_ns,154.35
wgrad_engine-eco1,bench_sustained_to_ns,1347.75
wgrad_engine-eco1,cell_area_um2,10507.9
wgrad_engine-eco1,core_area_um2,72290.7
wgrad_engine-eco1,die_area_um2,127395
wgrad_engine-eco1,excepted_endpoints,3255
wgrad_engine-eco1,exceptions,11
wgrad_engine-eco1,hold_slack_ns,0.02188
wgrad_engine-eco1,mac_rate,1
wgrad_engine-eco1,max_delays_ns,7.7
wgrad_engine-eco1,period_ns,0.9
wgrad_engine-eco1,power_mw,317.263
wgrad_engine-eco1,setup_slack_ns,0.032657
wgrad_engine-eco1,synth_cells,44952
wgrad_engine-eco1,timed_endpoints,53970
wgrad_engine-eco1,wire_length_um,1.17673e+06
wgrad_tile,bench_channels,5
wgrad_tile,bench_macs_per_cycle,320
wgrad_tile,bench_sustained_from_ns,154.35
wgrad_tile,bench_sustained_to_ns,1347.75
wgrad_tile,cell_area_um2,4134.42
wgrad_tile,core_area_um2,6128.5
wgrad_tile,die_area_um2,6483.32
wgrad_tile,excepted_endpoints,0
wgrad_tile,exceptions,1
wgrad_tile,hold_slack_ns,0.014364
wgrad_tile,period_ns,0.9
wgrad_tile,power_mw,16.0542
wgrad_tile,setup_slack_ns,0.007366
wgrad_tile,synth_cells,28839
wgrad_tile,timed_endpoints,17482
wgrad_tile,wire_length_um,150594
