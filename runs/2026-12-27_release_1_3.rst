Release run 1.3: make signoff from a fresh clone of commit 5232fc6
=================================================================

Command: ``make signoff`` in a fresh clone of commit 5232fc6, with ``build/`` a new, empty folder and the lock folder
beside the clone, started 2026-12-27 15:08 UTC.
It rebuilt both levels from synthesis to GDS, built the hand-off views, ran both whole sign-off runs and the
project's own checks, and every step passed.

Commit 5232fc6 adds the result buffer of two bags at LANES 16 (commit 096a7ff) and the benches' new latency set and
rready check to the layouts' inputs of Release 1.2.
At LANES 8 synthesis gave byte for byte the netlists of commit 1af8aed (slice ``1dc1a85b...``, top ``104b75a5...``),
so every layout stage rebuilt the same databases, and both GDS files are byte for byte those of Release 1.2 (sha256
``0f6b6350f5916486...`` for the slice, ``4a42f9bb483db7d0...`` for the top).

An earlier start on commit 91cd4a6 was stopped after nine minutes, once the bench's bound on a fall of ``rready``
was found to be 12 cycles rather than 37 (commit eb438a9).

Steps as ``build/signoff_summary.txt`` gives them::

    Sign-off of commit 5232fc65abe324d461c0546bd5bab256ff39ac88, started 2026-12-27 15:08 UTC
    PASS  make gds-slice (3 min)
    PASS  make gds-top (20 min)
    PASS  make handoff (1 min)
    PASS  make signoff-run-sge_slice: SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (30 min)
    PASS  make signoff-run-sge_top: SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (38 min)
    PASS  make scan-flush NETLIST_STAGE=final (0 min)
    PASS  make clamps-netlist NETLIST_STAGE=final (0 min)
    PASS  make iso-netlist NETLIST_STAGE=final (0 min)
    PASS  make flat-timing (22 min)
    PASS  make stacked-ir (0 min)
    PASS  make idle-power-block (37 min)
    PASS  make measure (0 min)
    PASS  make reset-test NETLIST_STAGE=final (0 min)
    13 passed, 0 failed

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
Mutants, all / control           29 of 30, 16 of 20           28 of 30, 17 of 20
Die area                         33,912 um\ :sup:`2`          159,278 um\ :sup:`2`
Synthesised cells                73,621                       26,268
================================ ============================ ===========================================

Every timing, power, IR and area figure equals that of Release 1.2, as the same GDS gives.
The benches' figures at LANES 8 are those of Release 1.2 too: the workload run 3.94 cycles a row, the 256-bag
descriptors 4.000 at 800 cycles, four-bag descriptors of 48 rows 16.02 on every port, the slice's ranges run 16.00
on both sets, and the status run's 44 reads.

Mutant survivors: slice 11, 91, 97, 100 and 109, the same as in Release 1.2; top 15, 18, 98, 105 and 108.
The top's draw changed with the RTL's text: 15 and 18 are new, and 18, like Release 1.2's 17, holds bit 13 of a
``u_slice0`` list read address at 0::

    note: survivor 15 (all): rtl/sge_pool_result.sv:157: '!meta_empty' stuck at 0 in '!meta_empty || (entry_reserved != '0)', in the logic of u_slice1.u_adder.u_result.busy
    note: survivor 18 (all): rtl/sge_walker_fetch.sv:224: u_slice0.u_walker.u_fetch.ar_addr[13] stuck at 0 in 'if (state == FETCH_PLAN && !ar_valid) begin', in the logic of u_slice0.u_walker.u_fetch.ar_addr (Yosys's $mux, pin A, bit 13 of 40)

The plan's section Equivalent mutants argues slice 11, 91, 97 and 109 and top 98.
Slice 100 and top 15, 18, 105 and 108 are not argued and no test kills them.
Mutant 15 lets ``u_slice1`` report itself idle while its result buffer holds only a range token that the chain
has not taken yet. Its descriptor is still in flight then, so ``drained`` stays low and a power-down waits as it
should; only a STATUS read in that window shows ``slice_busy[1]`` at 0, and no bench run compares such a read with
a reference.

The project's own checks on the final netlists and layouts:

- Scan flush: the slice's 16 chains, and the whole block's 9 top chains and 64 slice chains, pass.
- Clamp check: 912 clamped bits, 0 failures; isolation test: 4 seeds pass.
- Flat timing of the top with its four slices: func and iso at SS setup +8.4 ps, hold +29.2 ps; at FF setup
  +197.2 ps, hold +8.6 ps; shift hold +25.5 ps (SS) and +8.6 ps (FF); no failing endpoint.
- Stacked IR drop: VDD_SW 1.456% to 1.469%, VSS 1.113% to 1.197% against 2.4%.
- Idle power of the whole block: 12.35 mW at idle against 230.8 mW at full gather, 5.4% against 15%.
- Measurements: slice 67.82%, top region 63.05%, outline 2.0000:1, channels 11.976 um with no cells, SLVT 2.98%.
- Four-state reset test: both levels on the RTL and on the routed netlists.
- Hand-off: clock latencies of 563.8, 406.0 and 314.6 ps for ``clk`` and 163.4, 114.0 and 85.8 ps for ``pclk`` at
  SS, TT and FF.

CI (``bash .ci/run`` on a clean clone of commit 5232fc6 with an empty HOME) passed 36 of 36 stages in 30 min and
rebuilt both GDS files byte for byte.

Not run
-------

The failing cases of the project's checks and ``make bench-lanes16`` run in CI, not in the release.
LANES 16 has no layout.
