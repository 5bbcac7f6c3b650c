sge_top whole sign-off on the final layout
==========================================

Command: ``signoff run signoff/sge_top.toml --record`` at commit 9ce036e, on the top of that commit (record
2026-12-26_sge_top_hold_repair) and the slice that run 2026-12-25_sge_slice_final_signoff judged, with the same GDS
bytes (sha256 9a102e8b...). It took 58 min beside a CI run, flat timing and the whole block's idle power, and wrote
the top's rows of ``runs/signoff.csv``. The lock check passed, and so did ``levels``.

::

    PASS  electrical   19 of 19 items passed, 317 s
    PASS  slack        72 of 72 items passed, 328 s
    PASS  crossings    11 of 11 items passed, 196 s
    PASS  gatesim      20 of 20 items passed, 822 s
    PASS  lvs          7 of 7 items passed, 1682 s
    PASS  mutants      2 of 2 items passed, 1746 s
    PASS  ir           3 of 3 items passed, 1852 s
    PASS  clocks       24 of 24 items passed, 2187 s
    PASS  drc          3 of 3 items passed, 3481 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_cycles_per_row=3.94 bench_lanes=8 synth_cells=26209 die_area_um2=1.5516e+05
    core_area_um2=1.5219e+05 cell_area_um2=5352.7 wire_length_um=3.9651e+05 power_mw=460.54 period_ns=0.909
    setup_slack_ns=0.012533 hold_slack_ns=0.004245 timed_endpoints=53638 exceptions=17 excepted_endpoints=596
    max_delays_ns=10.909 row_rate_vs_plan=0.985
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================= ============================== ====================================
Figure                        Limit                          This run (before: run 2026-12-25_sge_top_final_signoff)
============================= ============================== ====================================
Setup, func, SS               not negative                   +12.5 ps (+10.7 ps)
Hold, func, FF                not negative                   +4.2 ps (+9.5 ps)
Port registers from the mean  45.45 ps                       21.0 ps at SS (21.3 ps)
IR drop                       2.4% per rail                  VDD_AO 0.75%, VDD_SW 1.09%, VSS 0.83%
Die area                      at most 163,003 um2            155,160 um2 (155,160 um2)
Cell area                                                    5,352.7 um2 (5,449.9 um2)
Hold cells                                                   2,487 of 35,816 (4,943 of 38,298)
Power, workload at TT                                        460.5 mW (460.7 mW)
Mutants                       26 of 30, 14 of 20             29 of 30, 18 of 20 (the same)
============================= ============================== ====================================

The worst setup path is ``axr3_arready`` into ``u_axr3.outstanding[1]``, a read-port input within its 410 ps
budget, and the worst hold path ``axr1_rid[4]`` into ``u_axr1.u_r_slice.skid_data[263]`` at FF, a read-data input
(+4.9 ps in the iso mode of the run before this one). The paths from the slices into ``u_out``'s input stages, which
had read +0.1 ps in run 2026-12-26_sge_top_hold_signoff, no longer lead the list.

Mutant survivors: 21 (``u_slice0``'s clock gate fed an inverted clock), 96 and 106, as before; 96 is proved
equivalent in the plan, 21 and 106 have no killing test.

On the same layouts: ``make stacked-ir`` passed (VDD_SW 1.50% to 1.55%, VSS 1.13% to 1.26%, limit 2.4%), and the
scan flush, clamp check (912 clamps, 0 failures), isolation test (4 seeds) and four-state reset test passed on the
routed netlists. ``make flat-timing`` found no failing endpoint in func, iso or shift at SS and FF (func and iso
SS setup +10.3 ps, FF hold +10.3 ps; shift SS hold +31.7 ps). ``make idle-power-block`` gave the whole block's idle
power at 5.7% of full gather (limit 15%)::

    standard-cell power, mW           idle  full gather
    top's own cells                 12.449       23.360
    u_slice0                         0.027       49.621
    u_slice1                         0.027       49.820
    u_slice2                         0.027       49.814
    u_slice3                         0.027       49.630
    whole block                     12.558      222.245
      clock network                  3.585       53.677
    idle power block: idle / full gather 5.7% (at most 15%) PASS

The top's own cells idle at 53.3% of their own full-gather power (DR-15, open).
