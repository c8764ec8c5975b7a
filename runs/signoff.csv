name,figure,value
csu_slice,bench_call_interval_cycles,7
csu_slice,bench_first_issue_cycles,9
csu_slice,cell_area_um2,6507.42
csu_slice,core_area_um2,24568.3
csu_slice,die_area_um2,24915
csu_slice,excepted_endpoints,0
csu_slice,exceptions,3
csu_slice,hold_slack_ns,0.002884
csu_slice,period_ns,1.25
csu_slice,power_mw,41.0342
csu_slice,setup_slack_ns,0.005987
csu_slice,synth_cells,33441
csu_slice,timed_endpoints,33134
csu_slice,wire_length_um,671553
