Benches: STATUS snapshots and rates across range boundaries
============================================================

Two faults of the current RTL now have tests in the project's own benches, and both fail on the RTL of this branch.

STATUS mixes one cycle's terms with registered ones.
``inflight`` comes from the dispatch's pop of the same cycle, while ``queue_count`` and ``drained`` change only at
the edge that ends it, so a read taken in the cycle of a dispatch from idle shows ``inflight`` and ``drained``
together.
The fix is to register STATUS's ``inflight`` (and ``slice_busy``) in step with the other two.
The top bench's status run (plan, section Status run) checks every STATUS read and sweeps the rail delay until a
dispatch falls on a read.

At a range boundary a slice waits for three round trips in series (offsets, index bytes, first rows), because the
walker takes a new range only when the last one's items have left it.
Only the 64 rows in the request table cover that wait, 1,024 cycles at LANES 8.
The fix is to fetch the next range's lists while the current range still issues rows.
The slice bench's ranges run and a new phase of the top bench's latency run measure the row issue rate across
boundaries (plan, section Latency).

Method
------

Both benches were built with Verilator as the sign-off bench check builds them (``tools/run_bench.sh``, which also
runs them in the four-state simulator with the same figures), and the sign-off bench check was run with
``make bench SIGNOFF_JOBS=4``.
Other round trips were set with ``+round_trip=N``.
The STATUS fix was tried on a copy of the RTL outside the tree, with STATUS's ``inflight`` taken from a register of
the previous cycle's ``inflight`` and ``slice_busy`` from a register of the previous cycle's clamped busy, forced to
0 while ``iso_en`` is 1.

Status run on the current RTL::

    BENCH FAIL status, cycle 2129, 1938.2 ns: power-up with three queued, read 0: STATUS 00030303, inflight and drained together
    BENCH FAIL status, cycle 2129, 1938.2 ns: power-up with three queued, read 0: STATUS 00030303, inflight with all 3 descriptors pushed still queued
    BENCH FAIL status, cycle 6683, 6082.4 ns: power-up 2, read 0: STATUS 00030301, inflight and drained together
    BENCH FAIL status, cycle 6683, 6082.4 ns: power-up 2, read 0: STATUS 00030301, inflight with all 1 descriptors pushed still queued
    status: the dispatch met STATUS read 0 at a rail delay of 2 cycles, which gave 00030301; 45 reads in all
    BENCH FAIL 4 failures

With the STATUS fix in the copy::

    status: the dispatch met STATUS read 0 at a rail delay of 2 cycles, which gave 00030201; 45 reads in all
    BENCH PASS

Rates on the current RTL::

    ranges, round trip 400 cycles: a row read every 16.80 cycles, goal 16.32
    descriptors of 256 bags, round trip 800 cycles: a row issued every 4.45 cycles, goal 4.08

Results
-------

==============================  ===========  ===============================  ==========================  ==============
Run                             Limit        Current RTL                      STATUS fix in a copy        Verilator
==============================  ===========  ===============================  ==========================  ==============
``+test=status`` (top)          no fault     fails: 00030303, then 00030301   passes                      0.1 s, 7 us
``+test=ranges`` (slice)        16.32        16.80 cycles a row, fails        not affected                0.4 s, 48 us
``+test=latency`` (top)         4.08         4.45 cycles a row, fails         not affected                2.4 s, 81 us
==============================  ===========  ===============================  ==========================  ==============

The latency run took 0.65 s before its new phase, and the top's twelve runs now take 7.0 s together in the sign-off
bench check (the slice's seven 1.1 s).
The earlier four phases of the latency run and every other existing run print the same lines as before.

The round trip of each rate test was chosen from these runs on the current RTL:

==================  =====================  =======================
Round trip          Slice, ranges run      Top, 256-bag phase
==================  =====================  =======================
100 to 300 cycles   16.00                  not run
400 cycles          16.80                  4.07
500 cycles          17.94                  not run
600 cycles          not run                4.26
800 cycles          not run                4.45
952 cycles          not run                4.60
==================  =====================  =======================

The top phase runs at 800 cycles, since 400 passes today and 952 leaves a mended slice no margin on its row reads.
At 800 the 64 entries still cover the rows' round trip and the 72 cycles of the slice's own stages.

Not checked
-----------

No read of the current RTL showed ``drained`` with ``slice_busy`` other than 0, so that check has not been seen to
fail, and a fix of ``inflight`` alone would pass the status run.
The walker fix was not available, so the ranges run and the latency phase were not seen to pass on a mended design.
Gate-level runs and mutants of the new runs were not run, because they fail with the RTL as it is.
