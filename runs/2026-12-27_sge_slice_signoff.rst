sge_slice whole sign-off of the new layout
==========================================

Command: ``make signoff-run-sge_slice`` (``signoff run -j 8 signoff/sge_slice.toml --record``) at commit 46792df,
started 02:35 UTC, 27 min, in the working tree's build.
The layout was built at commit 4aaa3d3 with ``make gds-slice`` (8 threads) and no slice input has changed since.
It is the first slice layout with the index walker that fetches the next range's lists ahead, the registered
STATUS fields (top only, so not in this level), and the SRAM derates on the kit's spread, which changed synthesis
(70,764 cells against 69,943) and the outline (124.632 x 265.140 um against 124.200 x 264.870 um).
The lock check passed.

::

    PASS  coverage     5 of 5 items passed, 146 s
    PASS  bench        10 of 10 items passed, 171 s
    PASS  slack        48 of 48 items passed, 345 s
            note: paths that touch fakeram7_128x64, fakeram_256x128, fakeregfile_64x64 are estimates: the timing
            views are typical only
    PASS  gatesim      14 of 14 items passed, 582 s
    PASS  ir           2 of 2 items passed, 827 s
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  mutants      2 of 2 items passed, 1123 s
            note: survivor 11 (all): rtl/sge_pool_result.sv:93: bit 2 of 'entry_full[reserve_entry] <= 1'b1' stuck at 1
            note: survivor 99 (control): rtl/sge_reasm_bank.sv:51: u_table.u_reasm.u_bank0.push stuck at 1 ...
            note: survivor 109 (control): rtl/sge_pool_drain.sv:128: u_adder.u_drain.can_propose stuck at 1 ...
    PASS  sdc          20 of 20 items passed, 1554 s
    figures: bench_cycles_per_row=16 bench_lanes=8 synth_cells=70764 die_area_um2=33045 core_area_um2=32321
    cell_area_um2=13507 wire_length_um=5.4863e+05 power_mw=106.74 period_ns=0.909 setup_slack_ns=0.041607
    hold_slack_ns=0.011218 timed_endpoints=84759 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup is +41.6 ps at SS, ``u_walker.range_idx_base[1]`` into ``u_walker.u_offsets.start_low[18]``, the index
list's start address.
Worst hold is +11.2 ps at FF, ``u_r_slice.skid_data[91]`` into the scan input of ``skid_data[81]``.
The slack of paths through the SRAMs rests on their typical views with the derates of the constraints, so it is an
estimate.
The bench's ten runs include the new ranges run (twelve one-bag ranges of 256 rows at a round trip of 400 cycles:
a row every 16.00 cycles, against 16.80 before the walker's change).
The three surviving mutants are the changes that the plan's section Equivalent mutants argues to be equivalent
(entry 2 marked full by an empty bag, bank 0's push in the slot address, ``can_propose`` in the empty step), drawn
under new numbers.

============================  ==============================  ==============================
Figure                        Run 2026-12-26 bench sign-off   This run
============================  ==============================  ==============================
Synthesised cells             69,943                          70,764
Die area                      32,897 um\ :sup:`2`             33,045 um\ :sup:`2`
Setup / hold                  +25.4 / +11.3 ps                +41.6 / +11.2 ps
IR drop VDD_SW / VSS          0.46% / 0.44%                   0.45% / 0.38%
Power (TT, workload)          105.8 mW                        106.7 mW
Mutants, all / control        28 of 30, 18 of 20              29 of 30, 18 of 20
Bench runs                    9                               10 (ranges added)
============================  ==============================  ==============================

Not run here: flat timing of the whole block, the stacked IR and the project's own layout checks, which are
recorded with the top.
