CI in phases of side-by-side lanes
==================================

CI ran its 30 stages one after the other in 66 to 70 min (clean clones of commits 01f3b2e and f7d34c4).
Commit 9559565 runs them from a schedule in the Makefile (``TEST_SCHEDULE``) through ``scripts/run_stages.py``:

- phase 1: the memories' timing views, which both lanes of phase 2 read;
- phase 2: the model tests, both benches and the coverage and mutants of both levels (six sign-off jobs) beside
  synthesis, placement, routing and GDS of both levels (eight threads);
- phase 3: four lanes of the checks on the synthesised, placed and routed levels.

Every stage still runs, whatever the stages before it gave, and the last line counts them.
Each stage's output goes to its own log under ``build/ci``, printed whole when the stage ends.
The content stamps now write a copy per make process before they compare it, since lanes that read the same stage
weigh its stamp side by side.
Two stages are new: ``views`` (before, the first bench built the views) and ``stages-bad``, in which the runner
must count a failing stage and must stop before any stage on a schedule that leaves out, repeats or invents one.

Run
---

``bash .ci/run`` on a clean clone of commit 9559565 with an empty HOME, started 2026-12-26 12:32 UTC, while the
release run's ``make signoff`` (eight threads) routed the top and then ran the slice's whole sign-off on the same
machine (15 cores)::

    [  0:00] phase 2: model-test bench mutants | place-top gds-slice gds-top
    [  2:06] bench passed in 2 min 4 s
    [  4:52] place-top passed in 4 min 52 s
    [ 10:12] gds-slice passed in 5 min 19 s
    [ 19:31] gds-top passed in 9 min 18 s
    [ 20:37] mutants passed in 18 min 30 s
    [ 20:37] phase 3: early-slice early-top idle-power-block-bad | early-placed | check-floorplan ... stages-bad | scan-flush ... flat-timing-bad
    [ 25:56] early-top passed in 2 min 7 s
    [ 29:38] early-placed passed in 9 min 0 s
    [ 31:06] idle-power-block-bad passed in 5 min 10 s
    [ 31:52] flat-timing-bad passed in 8 min 33 s
    32 passed, 0 failed

The whole CI job, packages included, took 32 min, against 66 to 70 min serially.
Both GDS files are byte for byte those that runs 2026-12-26_sge_slice_bench_signoff and
2026-12-26_sge_top_bench_signoff judged (sha256 ``9a102e8b...`` and ``d94eefd3...``).

Before this run, phase 3 alone was run on a build in which every stage before it was up to date: 32 passed in
8 min 46 s.

Weakness: when a layout stage of phase 2 fails, several lanes of phase 3 ask make for the same missing layout at
once and each starts the failing stage again, side by side; their results are then not to be trusted beyond the
first failure.

Second run, on an idle machine
------------------------------

``bash .ci/run`` on a clean clone of commit 42a2853 (README and records since commit 9559565) with an empty HOME,
started 2026-12-26 16:37 UTC with nothing else running::

    [ 13:14] gds-top passed in 7 min 8 s
    [ 17:49] mutants passed in 15 min 45 s
    [ 26:06] early-placed passed in 8 min 16 s
    [ 28:20] idle-power-block-bad passed in 6 min 27 s
    [ 28:43] flat-timing-bad passed in 8 min 53 s
    32 passed, 0 failed

The job took 29 min with its packages, and both GDS files again had the bytes above. The mutants of phase 2 now set
its length; the layout lane ended 4.5 min before them.
