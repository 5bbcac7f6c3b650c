Release run 1.1: make signoff from a fresh clone
================================================

Command: ``make signoff`` in a fresh clone of commit e18b02b, with ``build/`` a new, empty folder, an empty
``HOME`` and the lock folder beside the clone, started 2026-12-26 12:17 UTC.
It rebuilt both levels from synthesis to GDS, built the hand-off views, ran the whole sign-off of both levels,
slice first, and ran the project's own checks on the final netlists and layouts.
CI's lanes (a clean clone of commit 9559565) ran beside it from 12:32 to 13:04 UTC, while the top was routed and
the slice's sign-off began.

Both GDS files are byte for byte those that runs 2026-12-26_sge_slice_bench_signoff and
2026-12-26_sge_top_bench_signoff judged in the working tree (sha256 ``9a102e8b512ad688...`` for the slice,
``d94eefd3eaebc632...`` for the top), so the layouts are those of commits c5a40b5 (slice) and 9ce036e (top).

Steps as ``build/signoff_summary.txt`` gives them::

    Sign-off of commit e18b02b81db1b241ff4e27c0dd0101bf19403f88, started 2026-12-26 12:17 UTC
    PASS  make gds-slice (4 min)
    PASS  make gds-top (6 min)
    PASS  make handoff (0 min)
    PASS  make signoff-run-sge_slice: SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (58 min)
    PASS  make signoff-run-sge_top: SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (65 min)
    PASS  make scan-flush NETLIST_STAGE=final (0 min)
    PASS  make clamps-netlist NETLIST_STAGE=final (0 min)
    PASS  make iso-netlist NETLIST_STAGE=final (1 min)
    PASS  make flat-timing (46 min)
    PASS  make stacked-ir (0 min)
    PASS  make idle-power-block (56 min)
    PASS  make measure (0 min)
    PASS  make reset-test NETLIST_STAGE=final (0 min)
    13 passed, 0 failed

The run ended at 16:37 UTC, 4 h 20 min after it started.

Both sign-off runs passed their ``lock`` check (2 of 2 items).

Figures
-------

================================ ============================ ===========================================
Figure                           sge_slice                    sge_top
================================ ============================ ===========================================
Verdict                          SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
Setup, worst (SS)                +25.4 ps                     +12.5 ps
Hold, worst (FF)                 +11.3 ps                     +4.2 ps
Power (TT, workload)             105.8 mW                     460.5 mW with the slices
IR drop, own cells               VDD_SW 0.46%, VSS 0.44%      VDD_AO 0.75%, VDD_SW 1.09%, VSS 0.83%
Mutants, all / control           28 of 30, 18 of 20           30 of 30, 19 of 20
Port register skew (func, SS)    13.4 ps (at most 45.5)       21.0 ps (at most 45.5)
Die area                         32,897 um\ :sup:`2`          155,160 um\ :sup:`2`
================================ ============================ ===========================================

Every figure equals that of the working tree's runs 2026-12-26_sge_slice_bench_signoff and
2026-12-26_sge_top_bench_signoff.

The project's own checks on the final netlists and layouts:

- Scan flush: the slice's 16 chains, and the whole block's 9 top chains and 64 slice chains, pass.
- Clamp check: 912 clamped bits, 0 failures; isolation test: 4 seeds pass.
- Flat timing of the top with its four slices: func and iso at SS setup +10.3 ps, hold +31.9 ps; at FF setup
  +216.4 ps, hold +10.3 ps; shift at SS hold +31.7 ps, at FF hold +10.3 ps; no failing endpoint, all nets
  annotated.
- Stacked IR per rail and slice: VDD_SW 1.503% to 1.547%, VSS 1.133% to 1.264%, within 2.4%.
- Idle power of the whole block: 12.56 mW idle against 222.2 mW in full gather, 5.7% (at most 15%); the top's own
  cells idle at 12.45 against 23.36 mW.
- Layout measurements: 0 failed (channels 11.976 um, outline 2:1, SLVT share 1.67%, the drawn outline no larger
  than the one solved from the targets).
- Four-state reset test: the RTL and the routed netlist of each level pass.

After this commit
-----------------

Commits 9559565 and later change the Makefile's test target and its content stamps (a copy per make process), add
CI's stage runner with its failing cases, and change the README and records; no RTL, bench, constraint, layout
script or sign-off configuration changed, so this run stands for them.
