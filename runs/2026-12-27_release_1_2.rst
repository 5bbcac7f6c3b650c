Release run 1.2: make signoff from a fresh clone, and the two whole runs after it
================================================================================

Command: ``make signoff`` in a fresh clone of commit 1af8aed, with ``build/`` a new, empty folder and the lock folder
beside the clone, started 2026-12-27 08:31 UTC.
It rebuilt both levels from synthesis to GDS, built the hand-off views, ran the whole sign-off of the slice and the
project's own checks.
CI's lanes on a clean clone of the same commit ran beside it until 09:35 UTC and were then stopped to leave memory
for the sign-off runs.

An earlier start on commit c86a094 was stopped at 08:00 UTC, once CI on that commit failed the four-state reset test
of the slice's routed netlist (``axr_arvalid`` and ``busy`` unknown after the release). Commit 0ba41c9 gives the
offset list's position registers a reset, and commit 1af8aed rounds the die width down, since the routed top on the
larger die measured 61.58% against 62%.

Steps as ``build/signoff_summary.txt`` gives them::

    Sign-off of commit 1af8aede2b012c9d9ef5c0d05164311bb32a414c, started 2026-12-27 08:31 UTC
    PASS  make gds-slice (3 min)
    PASS  make gds-top (18 min)
    PASS  make handoff (1 min)
    FAIL  make signoff-run-sge_slice: SIGNOFF FAIL sge_slice (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record (30 min)
    FAIL  make signoff-run-sge_top: no verdict line (0 min)
    PASS  make scan-flush NETLIST_STAGE=final (0 min)
    PASS  make clamps-netlist NETLIST_STAGE=final (0 min)
    PASS  make iso-netlist NETLIST_STAGE=final (1 min)
    PASS  make flat-timing (28 min)
    FAIL  make stacked-ir (0 min)
    PASS  make idle-power-block (38 min)
    PASS  make measure (0 min)
    PASS  make reset-test NETLIST_STAGE=final (0 min)
    10 passed, 3 failed

The slice's rtl check failed on the walker's range table::

    FAIL  rtl          5 of 6 items passed, 1315 s
            fail registers: 400 of 20810 registers' next states differ from the RTL: u_walker.decode_table_base[16], ...
            note: 40 registers of the RTL have no partner: u_walker.range_off_addr[3][1], u_walker.range_off_addr[3][0], ...
            note: 40 registers of the final netlist have no partner: u_walker.range_off_addr[0][38], u_walker.range_off_addr[0][39], ...

``range_table_base`` and ``range_off_addr`` are arrays of vectors declared ``[39:8]`` and ``[39:2]``.
The check numbers their bits from 0 in the RTL, while synthesis keeps the declared index, so it paired each register
with the one 8 or 2 bits away.
``make equiv-slice NETLIST_STAGE=final`` proves the same netlist equal to the RTL.
Commit 298c333 lists the two arrays under ``[[retimed]]`` in ``signoff/sge_slice.toml``.
The top's run was stopped as soon as it began, since its levels check needs a slice run that says PASS, and the
stacked IR step then found no top run to read.
The committed bump feeds of the top still held the positions of the earlier die of 558.360 um, so commit ba5fe94
regenerates them with ``make power-sources`` on this layout before the top's run.

The two whole runs were then made in the same clone and build, after ``git pull`` to those commits, with nothing
rebuilt (the layouts' stamps were unchanged):

=========================================  ==========  =======================================================  ========
Command                                    Commit      Verdict                                                  Time
=========================================  ==========  =======================================================  ========
``make signoff-run-sge_slice``             298c333     SIGNOFF PASS sge_slice: 28 passed                        37 min
``make signoff-run-sge_top``               ba5fe94     SIGNOFF PASS sge_top: 29 passed                          38 min
``make stacked-ir``                        ba5fe94     PASS, 8 of 8 rail and instance pairs within 2.4%         0 min
=========================================  ==========  =======================================================  ========

In the slice's run the rtl check reads::

    PASS  rtl          6 of 6 items passed, 616 s
    registers: 20853 of 20853 registers' next states proved equal to the RTL

Both GDS files are byte for byte those of the working tree's build (sha256 ``0f6b6350f5916486...`` for the slice,
``4a42f9bb483db7d0...`` for the top).
No single ``make signoff`` of one commit gave SIGNOFF PASS at every step on these layouts.
CI on a clean clone of commit 7b73505 (the layouts' inputs of 1af8aed with the slice's ``[[retimed]]`` entry and the
new bump feeds) passed 36 of 36 stages in 25 min with the same GDS bytes.

Figures
-------

================================ ============================ ===========================================
Figure                           sge_slice                    sge_top
================================ ============================ ===========================================
Verdict                          SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
Setup, worst (SS)                +38.1 ps                     +21.0 ps
Hold, worst (FF)                 +10.1 ps                     +6.6 ps
Power (TT, workload)             108.4 mW                     470.4 mW with the slices
IR drop, own cells               VDD_SW 0.41%, VSS 0.40%      VDD_AO 0.92%, VDD_SW 1.06%, VSS 1.10%
Mutants, all / control           29 of 30, 16 of 20           29 of 30, 17 of 20
Port register skew (func, SS)                                 30.2 ps (at most 45.45)
Die area                         33,912 um\ :sup:`2`          159,278 um\ :sup:`2`
Synthesised cells                73,621                       26,268
================================ ============================ ===========================================

Mutant survivors: slice 11, 91, 97, 100 and 109; top 17, 98, 105 and 108.
The plan's section Equivalent mutants argues slice 11, 91, 97 and 109 and top 98; slice 100 and top 17, 105 and 108
are not argued and no test kills them.

The project's own checks on the final netlists and layouts:

- Scan flush: the slice's 16 chains, and the whole block's 9 top chains and 64 slice chains, pass.
- Clamp check: 912 clamped bits, 0 failures; isolation test: 4 seeds pass.
- Flat timing of the top with its four slices: func and iso at SS setup +8.4 ps, hold +29.2 ps; at FF setup
  +197.2 ps, hold +8.6 ps; shift hold +25.5 ps (SS) and +8.6 ps (FF); no failing endpoint.
- Stacked IR drop: VDD_SW 1.456% to 1.469%, VSS 1.113% to 1.197% against 2.4%.
- Idle power of the whole block: 12.35 mW at idle against 230.8 mW at full gather, 5.4% against 15%.
- Measurements: slice 67.82%, top region 63.05%, outline 2.0000:1, channels 11.976 um with no cells, SLVT 2.98%.
- Four-state reset test: both levels on the RTL and on the routed netlists.

Not run
-------

The hand-off's SDC check (``make handoff-sdc-bad``) and the other failing cases run in CI, not in the release.
The top's run and ``make stacked-ir`` were not run at commit 1af8aed itself.
