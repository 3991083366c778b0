name,figure,value
wgrad_engine,bench_channels,4
wgrad_engine,bench_macs_per_cycle,256
wgrad_engine,bench_sustained_from_ns,150.75
wgrad_engine,bench_sustained_to_ns,1345.05
wgrad_engine,cell_area_um2,8791.33
wgrad_engine,core_area_um2,60436.3
wgrad_engine,die_area_um2,103699
wgrad_engine,excepted_endpoints,2392
wgrad_engine,exceptions,11
wgrad_engine,hold_slack_ns,0.012097
wgrad_engine,mac_rate,1
wgrad_engine,max_delays_ns,7.7
wgrad_engine,period_ns,0.9
wgrad_engine,power_mw,283.263
wgrad_engine,setup_slack_ns,0.010609
wgrad_engine,synth_cells,36094
wgrad_engine,timed_endpoints,45805
wgrad_engine,wire_length_um,925103
wgrad_tile,bench_channels,4
wgrad_tile,bench_macs_per_cycle,256
wgrad_tile,bench_sustained_from_ns,150.75
wgrad_tile,bench_sustained_to_ns,1345.05
wgrad_tile,cell_area_um2,3326.53
wgrad_tile,core_area_um2,4791.8
wgrad_tile,die_area_um2,5106.03
wgrad_tile,excepted_endpoints,0
wgrad_tile,exceptions,1
wgrad_tile,hold_slack_ns,0.005473
wgrad_tile,period_ns,0.9
wgrad_tile,power_mw,13.1672
wgrad_tile,setup_slack_ns,0.031002
wgrad_tile,synth_cells,23041
wgrad_tile,timed_endpoints,14210
wgrad_tile,wire_length_um,117196
