name,figure,value
csu_slice,bench_call_interval_cycles,7
csu_slice,bench_first_issue_cycles,9
csu_slice,cell_area_um2,6497.65
csu_slice,core_area_um2,24911.6
csu_slice,die_area_um2,25260.8
csu_slice,excepted_endpoints,0
csu_slice,exceptions,3
csu_slice,hold_slack_ns,0.004267
csu_slice,period_ns,1.25
csu_slice,power_mw,41.0905
csu_slice,setup_slack_ns,0.003138
csu_slice,synth_cells,33214
csu_slice,timed_endpoints,33236
csu_slice,wire_length_um,697678
csu_slice_reserve,bench_call_interval_cycles,7
csu_slice_reserve,bench_first_issue_cycles,9
csu_slice_reserve,cell_area_um2,6508.26
csu_slice_reserve,core_area_um2,24911.6
csu_slice_reserve,die_area_um2,25260.8
csu_slice_reserve,eco_cells_added_moved,112
csu_slice_reserve,excepted_endpoints,0
csu_slice_reserve,exceptions,3
csu_slice_reserve,hold_slack_ns,0.004126
csu_slice_reserve,period_ns,1.25
csu_slice_reserve,power_mw,41.0933
csu_slice_reserve,setup_slack_ns,0.003148
csu_slice_reserve,synth_cells,33875
csu_slice_reserve,timed_endpoints,33236
csu_slice_reserve,wire_length_um,700704
csu_slice_reserve8,bench_call_interval_cycles,7
csu_slice_reserve8,bench_first_issue_cycles,9
csu_slice_reserve8,cell_area_um2,6508.26
csu_slice_reserve8,core_area_um2,24911.6
csu_slice_reserve8,die_area_um2,25260.8
csu_slice_reserve8,excepted_endpoints,0
csu_slice_reserve8,exceptions,3
csu_slice_reserve8,hold_slack_ns,0.004126
csu_slice_reserve8,period_ns,1.25
csu_slice_reserve8,power_mw,41.0937
csu_slice_reserve8,setup_slack_ns,0.003148
csu_slice_reserve8,synth_cells,33096
csu_slice_reserve8,timed_endpoints,33236
csu_slice_reserve8,wire_length_um,700991
csu_top,bench_call_interval_cycles,7
csu_top,bench_first_issue_cycles,9
csu_top,cell_area_um2,1821.1
csu_top,core_area_um2,142268
csu_top,die_area_um2,142272
csu_top,excepted_endpoints,752
csu_top,exceptions,10
csu_top,hold_slack_ns,0.012742
csu_top,max_delays_ns,1.25
csu_top,period_ns,1.25
csu_top,power_mw,196.511
csu_top,setup_slack_ns,0.067706
csu_top,synth_cells,5657
csu_top,timed_endpoints,12989
csu_top,wire_length_um,272409
csu_top_reserve,bench_call_interval_cycles,7
csu_top_reserve,bench_first_issue_cycles,9
csu_top_reserve,cell_area_um2,1821.1
csu_top_reserve,core_area_um2,142268
csu_top_reserve,die_area_um2,142272
csu_top_reserve,excepted_endpoints,752
csu_top_reserve,exceptions,10
csu_top_reserve,hold_slack_ns,0.012454
csu_top_reserve,max_delays_ns,1.25
csu_top_reserve,period_ns,1.25
csu_top_reserve,power_mw,196.522
csu_top_reserve,setup_slack_ns,0.067706
csu_top_reserve,synth_cells,5657
csu_top_reserve,timed_endpoints,12989
csu_top_reserve,wire_length_um,272409
csu_top_reserve8,bench_call_interval_cycles,7
csu_top_reserve8,bench_first_issue_cycles,9
csu_top_reserve8,cell_area_um2,1821.1
csu_top_reserve8,core_area_um2,142268
csu_top_reserve8,die_area_um2,142272
csu_top_reserve8,excepted_endpoints,752
csu_top_reserve8,exceptions,10
csu_top_reserve8,hold_slack_ns,0.012454
csu_top_reserve8,max_delays_ns,1.25
csu_top_reserve8,period_ns,1.25
csu_top_reserve8,power_mw,196.524
csu_top_reserve8,setup_slack_ns,0.067706
csu_top_reserve8,synth_cells,5657
csu_top_reserve8,timed_endpoints,12989
csu_top_reserve8,wire_length_um,272409
