Scan flush of the whole block
=============================

The top's scan flush used to put a box in place of each slice, 16 chains of three stages that cleared while the
slice's ``rst_n`` was low.
It showed that no shifting flop of the top resets a slice (DR-26), but only through that model of a slice.
The flush now runs the top's routed netlist with the slice's routed netlist in all four slices, so the check reads
the slices' own flops.

Change
------

The top's bench drives the 64 slice chains through ``scan_in_s<N>`` and ``scan_out_s<N>``, each slice from the
slice's own chain list, and names them ``u_slice0.scan_in[0]`` to ``u_slice3.scan_in[15]`` in its messages.
Before the run, the slice's netlist is traced against its chain list just as in the slice's own flush.
The slice chains start first, and the top's chains start once every slice flop holds a checked bit (after 1,245
clocks).
Each slice chain is then checked over 3,072 bits, so it still takes checked bits when the top's chains end, about
1,690 clocks later, and the bench stops with an error if it does not.
A slice reset at any time while the top's flops shift therefore loses bits that the flush reads.
The boxes' count of slice resets is gone, and the failing case is judged by the chains alone.
The bench stops too on a chain list whose bus bit is not on the line of its own index, because it connects the
chains by position.

Results
-------

The flush of commit de864ff on the routed netlists of commit 9ce036e, at four build threads and one simulation
thread:

::

    scan flush sge_slice: PASS
    sge_slice: build 8 s, run 1 s
    u_pwr: 19 chain members, 19 of them reset flops, on chains scan_in_t[0] scan_in_t[1] scan_in_t[2] scan_in_t[4] scan_in_t[6] scan_in_t[7]
    scan flush sge_top: PASS, 9 top chains and 64 slice chains
    sge_top: build 21 s, run 1 s

    scan flush sge_slice: 2 chains FAIL
    the flush failed the 2 cut chains and no other, as it must
    scan flush sge_top: 0 top chains FAIL, 64 slice chains FAIL (u_slice0 to u_slice3: 16 16 16 16)
    sge_top: build 25 s, run 2 s
    the flush failed the slice chains of the top whose slices reset from the power controller, as it must

=================================  =============================  ===========================================
Figure                             Boxes                          Whole block
=================================  =============================  ===========================================
Slice chains at the top            64 of 3 stages                 64 of 1,235 to 1,245 members
Slice flops under the flush        192 box stages                 79,640 chain members
Bits checked per slice chain       2,048                          3,072
Top's build and run                4 s and under 1 s              21 to 25 s and 1 to 2 s
``make scan-flush``                27 s                           56 s
``make scan-flush-bad``            28 s                           62 s
Failing case at the top            0 top chains, 64 slice         0 top chains, 64 slice chains
                                   chains, 1,644 box resets
=================================  =============================  ===========================================

Verilator built the same whole-block bench in 321 s and passed it in a 3 s run.

In the failing case the slices already reset before the top's chains start, because the top's flops start from
random values and shift them from time 0.
The case alone therefore does not show a reset that comes only while the top's chains run.
It does show such resets all the same: 19 of the 64 slice chains lost more bits (up to 1,452 of 3,072) than the
1,245 that entered before the top's chains started.

Not checked here: the flush on placed netlists, since the placed netlists in the build were older than the chain
lists, and capture, which the flush never simulates.
