name,figure,value
dsp_segment,bench_cycles,2980
dsp_segment,bench_fma_per_cycle,16
dsp_segment,bench_slices,16
dsp_segment,bench_window_end_ns,3180.2
dsp_segment,bench_window_start_ns,1180.4
dsp_segment,cell_area_um2,4215.05
dsp_segment,core_area_um2,76789.9
dsp_segment,die_area_um2,76849.1
dsp_segment,excepted_endpoints,18180
dsp_segment,exceptions,21
dsp_segment,fma_per_slice_cycle,1
dsp_segment,hold_slack_ns,0.008016
dsp_segment,max_delays_ns,16.666
dsp_segment,period_ns,1.111
dsp_segment,power_mw,144.575
dsp_segment,setup_slack_ns,0.009447
dsp_segment,synth_cells,18809
dsp_segment,timed_endpoints,37206
dsp_segment,wire_length_um,246834
dsp_segment-eco,bench_cycles,2996
dsp_segment-eco,bench_fma_per_cycle,16
dsp_segment-eco,bench_slices,16
dsp_segment-eco,bench_window_end_ns,3198
dsp_segment-eco,bench_window_start_ns,1198.2
dsp_segment-eco,cell_area_um2,4225.66
dsp_segment-eco,core_area_um2,76789.9
dsp_segment-eco,die_area_um2,76849.1
dsp_segment-eco,excepted_endpoints,418
dsp_segment-eco,exceptions,20
dsp_segment-eco,fma_per_slice_cycle,1
dsp_segment-eco,hold_slack_ns,0.007412
dsp_segment-eco,max_delays_ns,6.666
dsp_segment-eco,period_ns,1.111
dsp_segment-eco,power_mw,144.892
dsp_segment-eco,setup_slack_ns,0.011394
dsp_segment-eco,synth_cells,18789
dsp_segment-eco,timed_endpoints,31282
dsp_segment-eco,wire_length_um,249518
dsp_segment-subtract,bench_cycles,2996
dsp_segment-subtract,bench_fma_per_cycle,16
dsp_segment-subtract,bench_slices,16
dsp_segment-subtract,bench_window_end_ns,3198
dsp_segment-subtract,bench_window_start_ns,1198.2
dsp_segment-subtract,cell_area_um2,4225.66
dsp_segment-subtract,core_area_um2,76789.9
dsp_segment-subtract,die_area_um2,76849.1
dsp_segment-subtract,excepted_endpoints,418
dsp_segment-subtract,exceptions,20
dsp_segment-subtract,fma_per_slice_cycle,1
dsp_segment-subtract,hold_slack_ns,0.008159
dsp_segment-subtract,max_delays_ns,6.666
dsp_segment-subtract,period_ns,1.111
dsp_segment-subtract,power_mw,144.907
dsp_segment-subtract,setup_slack_ns,0.011664
dsp_segment-subtract,synth_cells,18820
dsp_segment-subtract,timed_endpoints,31282
dsp_segment-subtract,wire_length_um,249533
dsp_tile,bench_cycles,2980
dsp_tile,bench_fma_per_cycle,16
dsp_tile,bench_slices,16
dsp_tile,bench_window_end_ns,3180.2
dsp_tile,bench_window_start_ns,1180.4
dsp_tile,cell_area_um2,3753.05
dsp_tile,core_area_um2,7102.78
dsp_tile,die_area_um2,7500
dsp_tile,excepted_endpoints,0
dsp_tile,exceptions,3
dsp_tile,hold_slack_ns,0.007565
dsp_tile,period_ns,1.111
dsp_tile,power_mw,10.4571
dsp_tile,setup_slack_ns,0.017379
dsp_tile,synth_cells,25159
dsp_tile,timed_endpoints,16157
dsp_tile,wire_length_um,130065
dsp_tile-eco,bench_cycles,2996
dsp_tile-eco,bench_fma_per_cycle,16
dsp_tile-eco,bench_slices,16
dsp_tile-eco,bench_window_end_ns,3198
dsp_tile-eco,bench_window_start_ns,1198.2
dsp_tile-eco,cell_area_um2,3813.38
dsp_tile-eco,core_area_um2,7102.78
dsp_tile-eco,die_area_um2,7500
dsp_tile-eco,excepted_endpoints,0
dsp_tile-eco,exceptions,4
dsp_tile-eco,hold_slack_ns,0.006422
dsp_tile-eco,period_ns,1.111
dsp_tile-eco,power_mw,10.4985
dsp_tile-eco,setup_slack_ns,0.018344
dsp_tile-eco,synth_cells,25788
dsp_tile-eco,timed_endpoints,12910
dsp_tile-eco,wire_length_um,131635
dsp_tile-subtract,bench_cycles,2996
dsp_tile-subtract,bench_fma_per_cycle,16
dsp_tile-subtract,bench_slices,16
dsp_tile-subtract,bench_window_end_ns,3198
dsp_tile-subtract,bench_window_start_ns,1198.2
dsp_tile-subtract,cell_area_um2,3813.38
dsp_tile-subtract,core_area_um2,7102.78
dsp_tile-subtract,die_area_um2,7500
dsp_tile-subtract,excepted_endpoints,0
dsp_tile-subtract,exceptions,4
dsp_tile-subtract,hold_slack_ns,0.006427
dsp_tile-subtract,period_ns,1.111
dsp_tile-subtract,power_mw,10.5001
dsp_tile-subtract,setup_slack_ns,0.01834
dsp_tile-subtract,synth_cells,25159
dsp_tile-subtract,timed_endpoints,12910
dsp_tile-subtract,wire_length_um,131707
