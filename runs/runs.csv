run,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
2026-12-24_synthesis_lanes16,f979fb6^,sge_slice,synthesis,-73.4,-11440.4,,,,19877.1,ideal clocks before repair; 80047 cells; LANES 16
2026-12-24_synthesis_lanes8,f979fb6,sge_slice,synthesis,-48.6,-2225.7,,,,18530.2,ideal clocks before repair; 69829 cells; LANES 8 chosen
2026-12-24_placement_1,1a96eb3,sge_slice,placement,-19.0,-307.8,,,,,estimated wires and ideal clocks; reset recovery from the rst_n port
2026-12-24_placement_1,1a96eb3,sge_top,placement,42.2,0.0,,,,,4 clk scan chains; 2089 flops left plain
2026-12-24_placement_2,48d44a8,sge_slice,placement,32.2,0.0,,,,,reset synchroniser inside the slice; utilisation 64.27%
2026-12-24_placement_2,48d44a8,sge_top,placement,4.5,0.0,,,,,8 clk scan chains; top region utilisation 65.59%
