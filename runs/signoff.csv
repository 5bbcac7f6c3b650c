name,figure,value
sge_slice,bench_cycles_per_row,16.01
sge_slice,bench_lanes,8
sge_slice,cell_area_um2,13191.2
sge_slice,core_area_um2,32174.6
sge_slice,die_area_um2,32896.9
sge_slice,excepted_endpoints,0
sge_slice,exceptions,4
sge_slice,hold_slack_ns,0.011327
sge_slice,period_ns,0.909
sge_slice,power_mw,105.805
sge_slice,setup_slack_ns,0.025407
sge_slice,synth_cells,69943
sge_slice,timed_endpoints,84343
sge_slice,wire_length_um,538480
sge_top,bench_cycles_per_row,3.94
sge_top,bench_lanes,8
sge_top,cell_area_um2,5352.68
sge_top,core_area_um2,152190
sge_top,die_area_um2,155160
sge_top,excepted_endpoints,596
sge_top,exceptions,17
sge_top,hold_slack_ns,0.004245
sge_top,max_delays_ns,10.909
sge_top,period_ns,0.909
sge_top,power_mw,460.544
sge_top,row_rate_vs_plan,0.985
sge_top,setup_slack_ns,0.012533
sge_top,synth_cells,26209
sge_top,timed_endpoints,53638
sge_top,wire_length_um,396506
