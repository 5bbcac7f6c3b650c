run,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
2026-12-24_synthesis_lanes16,f979fb6^,sge_slice,synthesis,-73.4,-11440.4,,,,19877.1,ideal clocks before repair; 80047 cells; LANES 16
2026-12-24_synthesis_lanes8,f979fb6,sge_slice,synthesis,-48.6,-2225.7,,,,18530.2,ideal clocks before repair; 69829 cells; LANES 8 chosen
2026-12-24_placement_1,1a96eb3,sge_slice,placement,-19.0,-307.8,,,,,estimated wires and ideal clocks; reset recovery from the rst_n port
2026-12-24_placement_1,1a96eb3,sge_top,placement,42.2,0.0,,,,,4 clk scan chains; 2089 flops left plain
2026-12-24_placement_2,48d44a8,sge_slice,placement,32.2,0.0,,,,,reset synchroniser inside the slice; utilisation 64.27%
2026-12-24_placement_2,48d44a8,sge_top,placement,4.5,0.0,,,,,8 clk scan chains; top region utilisation 65.59%
2026-12-24_sge_slice_gds first,uncommitted,sge_slice,detailed route,50.7,0.0,1.1,0,4,13258.1,list buffers abut the reassembly memories; figures at global route
2026-12-24_sge_slice_gds second,uncommitted,sge_slice,gds,29.8,0.0,11.3,0,0,13333.7,sign-off: port_buffers fails on 127 ports and clock-pin slew reaches 108.6 ps at typical
2026-12-24_sge_slice_gds third,uncommitted,sge_slice,gds,29.8,0.0,8.5,0,0,13323.5,buffer_ports ahead of the tree; memory clock pins still on leaf nets
2026-12-24_sge_top_global run 1,uncommitted,sge_top,global route,-86.5,-1931.7,-10.5,12957,,5732.2,564 tied chain inputs routed down the margins beside u_slice0 and u_slice3
2026-12-24_sge_top_global run 2,uncommitted,sge_top,global route,-72.6,-1971.1,-22.6,11609,,5710.4,ties gathered; repair buffered each pin again
2026-12-24_sge_top_global run 3,uncommitted,sge_top,global route,-122.3,-9955.7,-9.0,23,,5796.5,north strip above u_slice2 overflows; register-slice enables miss setup
2026-12-24_sge_slice_gds memory clock buffers,uncommitted,sge_slice,gds,23.1,0.0,12.3,0,0,13293.4,each memory on a clock buffer of its own; sign-off of 7 checks passes, setup 29.7 ps, hold 11.6 ps
2026-12-24_sge_top_global run 4,uncommitted,sge_top,global route,-33.1,-1448.3,-34.6,0,,5722.5,make route-top; axr3 read-port inputs miss setup and hold at once
2026-12-24_sge_slice_gds final,f22575f,sge_slice,gds,33.3,0.0,11.9,0,0,13283.3,memory clock buffers and scan_en buffers named apart from their nets; signed off in 2026-12-24_sge_slice_signoff
2026-12-24_sge_top_route run 1,f401f19,sge_top,gds,3.6,0.0,2.7,0,287,5435.6,constraints read again after each change of parasitics; 246 shorts at the slices' north edge
2026-12-24_sge_top_route run 2,uncommitted,sge_top,gds,-9.8,-34.7,-0.3,0,1317,5414.2,keep-out on M1 to M4 and M6 above the slices
2026-12-24_sge_top_route run 3,uncommitted,sge_top,gds,0.0,0.0,6.7,0,150,5408.1,keep-out on M1 to M4; M5 strap shorts at the slices' pins
2026-12-24_sge_top_route run 4,uncommitted,sge_top,global route,-46.6,-1408.4,-69.4,0,,5386.0,M5 straps cut back; one read-port clock gate across the die
2026-12-24_sge_top_route run 5,uncommitted,sge_top,gds,7.1,0.0,8.2,0,2,5356.6,read-port clock gate copied per port
2026-12-24_sge_top_route run 6,uncommitted,sge_top,global route,-1.6,-1.6,-17.6,1,,5344.8,memory step between the spine memories
2026-12-24_sge_top_route run 7,556af03,sge_top,gds,5.8,0.0,8.1,1,5,5400.8,gate lets four gcells one track over; the layout of the top's sign-off run
2026-12-25_closure slice 1,7700a0d,sge_slice,gds,17.6,0.0,10.8,0,0,13282.8,reset synchronisers from the kit's flops with a scan_mode bypass; sign-off crossings failed on the bypass
2026-12-25_closure slice 2,45602f8,sge_slice,gds,32.4,0.0,10.6,0,0,13243.9,M7 pair every 2.16 um; still with the bypass
2026-12-25_closure slice 3,227848c,sge_slice,gds,22.7,0.0,12.6,0,0,13289.0,bypass removed; the layout of the slice's sign-off run
2026-12-25_closure top 1,db154ba^,sge_top,global route,-48.2,-781.7,-25.7,20,,5803.4,new outline; 9620 hold buffers crowd the strip above u_slice2
2026-12-25_closure top 2,db154ba^,sge_top,global route,-70.5,-2257.1,-4.7,0,,5646.0,delay cells free in every repair: setup repair used them too
2026-12-25_closure top 3,db154ba,sge_top,gds,7.1,0.0,11.4,0,0,5426.3,delay cells for hold alone; scan inputs' setup cut; first new grid
2026-12-25_closure top 4,f0ee916,sge_top,global route,-63.3,-3173.2,-1.8,0,,5678.3,new slice; stopped at the -50 ps gate
2026-12-25_closure top 5,f0ee916,sge_top,gds,-8.9,-9.2,13.0,0,0,5701.9,gate at -75 ps; scan_out_s2[0] the one failing endpoint
2026-12-25_closure top 6,2491337,sge_top,gds,9.0,0.0,13.3,0,0,5598.0,scan outputs' setup cut; the layout of the top's sign-off run
2026-12-25_sge_top_ties 1,845b028 with edits,sge_top,global route,-11.9,-11.9,-30.3,28,,5646.3,2.16 um columns from the spine; stopped at the routing gate
2026-12-25_sge_top_ties 2,845b028 with edits,sge_top,global route,-0.8,-0.8,-29.6,507,,5575.2,1.728 um columns from the spine and region at 62%; stopped at the routing gate
2026-12-25_sge_top_ties 3,845b028 with edits,sge_top,gds,2.4,0.0,9.0,0,0,5699.7,1.296 um columns from the margin; sign-off port buffers failed on two inputs
2026-12-25_sge_top_ties 4,7639e23,sge_top,gds,1.6,0.0,11.0,0,0,5781.5,port nets held on their buffers; sign-off slack and electrical pass
2026-12-25_release,09d5703,sge_top,signoff,11.6,0.0,10.7,0,0,5594.0,make signoff from a fresh clone; SIGNOFF PASS on the second top run
2026-12-25_scan_muxes 1,ed40f9f,sge_slice,gds,30.4,0.0,12.2,0,0,13331.6,reset flops on chains behind scan muxes at a +60 ps placed-slack gate: 619 muxed and 5 left plain
2026-12-25_scan_muxes 1,ed40f9f,sge_top,gds,34.8,0.0,8.1,0,0,5809.0,+60 ps gate: 677 muxed and 56 left plain; sign-off slew failed at the 8 pins of the scan_mode net
2026-12-25_scan_muxes 2,5bf129b,sge_top,gds,6.7,0.0,11.1,0,0,5879.9,-60 ps gate takes all 733; scan_mode buffered; sign-off slack +11.0 ps and electrical pass
2026-12-25_scan_muxes 3,fcb74f9,sge_slice,gds,21.2,0.0,11.8,0,0,13321.7,-60 ps gate takes all 624; sign-off slack +25.4 ps and electrical pass
2026-12-25_scan_muxes 3,fcb74f9,sge_top,gds,3.2,0.0,12.8,0,0,5979.7,on the slice of run 3; sign-off slack +19.7 ps and electrical pass; the whole run failed crossings (rst_n reached the slices through the reset mux's consensus term)
2026-12-25_scan_muxes 4,9b703ec,sge_top,gds,1.7,0.0,11.5,0,0,5862.5,slices' reset held off in scan_mode; the -60 ps gate left three clock-enable flops and one counter bit plain
2026-12-25_scan_muxes 5,91bf082,sge_top,gds,1.1,0.0,11.3,0,0,5927.6,-250 ps gate takes all 733; sign-off slack +5.8 ps and hold +11.1 ps; electrical and crossings pass
2026-12-25_sge_top_clock_hold 4,45174b0,sge_top,gds,2.1,0.0,10.9,0,0,5440.1,read ports' clock gates one tree level up; repair on estimates that follow the extraction rules; 3149 hold cells of 36300 (was 7546 of 41157); sign-off slack +11.6 ps setup and +10.9 ps hold (--only slack)
2026-12-25_sge_top_clock_hold 5,2d3505a,sge_top,route,64.8,0.0,4.9,0,310,5392.7,strip 8.910 um (columns counted; region at 64%); incremental routes of the repair on extracted wires left 310 to 669 violations above u_slice2; stopped
2026-12-25_sge_top_clock_hold 6,2d3505a*,sge_top,gds,1.9,0.0,8.5,0,3,5487.4,settings not committed: region at 62% with the die rounded down (strip 9.126 um); 3 shorts left above u_slice2
2026-12-25_sge_top_clock_hold 7,2d3505a*,sge_top,route,42.7,0.0,2.9,0,1,5364.8,settings not committed: as 6 with the repair on global routes at 12 ps; 1 short left above u_slice2
2026-12-25_sge_top_clock_hold 8,45174b0*,sge_top,floorplan,,,,,,,settings not committed: outer columns 0.864 um; the grid could not repair the columns (PDN-0179)
2026-12-25_sge_top_clock_hold 9,45174b0*,sge_top,route,23.0,0.0,7.9,0,4,5411.1,settings not committed: outer columns 0.756 um; 4 violations left; 4485 hold cells
2026-12-25_sge_top_clock_hold 10,45174b0*,sge_top,route,26.9,0.0,6.7,0,,5409.6,settings not committed: as 9 with the repair on global routes at 12 ps; stopped when attempt 11 passed
2026-12-25_sge_top_clock_hold 11,42f0cf4,sge_top,gds,1.2,0.0,11.4,0,0,5511.2,strip 9.342 um with the die rounded up; utilisation 63.28%; 3119 hold cells of 36474; u_axr1's registers 48 ps before the mean at SS (clock report); whole sign-off stopped
2026-12-25_sge_top_clock_hold 12,45e6798,sge_top,gds,16.2,0.0,8.9,0,0,5429.2,read ports' gates back on their leaves where they would lead the mean by over 30 ps (u_axr0 and u_axr1); utilisation 62.70%; 2775 hold cells of 35520
2026-12-25_sge_top_final_signoff,c5a40b5,sge_top,signoff,10.7,0.0,9.5,0,0,5449.9,SIGNOFF PASS 29 checks; IR VDD_AO 0.75% VDD_SW 1.09% VSS 0.85%; 4943 hold cells of 38298
2026-12-25_sge_slice_final_signoff,daf1dcc,sge_slice,signoff,25.4,0.0,11.3,0,0,13191.2,SIGNOFF PASS 28 checks on the GDS without timestamps; layout equal to that of fcb74f9
2026-12-26_sge_top_hold_repair v0b,c5a40b5*,sge_top,global route,21.4,0.0,8.2,,,,scratch session from the clock stage of c5a40b5: the flow's hold repair as it was; 3429 hold cells
2026-12-26_sge_top_hold_repair v2,c5a40b5*,sge_top,global route,10.5,0.0,5.7,,,,scratch session: HB4xp67 alone and only ends under the margin; 2084 hold cells
2026-12-26_sge_top_hold_repair v7,c5a40b5*,sge_top,global route,7.2,0.0,5.7,,,,scratch session: as v2 with 484 input port buffers made HB4xp67; 1581 hold cells; not taken
2026-12-26_sge_top_hold_repair,34524cb,sge_top,gds,3.2,0.0,8.2,0,0,5513.1,hold repair with HB4xp67 alone and only at ends under the margin; utilisation 63.29%; 2121 hold cells of 35465
2026-12-26_sge_top_hold_signoff,34524cb,sge_top,signoff,12.8,0.0,0.1,0,0,5326.0,SIGNOFF PASS 29 checks; hold +0.1 ps at FF on u_slice1 to u_out.u_west_in; 2121 hold cells of 35465
2026-12-26_sge_top_hold_repair e86a9c0,e86a9c0,sge_top,gds,3.5,0.0,8.2,0,0,5604.6,10 ps more hold uncertainty at u_out's input stages in both hold repairs; 3029 hold cells
2026-12-26_sge_top_hold_repair 9ce036e,9ce036e,sge_top,gds,5.5,0.0,8.6,0,0,5539.8,the 10 ps for the repair on extracted wires alone; utilisation 63.48%; 2487 hold cells of 35816
2026-12-26_sge_top_final_signoff,9ce036e,sge_top,signoff,12.5,0.0,4.2,0,0,5352.7,SIGNOFF PASS 29 checks; IR VDD_AO 0.75% VDD_SW 1.09% VSS 0.83%; 2487 hold cells of 35816
2026-12-26_sge_slice_bench_signoff,01f3b2e,sge_slice,signoff,25.4,0.0,11.3,0,0,13191.2,SIGNOFF PASS 28 checks; trains run added; mutants 28 of 30 and 18 of 20
2026-12-26_sge_top_bench_signoff,01f3b2e,sge_top,signoff,12.5,0.0,4.2,0,0,5352.7,SIGNOFF PASS 29 checks on the layouts of 9ce036e; symmetry run added; mutants 30 of 30 and 19 of 20
2026-12-27_sram_derates,4043ecd,sge_slice,gds,68.7,0.0,11.7,0,0,13607.7,SRAM derates 1.73 and 0.54 with checks at 1.73; PNR_THREADS=4; sign-off slack +71.0 and +11.6 ps; 9194 hold cells
2026-12-27_sram_derates,4043ecd,sge_top,gds,1.8,0.0,8.9,0,0,5485.9,SRAM derates 1.73 and 0.54 with checks at 1.73; PNR_THREADS=4; sign-off slack +5.4 and +0.5 ps; 2041 hold cells
2026-12-27_sram_derates_old_margins,081a7c8,sge_slice,gds,21.2,0.0,11.8,0,0,13321.7,reference run with the old SRAM derates; PNR_THREADS=4; sign-off slack +25.4 and +11.3 ps; 5856 hold cells; not kept
2026-12-27_sram_derates_old_margins,081a7c8,sge_top,gds,5.5,0.0,8.6,0,0,5539.8,reference run with the old SRAM derates; PNR_THREADS=4; GDS equal to that of main's build; not kept
2026-12-27_status_walker_layout,2a677e2,sge_top,global route,-1.8,-1.8,-17.8,23,,5435.2,STATUS registers and the walker's lookahead with the old SRAM derates; slice 124.632 x 264.870 um; 23 gcells two tracks over in the north strip above u_slice2; detailed routing not started
2026-12-27_integrated_layout,4aaa3d3,sge_slice,gds,36.9,0.0,11.7,0,0,13637.7,walker lookahead and SRAM derates; slice 124.632 x 265.140 um; kept
2026-12-27_integrated_layout,4aaa3d3,sge_top,global route,23.2,0.0,-2.9,6,,5451.3,channel bumps on VDD_AO; 6 gcells one track over above u_slice2; detailed routing not started
2026-12-27_mirrored_ports_layout,46792df,sge_top,gds,14.4,0.0,8.7,0,0,5559.6,read ports of the mirrored slices placed east to west; 0 overflow; kept
2026-12-27_sge_slice_signoff,46792df,sge_slice,signoff,41.6,0.0,11.2,0,0,13507.1,SIGNOFF PASS 28 checks on the slice's layout of 4aaa3d3; ranges run added; mutants 29 of 30 and 18 of 20
2026-12-27_sge_top_signoff,51aec12,sge_top,signoff,15.4,0.0,5.4,0,0,5371.5,SIGNOFF PASS 29 checks on the layouts of 46792df; status run added; mutants 30 of 30 and 17 of 20
2026-12-27_release_1_2,1af8aed,sge_slice,signoff,38.1,0.0,10.1,0,0,14157.0,make signoff in a fresh clone; rtl failed on the walker's arrays; SIGNOFF PASS 28 checks at 298c333 in the same build; mutants 29 of 30 and 16 of 20
2026-12-27_release_1_2,1af8aed,sge_top,signoff,21.0,0.0,6.6,0,0,5284.1,SIGNOFF PASS 29 checks at ba5fe94 in the release's build; bump feeds regenerated for the die of 564.408 um; mutants 29 of 30 and 17 of 20
2026-12-27_release_1_3,5232fc6,sge_slice,signoff,38.1,0.0,10.1,0,0,14157.0,make signoff in a fresh clone passed 13 of 13 steps; layouts of 1af8aed rebuilt byte for byte; mutants 29 of 30 and 16 of 20
2026-12-27_release_1_3,5232fc6,sge_top,signoff,21.0,0.0,6.6,0,0,5284.1,make signoff in a fresh clone passed 13 of 13 steps; SIGNOFF PASS 29 checks; mutants 28 of 30 and 17 of 20
