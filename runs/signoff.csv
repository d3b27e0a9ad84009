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
