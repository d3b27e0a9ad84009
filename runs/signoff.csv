name,figure,value
dms_tile,bench_cycles_per_event,25
dms_tile,bench_first_word_latency_cycles,61
dms_tile,cell_area_um2,2790.6
dms_tile,core_area_um2,4911.48
dms_tile,die_area_um2,5220.81
dms_tile,excepted_endpoints,0
dms_tile,exceptions,2
dms_tile,hold_slack_ns,0.007127
dms_tile,period_ns,1
dms_tile,power_mw,8.70765
dms_tile,setup_slack_ns,0.033792
dms_tile,synth_cells,16895
dms_tile,timed_endpoints,13100
dms_tile,wire_length_um,89095
dms_tile_eco,bench_cycles_per_event,25
dms_tile_eco,bench_first_word_latency_cycles,61
dms_tile_eco,cell_area_um2,2791.97
dms_tile_eco,core_area_um2,4911.48
dms_tile_eco,die_area_um2,5220.81
dms_tile_eco,excepted_endpoints,0
dms_tile_eco,exceptions,2
dms_tile_eco,hold_slack_ns,0.007127
dms_tile_eco,period_ns,1
dms_tile_eco,power_mw,8.71113
dms_tile_eco,setup_slack_ns,0.033792
dms_tile_eco,synth_cells,16842
dms_tile_eco,timed_endpoints,13100
dms_tile_eco,wire_length_um,89204.6
dms_tile_fast,bench_cycles_per_event,25
dms_tile_fast,bench_first_word_latency_cycles,61
dms_tile_fast,cell_area_um2,2790.76
dms_tile_fast,core_area_um2,4911.48
dms_tile_fast,die_area_um2,5220.81
dms_tile_fast,excepted_endpoints,0
dms_tile_fast,exceptions,2
dms_tile_fast,hold_slack_ns,0.006428
dms_tile_fast,period_ns,0.9
dms_tile_fast,power_mw,9.74185
dms_tile_fast,setup_slack_ns,0.03337
dms_tile_fast,synth_cells,17016
dms_tile_fast,timed_endpoints,13100
dms_tile_fast,wire_length_um,89793.2
dms_tile_lp,bench_cycles_per_event,25
dms_tile_lp,bench_first_word_latency_cycles,61
dms_tile_lp,cell_area_um2,2804.87
dms_tile_lp,core_area_um2,4911.48
dms_tile_lp,die_area_um2,5220.81
dms_tile_lp,excepted_endpoints,0
dms_tile_lp,exceptions,2
dms_tile_lp,hold_slack_ns,0.006239
dms_tile_lp,period_ns,1
dms_tile_lp,power_mw,4.80425
dms_tile_lp,setup_slack_ns,0.032177
dms_tile_lp,synth_cells,16505
dms_tile_lp,timed_endpoints,13144
dms_tile_lp,wire_length_um,95000.6
dms_tile_metal,bench_cycles_per_event,25
dms_tile_metal,bench_first_word_latency_cycles,61
dms_tile_metal,cell_area_um2,2810.08
dms_tile_metal,core_area_um2,4911.48
dms_tile_metal,die_area_um2,5220.81
dms_tile_metal,excepted_endpoints,0
dms_tile_metal,exceptions,2
dms_tile_metal,hold_slack_ns,0.007026
dms_tile_metal,period_ns,1
dms_tile_metal,power_mw,4.69826
dms_tile_metal,setup_slack_ns,0.032387
dms_tile_metal,synth_cells,16478
dms_tile_metal,timed_endpoints,13144
dms_tile_metal,wire_length_um,95878.4
dms_tile_spare,bench_cycles_per_event,25
dms_tile_spare,bench_first_word_latency_cycles,61
dms_tile_spare,cell_area_um2,2810.08
dms_tile_spare,core_area_um2,4911.48
dms_tile_spare,die_area_um2,5220.81
dms_tile_spare,excepted_endpoints,0
dms_tile_spare,exceptions,2
dms_tile_spare,hold_slack_ns,0.007026
dms_tile_spare,period_ns,1
dms_tile_spare,power_mw,4.69777
dms_tile_spare,setup_slack_ns,0.032387
dms_tile_spare,synth_cells,16505
dms_tile_spare,timed_endpoints,13144
dms_tile_spare,wire_length_um,95796.1
dms_top,bench_cycles_per_event,25
dms_top,bench_first_word_latency_cycles,61
dms_top,cell_area_um2,1558.21
dms_top,core_area_um2,81980.2
dms_top,die_area_um2,85044.6
dms_top,excepted_endpoints,4
dms_top,exceptions,4
dms_top,hold_slack_ns,0.004187
dms_top,max_delays_ns,11
dms_top,period_ns,1
dms_top,power_mw,107.933
dms_top,setup_slack_ns,0.053443
dms_top,synth_cells,6078
dms_top,timed_endpoints,11754
dms_top,wire_length_um,60794.2
dms_top_eco,bench_cycles_per_event,25
dms_top_eco,bench_first_word_latency_cycles,61
dms_top_eco,cell_area_um2,1558.21
dms_top_eco,core_area_um2,81980.2
dms_top_eco,die_area_um2,85044.6
dms_top_eco,excepted_endpoints,4
dms_top_eco,exceptions,4
dms_top_eco,hold_slack_ns,0.004187
dms_top_eco,max_delays_ns,11
dms_top_eco,period_ns,1
dms_top_eco,power_mw,107.975
dms_top_eco,setup_slack_ns,0.053443
dms_top_eco,synth_cells,6102
dms_top_eco,timed_endpoints,11754
dms_top_eco,wire_length_um,60794.2
dms_top_fast,bench_cycles_per_event,25
dms_top_fast,bench_first_word_latency_cycles,61
dms_top_fast,cell_area_um2,1529.89
dms_top_fast,core_area_um2,81980.2
dms_top_fast,die_area_um2,85044.6
dms_top_fast,excepted_endpoints,4
dms_top_fast,exceptions,6
dms_top_fast,hold_slack_ns,0.006943
dms_top_fast,max_delays_ns,10.9
dms_top_fast,period_ns,0.9
dms_top_fast,power_mw,120.707
dms_top_fast,setup_slack_ns,0.106026
dms_top_fast,synth_cells,6087
dms_top_fast,timed_endpoints,11754
dms_top_fast,wire_length_um,60419.7
dms_top_lp,bench_cycles_per_event,25
dms_top_lp,bench_first_word_latency_cycles,61
dms_top_lp,cell_area_um2,1541.11
dms_top_lp,core_area_um2,81980.2
dms_top_lp,die_area_um2,85044.6
dms_top_lp,excepted_endpoints,4
dms_top_lp,exceptions,4
dms_top_lp,hold_slack_ns,0.005886
dms_top_lp,max_delays_ns,11
dms_top_lp,period_ns,1
dms_top_lp,power_mw,61.0545
dms_top_lp,setup_slack_ns,0.055129
dms_top_lp,synth_cells,6061
dms_top_lp,timed_endpoints,11754
dms_top_lp,wire_length_um,61093.7
dms_top_metal,bench_cycles_per_event,25
dms_top_metal,bench_first_word_latency_cycles,61
dms_top_metal,cell_area_um2,1565.28
dms_top_metal,core_area_um2,81980.2
dms_top_metal,die_area_um2,85044.6
dms_top_metal,excepted_endpoints,6
dms_top_metal,exceptions,6
dms_top_metal,hold_slack_ns,0.007268
dms_top_metal,max_delays_ns,11
dms_top_metal,multicycles,3
dms_top_metal,period_ns,1
dms_top_metal,power_mw,59.8186
dms_top_metal,setup_slack_ns,0.049306
dms_top_metal,synth_cells,6069
dms_top_metal,timed_endpoints,11758
dms_top_metal,wire_length_um,61371.7
dms_top_spare,bench_cycles_per_event,25
dms_top_spare,bench_first_word_latency_cycles,61
dms_top_spare,cell_area_um2,1565.28
dms_top_spare,core_area_um2,81980.2
dms_top_spare,die_area_um2,85044.6
dms_top_spare,excepted_endpoints,4
dms_top_spare,exceptions,4
dms_top_spare,hold_slack_ns,0.007266
dms_top_spare,max_delays_ns,11
dms_top_spare,period_ns,1
dms_top_spare,power_mw,59.8104
dms_top_spare,setup_slack_ns,0.05455
dms_top_spare,synth_cells,6060
dms_top_spare,timed_endpoints,11754
dms_top_spare,wire_length_um,61204.9
