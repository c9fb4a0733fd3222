name,figure,value
acq_capture,bench_grid_cycles,24631
acq_capture,bench_ramps_per_lane,2
acq_capture,cell_area_um2,2626.73
acq_capture,core_area_um2,7523.28
acq_capture,die_area_um2,7945.52
acq_capture,excepted_endpoints,0
acq_capture,exceptions,3
acq_capture,hold_slack_ns,0.009611
acq_capture,period_ns,1
acq_capture,power_mw,32.2459
acq_capture,setup_slack_ns,0.023782
acq_capture,synth_cells,19806
acq_capture,timed_endpoints,4988
acq_capture,wire_length_um,108808
acq_lane,bench_grid_cycles,24631
acq_lane,bench_ramps_per_lane,2
acq_lane,cell_area_um2,5145.89
acq_lane,core_area_um2,10397.3
acq_lane,die_area_um2,10862.9
acq_lane,excepted_endpoints,0
acq_lane,exceptions,3
acq_lane,hold_slack_ns,0.010055
acq_lane,period_ns,1
acq_lane,power_mw,21.7385
acq_lane,setup_slack_ns,0.003426
acq_lane,synth_cells,39739
acq_lane,timed_endpoints,7463
acq_lane,wire_length_um,187782
acq_top,bench_grid_cycles,24631
acq_top,bench_ramps_per_lane,2
acq_top,cell_area_um2,1337.82
acq_top,core_area_um2,63152.2
acq_top,die_area_um2,64325.4
acq_top,excepted_endpoints,177
acq_top,exceptions,6
acq_top,grid_cycles_at_three_ramps,16420.7
acq_top,hold_slack_ns,0.007779
acq_top,max_delays_ns,2.9
acq_top,period_ns,1
acq_top,power_mw,122.557
acq_top,setup_slack_ns,0.029646
acq_top,synth_cells,6981
acq_top,timed_endpoints,6659
acq_top,wire_length_um,190145
