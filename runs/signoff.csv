name,figure,value
slice,bench_cycles,35483
slice,bench_pixels_per_cycle,3.973
slice,cell_area_um2,2789.61
slice,core_area_um2,10479.8
slice,die_area_um2,10953.4
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.008618
slice,period_ns,1.111
slice,power_mw,21.4333
slice,setup_slack_ns,0.075336
slice,synth_cells,12053
slice,timed_endpoints,22586
slice,wire_length_um,94122.4
