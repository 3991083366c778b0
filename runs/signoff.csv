name,figure,value
wgrad_engine,bench_channels,4
wgrad_engine,bench_macs_per_cycle,256
wgrad_engine,cell_area_um2,8775.21
wgrad_engine,core_area_um2,60436.3
wgrad_engine,die_area_um2,103699
wgrad_engine,excepted_endpoints,2292
wgrad_engine,exceptions,11
wgrad_engine,hold_slack_ns,0.009063
wgrad_engine,mac_rate,1
wgrad_engine,max_delays_ns,7.7
wgrad_engine,period_ns,0.9
wgrad_engine,power_mw,257.764
wgrad_engine,setup_slack_ns,0.016482
wgrad_engine,synth_cells,35914
wgrad_engine,timed_endpoints,45705
wgrad_engine,wire_length_um,933149
wgrad_tile,bench_channels,4
wgrad_tile,bench_macs_per_cycle,256
wgrad_tile,cell_area_um2,3326.53
wgrad_tile,core_area_um2,4791.8
wgrad_tile,die_area_um2,5106.03
wgrad_tile,excepted_endpoints,0
wgrad_tile,exceptions,1
wgrad_tile,hold_slack_ns,0.005473
wgrad_tile,period_ns,0.9
wgrad_tile,power_mw,10.857
wgrad_tile,setup_slack_ns,0.031002
wgrad_tile,synth_cells,23041
wgrad_tile,timed_endpoints,14210
wgrad_tile,wire_length_um,117196
