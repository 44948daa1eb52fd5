name,figure,value
csitx,bench_cycles,35483
csitx,bench_pixels_per_cycle,3.973
csitx,cell_area_um2,2726.37
csitx,core_area_um2,52763.8
csitx,die_area_um2,54938.3
csitx,die_aspect,2.05594
csitx,excepted_endpoints,656
csitx,exceptions,20
csitx,hold_slack_ns,0.003808
csitx,max_delays_ns,1.111
csitx,period_ns,1.111
csitx,power_mw,89.5624
csitx,setup_slack_ns,0.207668
csitx,synth_cells,10873
csitx,timed_endpoints,17645
csitx,wire_length_um,120968
csitx_1_1,bench_cycles,35483
csitx_1_1,bench_pixels_per_cycle,3.973
csitx_1_1,cell_area_um2,2750.12
csitx_1_1,core_area_um2,52763.8
csitx_1_1,die_area_um2,54938.3
csitx_1_1,die_aspect,2.05594
csitx_1_1,excepted_endpoints,680
csitx_1_1,exceptions,20
csitx_1_1,hold_slack_ns,0.003829
csitx_1_1,max_delays_ns,1.111
csitx_1_1,period_ns,1.111
csitx_1_1,power_mw,89.5931
csitx_1_1,setup_slack_ns,0.179744
csitx_1_1,synth_cells,10938
csitx_1_1,timed_endpoints,17715
csitx_1_1,wire_length_um,124745
csitx_1_2,bench_cycles,35483
csitx_1_2,bench_pixels_per_cycle,3.973
csitx_1_2,cell_area_um2,2814.7
csitx_1_2,core_area_um2,52763.8
csitx_1_2,die_area_um2,54938.3
csitx_1_2,die_aspect,2.05594
csitx_1_2,excepted_endpoints,676
csitx_1_2,exceptions,20
csitx_1_2,hold_slack_ns,0.003814
csitx_1_2,max_delays_ns,1.111
csitx_1_2,period_ns,1.111
csitx_1_2,power_mw,89.654
csitx_1_2,setup_slack_ns,0.150493
csitx_1_2,synth_cells,10862
csitx_1_2,timed_endpoints,17734
csitx_1_2,wire_length_um,127754
csitx_1_3,bench_cycles,35483
csitx_1_3,bench_pixels_per_cycle,3.973
csitx_1_3,cell_area_um2,2814.7
csitx_1_3,core_area_um2,52763.8
csitx_1_3,die_area_um2,54938.3
csitx_1_3,die_aspect,2.05594
csitx_1_3,excepted_endpoints,676
csitx_1_3,exceptions,20
csitx_1_3,hold_slack_ns,0.003814
csitx_1_3,max_delays_ns,1.111
csitx_1_3,period_ns,1.111
csitx_1_3,power_mw,55.4455
csitx_1_3,setup_slack_ns,0.150493
csitx_1_3,synth_cells,10884
csitx_1_3,timed_endpoints,17734
csitx_1_3,wire_length_um,127754
csitx_2_1,bench_cycles,35483
csitx_2_1,bench_pixels_per_cycle,3.973
csitx_2_1,cell_area_um2,2840.46
csitx_2_1,core_area_um2,44062.4
csitx_2_1,die_area_um2,46058.2
csitx_2_1,die_aspect,2.09593
csitx_2_1,excepted_endpoints,670
csitx_2_1,exceptions,20
csitx_2_1,hold_slack_ns,0.009793
csitx_2_1,max_delays_ns,1.111
csitx_2_1,period_ns,1.111
csitx_2_1,power_mw,44.737
csitx_2_1,setup_slack_ns,0.210952
csitx_2_1,synth_cells,10843
csitx_2_1,timed_endpoints,17733
csitx_2_1,wire_length_um,121926
csitx_2_2,bench_cycles,35483
csitx_2_2,bench_pixels_per_cycle,3.973
csitx_2_2,cell_area_um2,2840.46
csitx_2_2,core_area_um2,44062.4
csitx_2_2,die_area_um2,46058.2
csitx_2_2,die_aspect,2.09593
csitx_2_2,excepted_endpoints,670
csitx_2_2,exceptions,20
csitx_2_2,hold_slack_ns,0.009793
csitx_2_2,max_delays_ns,1.111
csitx_2_2,period_ns,1.111
csitx_2_2,power_mw,44.737
csitx_2_2,setup_slack_ns,0.210952
csitx_2_2,synth_cells,10843
csitx_2_2,timed_endpoints,17733
csitx_2_2,wire_length_um,121926
csitx_2_3,bench_cycles,35483
csitx_2_3,bench_pixels_per_cycle,3.973
csitx_2_3,cell_area_um2,2848.74
csitx_2_3,core_area_um2,44062.4
csitx_2_3,die_area_um2,46058.2
csitx_2_3,die_aspect,2.09593
csitx_2_3,excepted_endpoints,670
csitx_2_3,exceptions,20
csitx_2_3,hold_slack_ns,0.010029
csitx_2_3,max_delays_ns,1.111
csitx_2_3,period_ns,1.111
csitx_2_3,power_mw,44.7385
csitx_2_3,setup_slack_ns,0.192195
csitx_2_3,synth_cells,11086
csitx_2_3,timed_endpoints,17733
csitx_2_3,wire_length_um,122847
csitx_compact,bench_cycles,35483
csitx_compact,bench_pixels_per_cycle,3.973
csitx_compact,cell_area_um2,2840.46
csitx_compact,core_area_um2,44062.4
csitx_compact,die_area_um2,46058.2
csitx_compact,die_aspect,2.09593
csitx_compact,excepted_endpoints,670
csitx_compact,exceptions,20
csitx_compact,hold_slack_ns,0.009793
csitx_compact,max_delays_ns,1.111
csitx_compact,period_ns,1.111
csitx_compact,power_mw,55.3001
csitx_compact,setup_slack_ns,0.210952
csitx_compact,synth_cells,10843
csitx_compact,timed_endpoints,17733
csitx_compact,wire_length_um,121926
slice,bench_cycles,35483
slice,bench_pixels_per_cycle,3.973
slice,cell_area_um2,2771.15
slice,core_area_um2,10479.8
slice,die_area_um2,10953.4
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.008372
slice,period_ns,1.111
slice,power_mw,21.4071
slice,setup_slack_ns,0.047496
slice,synth_cells,12053
slice,timed_endpoints,22586
slice,wire_length_um,87677.5
slice_1_3,bench_cycles,35483
slice_1_3,bench_pixels_per_cycle,3.973
slice_1_3,cell_area_um2,2819.52
slice_1_3,core_area_um2,10479.8
slice_1_3,die_area_um2,10953.4
slice_1_3,excepted_endpoints,0
slice_1_3,exceptions,2
slice_1_3,hold_slack_ns,0.011181
slice_1_3,period_ns,1.111
slice_1_3,power_mw,12.855
slice_1_3,setup_slack_ns,0.046297
slice_1_3,synth_cells,12040
slice_1_3,timed_endpoints,22594
slice_1_3,wire_length_um,88451.7
slice_2_1,bench_cycles,35483
slice_2_1,bench_pixels_per_cycle,3.973
slice_2_1,cell_area_um2,2962.13
slice_2_1,core_area_um2,6081.57
slice_2_1,die_area_um2,8985.36
slice_2_1,excepted_endpoints,0
slice_2_1,exceptions,2
slice_2_1,hold_slack_ns,0.009141
slice_2_1,period_ns,1.111
slice_2_1,power_mw,10.1807
slice_2_1,setup_slack_ns,0.075795
slice_2_1,synth_cells,11741
slice_2_1,timed_endpoints,23138
slice_2_1,wire_length_um,105426
slice_2_2,bench_cycles,35483
slice_2_2,bench_pixels_per_cycle,3.973
slice_2_2,cell_area_um2,2962.13
slice_2_2,core_area_um2,6081.57
slice_2_2,die_area_um2,8985.36
slice_2_2,excepted_endpoints,0
slice_2_2,exceptions,2
slice_2_2,hold_slack_ns,0.009141
slice_2_2,period_ns,1.111
slice_2_2,power_mw,10.1807
slice_2_2,setup_slack_ns,0.075795
slice_2_2,synth_cells,11741
slice_2_2,timed_endpoints,23138
slice_2_2,wire_length_um,105426
slice_2_3,bench_cycles,35483
slice_2_3,bench_pixels_per_cycle,3.973
slice_2_3,cell_area_um2,2962.13
slice_2_3,core_area_um2,6081.57
slice_2_3,die_area_um2,8985.36
slice_2_3,excepted_endpoints,0
slice_2_3,exceptions,2
slice_2_3,hold_slack_ns,0.009141
slice_2_3,period_ns,1.111
slice_2_3,power_mw,10.1807
slice_2_3,setup_slack_ns,0.075795
slice_2_3,synth_cells,11741
slice_2_3,timed_endpoints,23138
slice_2_3,wire_length_um,105426
slice_compact,bench_cycles,35483
slice_compact,bench_pixels_per_cycle,3.973
slice_compact,cell_area_um2,2830.56
slice_compact,core_area_um2,6081.57
slice_compact,die_area_um2,8985.36
slice_compact,excepted_endpoints,0
slice_compact,exceptions,2
slice_compact,hold_slack_ns,0.011464
slice_compact,period_ns,1.111
slice_compact,power_mw,12.8232
slice_compact,setup_slack_ns,0.070315
slice_compact,synth_cells,12040
slice_compact,timed_endpoints,22594
slice_compact,wire_length_um,93255.1
