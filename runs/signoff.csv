name,figure,value
skoll_warp,bench_pixels_per_cycle,1.9011
skoll_warp,bench_pixels_per_cycle_latency200,1.9134
skoll_warp,cell_area_um2,6670
skoll_warp,core_area_um2,84666
skoll_warp,die_area_um2,375879
skoll_warp,excepted_endpoints,464
skoll_warp,exceptions,13
skoll_warp,hold_slack_ns,0.013983
skoll_warp,max_delays_ns,0.909
skoll_warp,period_ns,0.909
skoll_warp,power_mw,441.628
skoll_warp,setup_slack_ns,0.017959
skoll_warp,synth_cells,18639
skoll_warp,timed_endpoints,39289
skoll_warp,wire_length_um,1.52062e+06
warp_slice,bench_pixels_per_cycle,1.9011
warp_slice,bench_pixels_per_cycle_latency200,1.9134
warp_slice,cell_area_um2,9483.81
warp_slice,core_area_um2,35199.6
warp_slice,die_area_um2,35199.6
warp_slice,excepted_endpoints,0
warp_slice,exceptions,2
warp_slice,hold_slack_ns,0.01364
warp_slice,period_ns,0.909
warp_slice,power_mw,50.8313
warp_slice,setup_slack_ns,0.022651
warp_slice,synth_cells,40503
warp_slice,timed_endpoints,60506
warp_slice,wire_length_um,453012
