Pooling adder: the drain at LANES 16
====================================

At LANES 16 every row beat but those of a bag's first row reads the accumulator, so a bag leaves the read port free
for exactly the eight cycles that its drain needs.
The result buffer held one bag, and a bag that waited for the chain (the other slice of its chain, or the other
chain, had the write port) kept the next bag's drain off its entries.
The free read cycles of that bag's first row were then lost for good, the eight slots filled, and the adder waited
for a slot.
With every slice given the same bag sizes the slices finish their small bags close together, so the chains are busy
at the moments the drains need their entries.

We gave the result buffer two bags at LANES 16 (commit 096a7ff).
The drain reserves entry ``{bag, word}``, the bag alternating from one reservation to the next, the sender frees the
entries of its own bag in the same order, and the bag record queue holds four.
At LANES 8 a first row leaves sixteen free read cycles for the eight reads, and the buffer keeps one bag.
Synthesis of both levels at LANES 8 gives byte for byte the netlists of the layouts of commit 1af8aed (sha256
``1dc1a85b...`` for the slice and ``104b75a5...`` for the top), so the layouts and their GDS are unchanged.

The test
--------

The top's latency run at LANES 16 gathers a third set of three 256-bag descriptors, in which every slice takes the
same 64 bag sizes in its own order (3 bags each of 0, 1 and 64 rows, the other 55 spread over 4 to 27 rows, 16.1 to
16.6 rows on average), with indices of two and three bytes.
It runs at eleven fixed round trips, and the block must issue a row every 2.04 cycles at most between 15% and 85% of
the rows.
Both benches now also print each read port's longest fall of ``rready`` with a beat waiting and fail one over 12
cycles, the bound of the interface's List reads section.

Figures from the top bench at LANES 16 in Verilator, the RTL of commit 5820d72 with the new bench, against
``make bench-lanes16`` at commit 11622b4 (Verilator and the four-state simulator print the same figures):

===========  =================  =================
Round trip   One-bag buffer     Two-bag buffer
===========  =================  =================
50           2.036              2.021
94           2.038              2.021
153          2.041 (fails)      2.021
197          2.041 (fails)      2.021
220          2.041 (fails)      2.021
262          2.041 (fails)      2.021
309          2.041 (fails)      2.021
312          2.041 (fails)      2.021
353          2.041 (fails)      2.021
400          2.041 (fails)      2.021
440          2.041 (fails)      2.021
===========  =================  =================

::

    descriptors of 256 bags, the same sizes on every slice, round trip 309 cycles: a row issued every 2.041 cycles, goal 2.04
    BENCH FAIL latency, cycle 277028, 252096.3 ns: descriptors of 256 bags, the same sizes on every slice: a row every 2.041 cycles, above 2.04

The other sets of the latency run are unchanged: 2.020 and 2.023 on the two earlier 256-bag sets, 8.08 to 8.09 on
the four-bag descriptors of 112 and 176 rows.
The top's symmetry run failed at LANES 16 with the one-bag buffer (port 0's read 699 came 3 cycles after the others')
and passes with two, so ``make bench-lanes16`` now runs it.
The pooling adder's unit testbench passes at both widths in both simulators.

Falls of rready
---------------

The longest fall of ``rready`` with a beat waiting, over every run of ``make bench`` and ``make bench-lanes16`` at
commit 11622b4, was 3 cycles (the slice's latency run at both widths); most runs show 0 or 1.
With the list FIFO's writes into its RAM let through one cycle in sixteen, the slice's latency run fails the check
(``rready low for more than 12 cycles with a beat waiting``).

Not checked
-----------

The margin of the failing case is small: the one-bag buffer misses 2.04 by 0.001 cycle a row on this draw.
LANES 16 is built only in the benches, so the two-bag buffer has no layout and no gate-level run.
The 12-cycle bound is argued from the RTL: a write cycle of the oldest beat comes after at most two reads of its
RAM, and a cycle that starts a list is a write cycle. A model of one list buffer with its reader, searched over every
pattern of pops, list starts and available data, reaches 12 (reads and list starts alternating in pairs) and no
more, and the buffer's RTL driven with that pattern gives the same 12 cycles. Whether the whole walker can reach it
was not shown; a walker bench with list bursts bunched together gave falls of up to 6 cycles. Those runs were made
outside the project and are not in the tree.
