sge_top whole sign-off with the reset flops on the chains
=========================================================

Command: ``make signoff-run-sge_top`` (``signoff run -j 8 signoff/sge_top.toml --record``), started 15:57 UTC at
commit aa60b1b on the top layout of commit 91bf082, in which every reset flop outside the synchronisers joins a
chain through its scan mux and the slices' reset is held off in ``scan_mode``, and on the slice layout of commit
fcb74f9, which its own run (2026-12-25_sge_slice_scan_signoff) had passed.
It took about 75 min, with CI, flat timing and the idle-power run beside it, and wrote the top's rows of
``runs/signoff.csv``.

::

    PASS  crossings    11 of 11 items passed
    PASS  slack        72 of 72 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: bench_cycles_per_row=3.94 bench_lanes=8 synth_cells=26209 die_area_um2=1.554e+05 core_area_um2=1.5246e+05
    cell_area_um2=5740 wire_length_um=3.7669e+05 power_mw=460.44 period_ns=0.909 setup_slack_ns=0.005775
    hold_slack_ns=0.011084 timed_endpoints=53637 exceptions=17 excepted_endpoints=596 max_delays_ns=10.909
    row_rate_vs_plan=0.985
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================= ============================== ====================================
Figure                        Limit                          This run (before: release run)
============================= ============================== ====================================
Setup, SS                     not negative                   +5.8 ps (+11.6 ps)
Hold, FF                      not negative                   +11.1 ps (+10.7 ps)
IR drop, top                  2.4% per rail                  VDD_AO 0.78%, VDD_SW 1.09%, VSS 0.81%
Stacked IR at the slices      2.4% per rail                  VDD_SW 1.50% to 1.55%, VSS 1.14% to 1.25%
Die area                      at most 163,003 um2            155,401 um2
Power, workload at TT                                        460.4 mW with the slices (461.2 mW)
Clock latency, skew                                          545 ps, 25.5 ps
Placed cells                                                 41,157 (39,699)
============================= ============================== ====================================

The worst setup path is a read-port input, ``axr1_arready`` into ``u_axr1.u_ar_slice.out_data[7]``, 5.8 ps inside
its port budget; the release's worst was a read-data input at +11.6 ps.
The top's margin is smaller than before because the placement read -206 ps before repair with every reset flop's
mux in, against -14 ps, and the clock stage and routing won back all but 5.8 ps.
The mutant survivors are the same three as before (21, 96 and 106).
The stacked figures are ``make stacked-ir`` on this run and the slice's.

An earlier run on the top of commit fcb74f9, whose slices took their reset from ``rst_n`` in ``scan_mode``, failed
``crossings`` and was stopped (run 2026-12-25_scan_muxes).
