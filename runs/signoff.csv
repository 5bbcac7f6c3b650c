name,figure,value
sge_slice,bench_cycles_per_row,16
sge_slice,bench_lanes,8
sge_slice,cell_area_um2,14157
sge_slice,core_area_um2,33179.5
sge_slice,die_area_um2,33912.5
sge_slice,excepted_endpoints,0
sge_slice,exceptions,4
sge_slice,hold_slack_ns,0.010118
sge_slice,period_ns,0.909
sge_slice,power_mw,108.382
sge_slice,setup_slack_ns,0.038051
sge_slice,synth_cells,73621
sge_slice,timed_endpoints,88115
sge_slice,wire_length_um,571722
sge_top,bench_cycles_per_row,3.94
sge_top,bench_lanes,8
sge_top,cell_area_um2,5284.05
sge_top,core_area_um2,156329
sge_top,die_area_um2,159278
sge_top,excepted_endpoints,594
sge_top,exceptions,17
sge_top,hold_slack_ns,0.006635
sge_top,max_delays_ns,10.909
sge_top,period_ns,0.909
sge_top,power_mw,470.434
sge_top,row_rate_vs_plan,0.985
sge_top,setup_slack_ns,0.021011
sge_top,synth_cells,26268
sge_top,timed_endpoints,53665
sge_top,wire_length_um,376593
