sge_slice whole sign-off with the reset flops on the chains
===========================================================

Command: ``make signoff-run-sge_slice`` (``signoff run -j 8 signoff/sge_slice.toml --record``), started 14:35 UTC
at commit fcb74f9 on the slice layout of that commit, in which every reset flop outside the synchroniser joins a
chain through its scan mux (run 2026-12-25_scan_muxes).
It took 51 min and wrote the slice's rows of ``runs/signoff.csv``.
The lock check passed.

::

    figures: bench_cycles_per_row=16.01 bench_lanes=8 synth_cells=69943 die_area_um2=32897 core_area_um2=32175
    cell_area_um2=13191 wire_length_um=5.3848e+05 power_mw=105.8 period_ns=0.909 setup_slack_ns=0.025407
    hold_slack_ns=0.011327 timed_endpoints=84343 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================= ============================== ====================================
Figure                        Limit                          This run (before: release run)
============================= ============================== ====================================
Setup, func, SS               not negative                   +25.4 ps (+27.6 ps)
Hold, func, FF                not negative                   +11.3 ps (+12.6 ps)
IR drop                       0.6% per rail                  VDD_SW 0.46% (3.21 mV), VSS 0.44%
Die area                      at most 34,865 um2             32,897 um2
Power, workload at TT                                        105.8 mW, 54.3 mW of it the 14 SRAMs
Clock latency, skew                                          349 ps, 19.6 ps
Placed cells, utilisation                                    83,510, 66.93%
============================= ============================== ====================================

The worst setup path is in the FP32 lanes' add stage (``u_adder.g_lane[3].u_add.stage2_addend[1]`` to
``stage3_total[27]``), as before the change, and the worst hold path at FF is a scan input in shift order.
The mutant survivors are the same five as before (0, 9, 29, 98 and 107).

An earlier sign-off run on the layout of commit ed40f9f, whose +60 ps gate had left five reset flops plain, was
stopped after 45 min once every flop could take its mux, so it gave no verdict.
