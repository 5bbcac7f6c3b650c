Benches: rates across range boundaries at LANES 16 and for short ranges
======================================================================

The walker fetches the lists of one range ahead, and only once the current range's lists are complete.
At LANES 16 the row bursts fill the read port, so in an AR-order memory a list read waits behind the rows requested
before it, and the next range's offsets and index bytes arrive too late to keep the slice at 8 cycles a row.
At LANES 8 a range of 48 rows issues in less time than the two list round trips that the next range needs, so the
slice waits at every boundary even though four descriptors in flight would cover it.
The mend of the walker is separate work. These tests fail on the RTL of this branch and are meant to pass once it
lands.

What the benches now run
------------------------

``sge_pkg`` takes ``LANES`` from the macro ``SGE_LANES`` where a bench build defines it, and is 8 otherwise, so
synthesis and sign-off are unchanged.
``make bench-lanes16`` builds both benches at LANES 16 and runs them in Verilator and in the four-state simulator,
with logs in ``build/bench_lanes16``.
One run alone is, for example, ``BENCH_LANES=16 BENCHES=sge_slice_tb SLICE_RUNS=ranges,list_first bash
tools/run_bench.sh``.
The memory model takes ``+list_first``, under which a due list burst leaves ahead of waiting row bursts.
It honours ``rready`` on every beat: a beat is held until taken, whatever its ID, and the trains run, which drops
``rready`` for 894 cycles, passes its data checks.

=====================================  ====================================================================================
Test                                   Stimulus and limit
=====================================  ====================================================================================
Slice, ``+test=ranges``                Twelve one-bag ranges of 256 rows of 2- and 3-byte indices, then twelve whose
                                       indices are mostly of three bytes (some 740 bytes a range), each set timed on
                                       its own. A row read every 1.02 x 128 / LANES cycles at most between 20% and 80%
                                       of the set's rows. ``make bench-lanes16`` runs it at 100 and 400 cycles and at
                                       400 with ``+list_first``.
Top, ``+test=latency``, 256-bag phase  The workload in three descriptors of 256 bags at 800 cycles at LANES 8 and 400
                                       at LANES 16. At LANES 16 a second set follows whose four ranges have the same
                                       rows, with indices mostly of three bytes. A row every 1.02 x 32 / LANES cycles.
Top, ``+test=latency``, short ranges   Descriptors of four bags, one a slice, queued and then dispatched: 20 of 48-row
                                       bags at 400 cycles (LANES 8), 16 of 112-row bags at 200 and 16 of 176-row bags
                                       at 400 (LANES 16). Every port issues a row every 1.02 x 128 / LANES cycles at
                                       most between 20% and 80% of its own rows. At LANES 8 ``+short_range_figures``
                                       adds 32-row bags at 400 and 16-row bags at 200 and 400, printed only.
=====================================  ====================================================================================

Both sets of the ranges run and all phases of the latency run use fixed round trips with no jitter or interleaving.
The existing stimulus at LANES 8 is unchanged: every run that was there before prints the same lines as on commit
dd4321a, the 256-bag rate now to three places, and the new sets and phases come after it.
The slice's mutants are caught as before, 29 of 30 and 18 of 20 with survivors 11, 99 and 109
(``signoff run -j 4 signoff/sge_slice.toml --only coverage,mutants``).

On the current RTL
------------------

Slice at LANES 16, ``make bench-lanes16``::

    ranges, round trip 400 cycles: a row read every 8.10 cycles, goal 8.16
    ranges of three-byte indices, round trip 400 cycles: a row read every 9.56 cycles, goal 8.16
    BENCH FAIL ranges, cycle 56473, 51391.9 ns: ranges of three-byte indices: a row read every 9.56 cycles, above 8.16

Top at LANES 16::

    descriptors of 256 bags, round trip 400 cycles: a row issued every 2.022 cycles, goal 2.04
    descriptors of 256 bags, three-byte indices, round trip 400 cycles: a row issued every 2.046 cycles, goal 2.04
    four bags of 112 rows, round trip 200 cycles, 16 descriptors: a row read every 9.66 9.57 9.56 9.26 cycles at ports 0 to 3, goal 8.16
    four bags of 176 rows, round trip 400 cycles, 16 descriptors: a row read every 10.23 9.83 10.60 9.87 cycles at ports 0 to 3, goal 8.16

Top at LANES 8, sign-off's bench check (``make bench SIGNOFF_JOBS=4``)::

    FAIL  bench        15 of 16 items passed, 47 s
            fail run/test=latency: BENCH FAIL latency, cycle 117270, 106716.3 ns: four bags of 48 rows, round trip 400 cycles: port 0 issues a row every 18.56 cycles, above 16.32

==========================================  ======  ===========  =========================  ======
Test                                        LANES   Round trip   Current RTL                Goal
==========================================  ======  ===========  =========================  ======
Ranges run, first set                       16      100, 400     8.09, 8.10                 8.16
Ranges run, three-byte set                  16      100, 400     8.29, 9.56, fails          8.16
Ranges run, list bursts first               16      400          8.08; 8.27, fails          8.16
Ranges run, both sets                       8       400          16.00, 16.00               16.32
256-bag phase                               16      400          2.022                      2.04
256-bag phase, three-byte set               16      400          2.046, fails               2.04
Four bags of 112 rows, every port           16      200          9.26 to 9.66, fails        8.16
Four bags of 176 rows, every port           16      400          9.83 to 10.60, fails       8.16
256-bag phase                               8       800          4.000                      4.08
Four bags of 48 rows, every port            8       400          18.53 to 18.66, fails      16.32
Four bags of 32 rows, every port, printed   8       400          27.23 to 27.33             16.32
Four bags of 16 rows, every port, printed   8       200, 400     28.41 to 28.57,            16.32
                                                                 53.41 to 53.57
==========================================  ======  ===========  =========================  ======

In Verilator the slice's ranges run takes 0.25 to 0.35 s at LANES 16 and 0.53 s at LANES 8 (0.21 s before), and the
top's latency run 4.1 s at LANES 16 and some 3 s at LANES 8 (2.1 s before, 4.1 s with the printed phases).

The four-state simulator gives the same figures as Verilator in every run.
The fault report measured 8.25 to 8.46 and 9.46 to 9.80 for the slice in AR order, 8.27 to 8.50 with list bursts
first, 2.054 and 2.104 for the 256-bag workload at 305 and 394 cycles, and 17.8 to 17.9, 27.0, 28.8 and 54.2 for
the 48-, 32- and 16-row ranges at LANES 8, on stimulus of its own.
The first set of the ranges run and the first 256-bag set meet the goal at LANES 16 at these round trips, so only
the three-byte sets show the fault there.
The share of three-byte indices sets the slice's rate at 400 cycles: 8.10 for the first set, where half of them
are of three bytes, and 9.05 with 80% and 9.85 with all of them in copies of the vectors outside the project.

The sign-off bench check now simulates 1.3 s for the slice (1.1 s before) and 8.0 s for the top (7.0 s).
``make bench-lanes16`` takes 2 min 50 s, of which the top's build is some 2 min.

Other runs at LANES 16
----------------------

All other runs of both benches pass at LANES 16 but two.
The top's backpressure run gives 2.24 cycles a row for bags of 8 rows against 2.12: its three descriptors give each
slice ranges of 64 rows, the same fault, and with ``+list_first`` the run passes at 2.07.
It stays in ``make bench-lanes16``.
The symmetry run fails at read 693, where port 0 issues a row 3 cycles after ports 1 to 3.
It rests on a write port that never holds the slices back, and its bags of 6 to 8 rows come about as fast as the
write port takes them at LANES 16.
With the same descriptor built of 12- to 16-row bags, in a copy of the vectors outside the project, it passes at both
widths, so the difference comes from the write port's back-pressure, which the run rules out, and not from a slice
that reads unlike the others.
``make bench-lanes16`` leaves it out.

Not checked
-----------

The walker's mend was not available, so no test was seen to pass on a mended design, and the three-byte 256-bag set
fails by only 0.006 cycles a row.
Gate-level runs at LANES 16 were not made.
Round trips other than those above are not part of any test.
With ``+round_trip=N`` the ranges run's three-byte set gives 16.00 at 100 cycles, 16.14 at 800 and 19.04 at 952 at
LANES 8, and at LANES 16 and 440 cycles the first set gives 8.18 and the three-byte set 9.81, all on the current RTL.
Mutants and gate-level runs of the top were not run, because its latency run now fails by design, and the slice's
gate-level runs, whose ranges run is now twice as long, were not run either.

Later change
------------

The three-byte set of the latency run gave all four slices the same bags, and on the mended walker that set turned
out to measure the write port and not the range boundaries (record 2026-12-27_four_range_walker). It now gives each
slice its own sizes, as the first set does.
