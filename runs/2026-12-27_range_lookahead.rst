Rates across range boundaries with the walker's lookahead
=========================================================

Until commit 2a677e2 the index walker took a new range only once the last one's items had left its address
stages, so at every range boundary a slice waited for three round trips in series (the offsets, the index bytes,
then the first rows) behind the 64 rows of its request table.
Since that commit the list stage lets go of a range once its lists are complete without error and takes the next
one, while the decoder keeps its own copy of the current range and issues its items.
The index buffer appends the next range's bytes after the current range's, in the next 256-byte block of the
buffer, and an error in the index bytes of a range whose lists are complete takes only that range's records off
the bag queue.
At most two ranges are in the walker, so the lookahead is one range.

The figures below come from the benches' ranges run (slice) and the latency run's 256-bag phase (top), built from
commit 3b6bc53, with ``+round_trip=N`` for the other round trips.
The figures at LANES 16 come from a copy of the RTL with ``LANES`` set to 16 in ``sge_pkg``, built with the same
simulator command as sign-off's bench check; that copy is not in the project.
The short ranges come from the ranges run with its vectors replaced by 48 ranges of one 16-row bag (the same
generator, ``slice_range`` with ``wide_bag(run.rng, 16)``), also outside the project.

=========================================================  ===========  ===============  ==============  ======
Run                                                        Round trip   Before           After           Goal
=========================================================  ===========  ===============  ==============  ======
Slice, 12 ranges of one 256-row bag, LANES 8               400          16.80            16.00           16.32
Slice, same, LANES 8                                       100, 300     16.00, 16.00     16.00, not run  16.32
Slice, same, LANES 8                                       500          17.94            not run         16.32
Slice, same, LANES 8                                       600, 800     not run          16.00, 16.00    16.32
Slice, same, LANES 8                                       900, 952     not run          16.02, 16.05    16.32
Slice, same, LANES 16                                      100, 400     8.94, 11.6 (1)   8.09, 8.10      8.16
Top, workload in three 256-bag descriptors, LANES 8        800          4.45             4.00            4.08
Top, same, LANES 8                                         400, 952     4.07, 4.60       4.00, 4.00      4.08
Top, same, LANES 16                                        50 to 440    2.10 to 2.33 (1) 2.02            2.04
Slice, 48 ranges of one 16-row bag, LANES 8                100          23 (1)           15.92           16.32
Slice, same, LANES 8                                       200          not run          28.49           16.32
Slice, same, LANES 8                                       400          61 (1)           53.65           16.32
=========================================================  ===========  ===============  ==============  ======

(1) From the fault report that asked for the change; the other "before" figures are the benches on commit 081a7c8.

At LANES 16 the top's 256-bag phase gives 2.46 cycles a row at a round trip of 600 and 3.84 at 952, beyond the
440 cycles that 64 entries hide at that width, as the plan's Latency section expects.

Short ranges stay slow.
With one range of lookahead, the next range's lists can only start once the current range's lists are in, so each
range costs two list round trips plus some 58 cycles of the walker's own (858 cycles a range at a round trip of 400).
A range whose items issue faster than that waits at its end: at LANES 8 and a round trip of 400 cycles, a range of
fewer than some 50 rows.
The benches' runs use ranges of 256 rows (slice) and of 20 or 64 bags (top), which the lookahead covers.
Deeper lookahead (several ranges' offsets in flight at once) was not tried.

Not run: the other runs of both benches at LANES 16, and gate-level runs of the LANES 16 copy.
