sge_top whole sign-off with the symmetry run
============================================

Command: ``make signoff-run-sge_top`` (``signoff run -j 8 signoff/sge_top.toml --record``) at commit 01f3b2e,
started 08:49 UTC after the slice's run 2026-12-26_sge_slice_bench_signoff, 70 min, with a local CI run of the same
commit beside it for its first 20 minutes.
The layouts are those of commit 9ce036e (top GDS sha256 d94eefd3..., slice GDS 9a102e8b...), which run
2026-12-26_sge_top_final_signoff judged; the CI run of commit 01f3b2e rebuilt both GDS files byte for byte.
What changed is the top bench (the symmetry run, plan section Symmetry run), the read memory model's trains mode
(off in every top run) and the top's scan flush, which sign-off does not run.
The lock check passed, and so did ``levels``; the figures written to ``runs/signoff.csv`` are the same as before.

::

    PASS  bench        15 of 15 items passed, 581 s
    PASS  slack        72 of 72 items passed, 891 s
    PASS  gatesim      22 of 22 items passed, 1722 s
    PASS  ir           3 of 3 items passed, 1902 s
    PASS  clocks       24 of 24 items passed, 2418 s
    PASS  mutants      2 of 2 items passed, 3029 s
            note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 96 (control): rtl/sge_walker_decoder.sv:283: u_slice3.u_walker.u_decoder.u_item_slice.skid_valid stuck at 0 ...
    PASS  drc          3 of 3 items passed, 4192 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_cycles_per_row=3.94 bench_lanes=8 synth_cells=26209 die_area_um2=1.5516e+05
    core_area_um2=1.5219e+05 cell_area_um2=5352.7 wire_length_um=3.9651e+05 power_mw=460.54 period_ns=0.909
    setup_slack_ns=0.012533 hold_slack_ns=0.004245 timed_endpoints=53638 exceptions=17 excepted_endpoints=596
    max_delays_ns=10.909 row_rate_vs_plan=0.985
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The symmetry run passed in the bench (``symmetry: 1209 reads on port 0, the last 17605 cycles after the first``)
and on the synthesised and final netlists from three random starts and from all ones.

============================  ==============================  ==============================
Figure                        Run 2026-12-26 final sign-off   This run
============================  ==============================  ==============================
Bench runs                    10                              11 (symmetry added)
Mutants, all                  29 of 30 (21 survives)          30 of 30
Mutants, control logic        18 of 20 (96, 106 survive)      19 of 20 (96 survives)
Setup / hold                  +12.5 / +4.2 ps                 +12.5 / +4.2 ps
IR VDD_AO / VDD_SW / VSS      0.75% / 1.09% / 0.83%           0.75% / 1.09% / 0.83%
Power (TT, workload)          460.5 mW                        460.5 mW
============================  ==============================  ==============================

Survivor 96 is argued in the plan's section Equivalent mutants; sign-off's own proof did not decide it in its time.
