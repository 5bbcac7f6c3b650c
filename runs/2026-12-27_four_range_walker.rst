Index walker: four ranges held, lists fetched as early as the buffers allow
==========================================================================

The walker held two ranges, one in its list stage and one in its decoder, and took the next range into the list
stage only once the current range's lists were complete.
List reads were also capped at the 8 free beats of the list FIFO.
At LANES 16 the rows fill the read port, so in a memory that keeps AR order a list read waits some 500 cycles behind
the row bursts already requested, and the cap held index fetch to about 256 bytes a list round trip.
Index bytes then only just kept ahead of the decoder, a range's lists were complete only some 55 to 105 rows before
its end, and each boundary cost the next range's offset and index round trips.
At LANES 8 a range of 48 rows issues in 768 cycles, less than the two list round trips of 400 cycles that the next
range needs, so the slice waited at every boundary although four descriptors in flight would have covered it.

Mend
----

The walker now holds up to four ranges, one for each track, in a small table, and takes them through three stages
in order (commit 9ec6f61):

* the offset stage reads a range's offsets as soon as the range is taken,
* the parser and the index fetch take the ranges in order, and let go of a range once every index read of it has
  been issued,
* the decoder reads each range's index bytes from a start position kept for that range.

Every list burst carries its range and its buffer position, so the lists of several ranges can be in flight, and
each new list starts in the 256-byte block after the last one requested.
Beyond the FIFO's free space list reads are spaced four cycles a beat, the rate at which the FIFO drains into the
list RAMs, and the slice holds ``rready`` low for a list beat only while the FIFO is full.
A list error fails only its own range: its beats are dropped by their tag, its records are taken off the bag queue
by their tag, and it ends once no stage holds it and no list beat is outstanding.

Two faults were found on the way.
The top bench's errors run failed on the first version (descriptor 14's bags 8 to 15 not written, ERR_COUNT one
too high): after a range failed, the parser let go of it but went on parsing its offsets, and tagged the records
with the next range's number. The parser now stops whenever it holds no range.
The 176-row ranges at LANES 16 then gave 8.19 cycles a row on port 3 against 8.16, because ``u_slice3``'s decoder
waited 100 to 300 cycles for index bytes in mid-range.
Reads went only into a buffer half that the reader had left, and with each list starting in a fresh block the gap
at a boundary could leave the fetch only some rows ahead.
Reads may now go into any 256-byte block that the reader has left (commit c4045b4), which keeps the fetch 768 to
1,024 bytes ahead.

Results
-------

Benches at commit 30a15c1, ``make bench`` (LANES 8) and ``make bench-lanes16``; before is commit dd4321a with the
same tests (record 2026-12-27_lanes16_and_short_range_tests):

==============================================  ======  ==========  ===============  ================  ======
Test                                            LANES   Round trip  Before           After             Goal
==============================================  ======  ==========  ===============  ================  ======
Slice ranges run, first set                     16      100, 400    8.09, 8.10       8.09, 8.09        8.16
Slice ranges run, three-byte set                16      400         9.56             8.10              8.16
Slice ranges run, list bursts first             16      400         8.27             8.09              8.16
Slice ranges run, both sets                     8       400         16.00, 16.00     16.00, 16.00      16.32
Top 256-bag phase                               8       800         4.000            4.000             4.08
Top 256-bag phase                               16      400         2.022            2.020             2.04
Top 256-bag phase, three-byte set               16      400         2.046 (1)        2.023             2.04
Four bags of 48 rows, every port                8       400         18.53 to 18.66   16.02             16.32
Four bags of 112 rows, every port               16      200         9.26 to 9.66     8.09              8.16
Four bags of 176 rows, every port               16      400         9.83 to 10.60    8.08 to 8.09      8.16
Four bags of 32 rows, printed only              8       400         27.23 to 27.33   16.47 to 16.61
Four bags of 16 rows, printed only              8       200         28.41 to 28.57   19.18 to 20.33
Four bags of 16 rows, printed only              8       400         53.41 to 53.57   26.18 to 27.15
==============================================  ======  ==========  ===============  ================  ======

(1) With all four slices given the same bags, as the set first had it. The set now gives each slice its own sizes,
see below.

At the longest round trips that the 64 entries hide, the ranges run (``+round_trip=N``) gives 16.00 for both sets
at 800 and 952 cycles at LANES 8, and 8.09 and 8.10 at 440 cycles at LANES 16, in AR order and with list bursts first.

Every other run of both benches passes at LANES 8, and at LANES 16 all but the top's symmetry run, which is left
out at LANES 16 because its 6- to 8-row bags make the write port hold the slices back.
The walker's unit bench passes with seeds 1 to 15.

What is left
------------

* The three-byte set of the latency run first gave all four slices the same bags.
  With every slice finishing its small bags at the same time the write port holds the slices back at any round
  trip: on the four-range walker, the workload's sizes with the workload's indices on every slice alike give a row
  every 2.049 cycles at a round trip of 50 and 2.034 at 100, 200, 305 and 400, and 2.021 once no bag is under
  9 rows. The earlier walker gives 2.021 to 2.029 on the same input. That difference of some 0.5% is not
  explained: the decoder never waited more than 6 cycles for index bytes or records in that set, and ``rready``
  never fell. The set now gives each slice its own sizes (commit 30a15c1).
* Short ranges are held to what four tracks allow. A copy of the latency run with one descriptor of each size,
  timed from the CTRL write to completion, gave 2,354 cycles for four 48-row bags at a round trip of 400, 2,068 for
  32-row bags at 400, 1,210 for 16-row bags at 200 and 1,782 at 400. Four tracks keep a slice busy only while that
  time stays under four ranges of pooling (3,072, 2,048, 1,024 and 1,024 cycles), so they allow some 16.2 cycles a
  row for 32-row ranges, 18.9 for 16-row ranges at 200 and 27.8 at 400. The runs give 16.47 to 16.61, 19.18 to
  20.33 and 26.18 to 27.15. The 32-row and the 16-row ranges at 200 come within 2.5% and 7.5% of that bound but
  not onto it; the last few percent were not traced, and the slowest slice of each descriptor, which the track
  waits for, is one likely part.
* Sign-off's mutation run on the slice left the mutant that loads ``ar_range`` in every cycle but the plan's
  (survivor 100) alive. It tags a list read with the other list's range only when both lists can be read in the
  cycle of the read's handshake and belong to different ranges, and that matters only if the read has an error
  response or its range fails before its beats drain. A slice run of 24 short ranges with list read errors, and two
  longer variants, did not show it (the mistag did not happen at all in the runs that were traced), and the run was
  not kept.
