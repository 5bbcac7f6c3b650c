sge_slice whole sign-off with the trains run
============================================

Command: ``make signoff-run-sge_slice`` (``signoff run -j 8 signoff/sge_slice.toml --record``) at commit 01f3b2e,
started 07:49 UTC, 59 min, with a local CI run of the same commit beside it.
The slice's layout is unchanged since commit c5a40b5 (the GDS that run 2026-12-25_sge_slice_final_signoff judged).
What changed is the slice bench: the trains run (plan, section Slice testbench) and the read memory model's trains
mode, which is off in every other run.
The lock check passed, and the figures written to ``runs/signoff.csv`` are the same as before.

::

    PASS  bench        9 of 9 items passed, 271 s
    PASS  gatesim      12 of 12 items passed, 1478 s
    PASS  ir           2 of 2 items passed, 2189 s
    PASS  drc          3 of 3 items passed, 2385 s
    PASS  mutants      2 of 2 items passed, 2488 s
            note: survivor 9 (all): rtl/sge_pool_result.sv:93: bit 2 of 'entry_full[reserve_entry] <= 1'b1' stuck at 1, ...
            note: survivor 29 (all): rtl/sge_req_table.sv:341: 'resp_err[entry] & next_select[entry]' stuck at 0 ...
            note: survivor 98 (control): rtl/sge_reasm_bank.sv:51: u_table.u_reasm.u_bank0.push stuck at 1 ...
            note: survivor 107 (control): rtl/sge_pool_drain.sv:128: u_adder.u_drain.can_propose stuck at 1 ...
    PASS  clocks       10 of 10 items passed, 3508 s
    figures: bench_cycles_per_row=16.01 bench_lanes=8 synth_cells=69943 die_area_um2=32897 core_area_um2=32175
    cell_area_um2=13191 wire_length_um=5.3848e+05 power_mw=105.8 period_ns=0.909 setup_slack_ns=0.025407
    hold_slack_ns=0.011327 timed_endpoints=84343 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The trains run passed in the bench and in every gate-level run (synthesised and final netlists, from three random
starts and from all ones).

============================  ==============================  ==============================
Figure                        Run 2026-12-25 final sign-off   This run
============================  ==============================  ==============================
Bench runs                    5                               6 (trains added)
Mutants, all                  27 of 30 (0, 9, 29 survive)     28 of 30 (9, 29 survive)
Mutants, control logic        18 of 20 (98, 107 survive)      18 of 20 (98, 107 survive)
Setup / hold                  +25.4 / +11.3 ps                +25.4 / +11.3 ps
IR drop VDD_SW / VSS          0.46% / 0.44%                   0.46% / 0.44%
============================  ==============================  ==============================

Survivor 0 (``r1_valid`` left out of ``need0``) is caught by the trains run.
The four survivors left are the ones that the plan's section Equivalent mutants argues change no output; sign-off's
own proof did not decide them within its time.
