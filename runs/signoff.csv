name,figure,value
sge_slice,bench_cycles_per_row,16.01
sge_slice,bench_lanes,8
sge_slice,cell_area_um2,13152.9
sge_slice,core_area_um2,32174.6
sge_slice,die_area_um2,32896.9
sge_slice,excepted_endpoints,0
sge_slice,exceptions,4
sge_slice,hold_slack_ns,0.011126
sge_slice,period_ns,0.909
sge_slice,power_mw,106.241
sge_slice,setup_slack_ns,0.03635
sge_slice,synth_cells,70101
sge_slice,timed_endpoints,84170
sge_slice,wire_length_um,532460
