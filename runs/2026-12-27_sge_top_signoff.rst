sge_top whole sign-off of the new layout
========================================

Command: ``make signoff-run-sge_top`` (``signoff run -j 8 signoff/sge_top.toml --record``) at commit 51aec12,
started 03:05 UTC, 40 min, in the working tree's build, after run 2026-12-27_sge_slice_signoff had judged the slice's
GDS.
The top was laid out at commit 46792df with ``make gds-top`` (8 threads) on the slice's layout of commit 4aaa3d3.
It is the first top layout with the STATUS snapshot registers, the channel columns' supply bumps on VDD_AO, the SRAM
derates on the kit's spread, and the read ports of the mirrored slices placed east to west.
The lock check passed.

::

    PASS  electrical   19 of 19 items passed, 376 s
    PASS  slack        72 of 72 items passed, 382 s
    PASS  crossings    11 of 11 items passed, 388 s
    PASS  bench        16 of 16 items passed, 566 s
    PASS  gatesim      24 of 24 items passed, 674 s
    PASS  coverage     6 of 6 items passed, 736 s
    PASS  ir           3 of 3 items passed, 783 s
    PASS  clocks       24 of 24 items passed, 1062 s
    PASS  sdc          30 of 30 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1895 s
            note: survivor 97 (control): rtl/sge_walker_fetch.sv:267: 'index_remaining == 29'd0' stuck at 1, in the
            logic of u_slice3.u_walker.u_fetch.complete
            note: survivor 98 (control): rtl/sge_walker_decoder.sv:302: u_slice3.u_walker.u_decoder.u_item_slice
            .skid_valid stuck at 0 as the condition of 'if (advance) begin', ... stage2_index_high
            note: survivor 109 (control): rtl/sge_walker_fetch.sv:266: 'index_difference == 29'd0' stuck at 1, in the
            logic of u_slice1.u_walker.u_fetch.complete
    PASS  drc          3 of 3 items passed, 2213 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles_per_row=3.94 bench_lanes=8 synth_cells=26268 die_area_um2=1.5588e+05 core_area_um2=1.53e+05
    cell_area_um2=5371.5 wire_length_um=3.7656e+05 power_mw=464.1 period_ns=0.909 setup_slack_ns=0.015405
    hold_slack_ns=0.005354 timed_endpoints=53665 exceptions=17 excepted_endpoints=596 max_delays_ns=10.909
    row_rate_vs_plan=0.985
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup is +15.4 ps at SS, ``u_out.fill`` into ``u_out.aw_event_trk[0]``, and worst hold +5.4 ps at FF,
``axr1_rid[0]`` into ``u_axr1.u_r_slice.skid_data[259]``, a read-port input within its budget.
Port registers lie within 26.9 ps of the mean clock arrival at SS (at most 45.45 ps), the mean being 529.4 ps.
IR drop of the top's grid with each slice at its own run's power: VDD_AO 1.11% (7.75 mV, a buffer in the north
strip above ``u_slice2``), VDD_SW 1.14% (at ``u_slice1``), VSS 0.81% (at ``u_slice2``).
Slack through the SRAMs rests on their typical views with the constraints' derates, so it is an estimate; sign-off
says so for ``fakeram_256x128`` and ``fakeram_256x64``.
Mutants: 30 of 30 in the whole draw and 17 of 20 in control logic.
Survivor 98 is the stage-2 index reload that the plan's section Equivalent mutants argues, and 97 and 109 are the two
terms of the walker's ``complete`` that read delayed copies of ``index_difference``, argued in the same section.
The bench's sixteen items include the new status run and the latency run's 256-bag phase (4.00 cycles a row at a
round trip of 800 cycles, against 4.45 before the walker's change).

============================  ==============================  ==============================
Figure                        Run 2026-12-26 bench sign-off   This run
============================  ==============================  ==============================
Die area                      155,160 um\ :sup:`2`            155,880 um\ :sup:`2`
Setup / hold                  +12.5 / +4.2 ps                 +15.4 / +5.4 ps
IR VDD_AO / VDD_SW / VSS      0.75% / 1.09% / 0.83%           1.11% / 1.14% / 0.81%
Power (TT, workload)          460.5 mW                        464.1 mW
Mutants, all / control        30 of 30, 19 of 20              30 of 30, 17 of 20
Port register skew (SS)       21.0 ps                         26.9 ps
============================  ==============================  ==============================

The project's own checks on the same layouts, in the working tree's build after this run:

- ``make stacked-ir``: VDD_SW 1.579% to 1.587%, VSS 1.093% to 1.191%, within 2.4% (8 of 8).
- ``make flat-timing``: func and iso SS setup +14.6 ps, hold +19.7 ps; FF setup +222.4 ps, hold +8.7 ps; shift SS hold
  +25.4 ps, FF hold +8.7 ps; no failing endpoint, all nets annotated.
- ``make measure``: 0 failed (slice 67.60%, top region 62.71%, channels 11.976 um, outline 2.0000:1, SLVT 2.38%).
- ``make check-floorplan``: 0 failed at both levels (slice 16 chains of 1,249 to 1,251, top 8 clk chains of 946 to
  949 and one pclk chain of 81).
- ``make scan-flush NETLIST_STAGE=final``: pass at both levels, with the chain trace of commit 16e74db (the trace of
  the earlier commits stopped at a scan mux that repair rebuilt with two paths from the previous member).
- ``make clamps-netlist NETLIST_STAGE=final``: 912 clamped bits, 0 failures; ``make iso-netlist``: 4 seeds pass;
  ``make reset-test NETLIST_STAGE=final``: 4 runs pass.
- ``make clock-report``: 2,382 hold cells at the top.
- ``make handoff``: 6 slice and 9 top SDC files, each standing alone; partners' clock latency clk 520.4, 369.6 and
  283.4 ps and pclk 149.6, 102.8 and 76.3 ps at SS, TT and FF.
- ``make idle-power-block``: 12.46 mW at idle against 224.2 mW in full gather, 5.6% (at most 15%); the top's own
  cells 12.32 against 23.07 mW.
- ``make sram-paths``: every SRAM-launched and SRAM-captured path meets at SS and FF, the worst being hold into
  ``u_out.u_stage_ram1`` at FF (+8.8 ps) at the top and into ``u_table.u_reasm.u_reasm_ram3`` at FF (+15.5 ps) in
  the slice.

CI on a clean clone of commit 1a74b02 rebuilt both GDS files byte for byte (sha256 ``4f7faef7...`` and
``b23c0990...``) and failed the scan flush and its failing cases on the chain trace's limit; a clean clone of commit
1a6d204, with the trace mended, passed all 35 stages in 22 min with the same GDS bytes.
