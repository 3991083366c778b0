name,figure,value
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
