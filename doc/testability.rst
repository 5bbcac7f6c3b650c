Testability measures
====================

Mahimahi-SGE is scanned by level. In the slice, and in the top around its four slices, every plain flop is
swapped for the kit's scan flop after the floorplan and stitched into chains, one domain a chain. The kit has no
scan flop with an asynchronous set or reset, so a reset flop joins a chain through an AO22 scan mux ahead of its
D pin. The mux step leaves a reset flop plain only where its D pin's placed slack at SS is below the setup's
``scan_mux_min_slack``, and the two stages of every synchroniser stay off the chains. A test sets and reads the
chain members directly. Logic that is reached only through the flops left off the
chains, through the isolation clamps or through the root clock gates must be set up over several capture cycles,
and some of it may need a test point.

To find out where, the project computes the SCOAP measures of Design for Testability, section 10.2.2 (Testability
Analysis), on the synthesised netlists, ``build/synth/sge_slice/synth.v`` and ``build/synth/sge_top/synth.v``.
The tables below are taken from the summaries ``runs/scoap/sge_slice.csv`` and ``runs/scoap/sge_top.csv``,
generated from the netlists whose sha256 begins with 8ad4646bf964 (slice) and 104b75a5b541 (top), and from the
placed levels' mux lists whose sha256 begins with 4357299e8c7d (slice) and e81cbeb6b191 (top).
Test points are the ad-hoc method of the same chapter, section 10.3.1 (Ad-Hoc Testing).
No test points have been added. This document says which points the figures call for.

Running it
----------

``make scoap`` runs ``scripts/scoap.py`` on both netlists and writes, for each level, every reported point to
``build/scoap/LEVEL/points.csv`` and the summary tables to ``build/scoap/LEVEL/summary.csv``. The summaries are
copied to ``runs/scoap/sge_slice.csv`` and ``runs/scoap/sge_top.csv``, whose first line names the script, the
netlist, the mux list and the start of their sha256. These are generated files and are not edited by hand. One
run of both levels takes under a minute and a quarter of a gigabyte.

The mux list is the placed level's ``build/pnr/LEVEL/scan_muxes.txt`` (``SCOAP_PNR`` sets another folder), so the
measures need a placed level as well as its netlist. Its lines read ``flop clock slack plain|mux``, with the D
pin's slack at SS in ps.

The script stops with an error on anything it cannot read, for example an unknown cell, a net that is read but
never driven, a malformed statement, a missing file or a mux list line that does not parse or names no reset
flop of the netlist. ``make scoap-bad`` runs it on the small netlists in ``tests/cases/scoap_bad``, and each
must fail with the message in its ``.expected`` file.

Method
------

Cell functions come from the kit's Liberty files. Every output ``function``, every ``ff`` group (next state,
clear and preset) and every integrated clock gate is turned into truth tables, and the script takes the prime
implicants of each. The measures are then the ones of the chapter:

* CC0 and CC1 of a gate output are the cheapest cube that sets the output, summed over its inputs, plus one.
* CO of a gate input is the CO of the output, plus the cheapest cube that makes the output follow that input,
  plus one.
* SC0, SC1 and SO count clock frames instead. They add nothing across a gate and one across a flop.

A flop off the chains carries the measures on sequentially, without a depth penalty of the project's own. Setting its
state costs the D value, a clock pulse and the clear and preset held inactive, or else an asynchronous clear or
preset alone. Observing its D costs the same pulse and the inactive clear and preset. A clock pulse costs CC0
plus CC1 of the clock net, so two at a clock port, and behind a clock gate it costs in addition CC1 of the
gate's enable.

The costs are minimised over the whole graph at once (Dijkstra's method extended to sums over alternatives),
so loops through flops off the chains are handled without unrolling. Note that SCOAP counts every reconvergent
path again. In a counter the cost therefore doubles with each bit. A figure of a million or more means that
the value is out of reach in a test of any practical length, not that it needs exactly that many steps.

Conventions
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Treatment
   * - Primary input
     - CC0 = CC1 = 1, SC0 = SC1 = 0
   * - ``scan_en``, ``scan_mode``
     - Held at 0 as in functional capture: CC0 = 1, CC1 infinite
   * - Primary output
     - CO = SO = 0
   * - Scan flop, and reset flop behind a scan mux
     - Pseudo input and output: its state has CC0 = CC1 = 1, and its D (with a reset flop's set and reset pins)
       has CO = 0
   * - SRAM macro, ``sge_slice`` black box
     - Outputs as primary inputs, inputs as primary outputs
   * - Flop off the chains
     - Sequential, as described under Method

Which flops are chain members is worked out from the netlist with the rule of the scan swap, and from the mux
list. A plain flop with a scan twin, clocked from a domain of ``scan_chains`` in the level's setup, becomes a scan
flop. A domain has room for 1,400 flops a chain, which all plain flops fit at both levels. A reset flop that the
mux list marks ``mux`` is a chain member too. The mux list holds the netlist's own names, so the two agree as long
as the placed level was built from the netlist that is measured. The measures work on the netlist without the
muxes, so the mux's own gate and the inverted ``scan_en`` on its A2 pin are not counted.

.. list-table:: Chain members and flops off the chains
   :header-rows: 1

   * - Level
     - Scan flops
     - Reset flops behind a mux
     - Left plain for slack
     - Synchroniser stages
   * - Slice
     - 19,352
     - 662
     - 0
     - 2
   * - Top
     - 6,889 (``clk``) and 43 (``pclk``)
     - 738
     - 0
     - 12

These are the counts that the floorplan check reads from the placed levels, whose chains hold 1,249 to 1,251
flops in the slice, 946 to 949 on each of the top's eight ``clk`` chains and 81 on its ``pclk`` chain. No
synchroniser stage lands on a chain at either level, and every other reset flop is behind its mux.

The macro convention is optimistic, because in capture an SRAM read gives what was written in an earlier cycle.
Logic fed only by macro outputs will look easier than it is until the memories have a bypass or a test of their
own. Holding ``scan_mode`` at 0 is pessimistic for the nets that it qualifies
(``u_iso.scan_iso_n``), which a test would run with ``scan_mode`` at 1.

Threshold
---------

A test point is called for where CC0, CC1 or CO reaches 100 behind a flop off the chains, a clamp enable or a
root clock gate. For a flop off the chains the limit applies to CC0 and CC1 at its D and CO at its output. A flop
whose D is tied (the first stage of a reset synchroniser, for example) is judged on CO alone, because its D is
constant by design.

Before the reset flops joined the chains most nets read under 50, and only 1 to 5 percent fell between 50 and 99,
so 100 sat above the logic that is set and read from scan flops through a few gates and below the logic that had
to wait for flops off the chains. The tables give the nets in each band before (netlists 08c7ea1de176 and
73709ecef196, reset flops off the chains) and now. The before figures come from the script as it was then, which
did not observe a chain member's clock pin. On the top netlist 3154290f5d8d that change moved three nets out of
the infinite CO band.

.. list-table:: Slice nets by their worse controllability and by observability
   :header-rows: 1

   * - Band
     - max(CC0, CC1) before
     - max(CC0, CC1) now
     - CO before
     - CO now
   * - 1 to 9
     - 47336
     - 59472
     - 13003
     - 25115
   * - 10 to 49
     - 15231
     - 12900
     - 27353
     - 22263
   * - 50 to 99
     - 1359
     - 564
     - 3573
     - 3697
   * - 100 to 999
     - 3508
     - 75
     - 5142
     - 429
   * - 1000 to 99999
     - 4571
     - 0
     - 2407
     - 8
   * - 100000 and over
     - 174
     - 0
     - 24
     - 0
   * - infinite
     - 32
     - 32
     - 31
     - 38

.. list-table:: Top nets by their worse controllability and by observability
   :header-rows: 1

   * - Band
     - max(CC0, CC1) before
     - max(CC0, CC1) now
     - CO before
     - CO now
   * - 1 to 9
     - 19143
     - 26705
     - 4868
     - 12235
   * - 10 to 49
     - 4544
     - 3218
     - 4114
     - 6284
   * - 50 to 99
     - 961
     - 19
     - 367
     - 15
   * - 100 to 999
     - 4109
     - 2
     - 3961
     - 3
   * - 1000 to 99999
     - 971
     - 0
     - 5828
     - 0
   * - 100000 and over
     - 208
     - 0
     - 116
     - 0
   * - infinite
     - 44
     - 42
     - 378
     - 368

The slice now has 73043 nets (72211 before) and the top 29986 (29980 before). Of them, 562 and 415 read 100 or
more in CC0, CC1 or CO, against 12457 and 13105 before. Nets with CO 0 (outputs, and inputs of chain members and
macros) fall in no band, which leaves 21493 nets out of the slice's CO column and 11081 out of the top's. Infinite
controllability means that a value needs ``scan_en`` or ``scan_mode`` at 1, and infinite observability that no path
reaches an output, a chain member or a macro. At the top all but five of the 415 are infinite.

No figure of 100 or more is behind a flop off the chains any more. The finite ones are wide AND trees between chain
members. The worst is the cone of ``u_walker.u_decoder.remaining_two`` in the slice, fed by some 540 flops, most of
them in ``u_walker.u_offsets.u_bag_queue`` (in netlist 08c7ea1de176, CC1 778 at its root and CO up to 1478 at its
inputs), and at the top two nets read CC1 and three CO between 100 and 999. The others lie in the comparators of
``u_table`` and ``u_adder``. SCOAP sums the cost of every input of such a gate, so these figures measure its width,
not a sequential depth, and a deterministic test sets each cone in one capture. They would matter for random
patterns only.

Results at the top
------------------

Clamp enables
~~~~~~~~~~~~~

The 912 clamp cells under ``u_iso`` take their enable from five nets, all copies of ``u_iso.iso_n`` or
``u_iso.scan_iso_n`` through buffers and inverters. The enable flop ``u_pwr.iso_n`` is now on a chain behind its
scan mux. Synthesis of the current top split the clamps over the three buffered copies as 283, 283 and 272 on
``_09205_``, ``_11225_`` and ``_11224_``, against 280, 279 and 279 on ``_19243_``, ``_09200_`` and ``_11242_``
before, so the table gives the three copies as one row.

.. list-table::
   :header-rows: 1

   * - Enable
     - Clamps
     - CC0 before
     - CC1 before
     - SC1 before
     - CO before
     - CC0 now
     - CC1 now
     - SC1 now
     - CO now
   * - Three copies of ``u_iso.iso_n``
     - 838
     - 7
     - 438
     - 54
     - 4 to 17
     - 4
     - 4
     - 0
     - 2 to 4
   * - ``u_iso.scan_iso_n``
     - 64
     - 9
     - 439
     - 54
     - 2
     - 6
     - 5
     - 0
     - 2
   * - ``u_iso.iso_n``
     - 10
     - 5
     - 436
     - 54
     - 6
     - 2
     - 2
     - 0
     - 4
   * - Flop ``u_pwr.iso_n`` (D)
     -
     - 20
     - 422
     - 51
     - 7
     - 8
     - 17
     - 0
     - 5

Opening the clamps (enable at 1) took more than 400 and 54 clock frames while ``u_pwr`` had to walk its state
machine to ON first. With ``u_pwr.iso_n`` loaded from the chain it costs 2 to 5 and no clock frame, and the slice
outputs are in view at the top in capture.

Root clock gates
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock gate enable
     - Enable flop
     - CC0 before
     - CC1 before
     - SC1 before
     - CO before
     - CC0 now
     - CC1 now
     - SC1 now
     - CO now
   * - ``u_cg_slice0.u_icg/ENA``
     - ``u_pwr.slice_clock_en[0]``
     - 5
     - 408
     - 54
     - 3
     - 2
     - 2
     - 0
     - 3
   * - ``u_cg_slice1.u_icg/ENA``
     - ``u_pwr.slice_clock_en[1]``
     - 5
     - 409
     - 54
     - 3
     - 2
     - 2
     - 0
     - 3
   * - ``u_cg_slice2.u_icg/ENA``
     - ``u_pwr.slice_clock_en[2]``
     - 5
     - 409
     - 54
     - 3
     - 2
     - 2
     - 0
     - 3
   * - ``u_cg_slice3.u_icg/ENA``
     - ``u_pwr.slice_clock_en[3]``
     - 5
     - 408
     - 54
     - 3
     - 2
     - 2
     - 0
     - 3
   * - ``u_cg_axr.u_icg/ENA``
     - ``u_pwr.axr_clock_en``
     - 146
     - 5
     - 0
     - 25
     - 2
     - 2
     - 0
     - 7

Every enable flop is on a chain now, so a capture pulse reaches the slices without the walk of the power state
machine. The test pin ``SE`` of every gate is ``scan_en``, which opens the gates in shift but not in capture.
Note that the read ports' flops behind ``u_cg_axr`` are all chain members now. A missing pulse there shows as the
loaded value shifted out in place of the captured one, and the script counts that path, which gives the enable its
CO of 7.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

Of the 750 flops with an asynchronous reset, only the 12 stages of the six synchronisers are off the chains, and
none of them reaches the limit (CC0 and CC1 at most 16, CO at most 20). Before, all 745 of the older netlist were off
the chains and 692 reached the limit. The groups are the instance paths with bit indices removed.

.. list-table::
   :header-rows: 1

   * - Group
     - Off before
     - Over 100 before
     - Off now
     - Over 100 now
   * - ``u_regs``
     - 344
     - 344
     - 0
     - 0
   * - ``u_out``
     - 171
     - 171
     - 0
     - 0
   * - ``u_dispatch``
     - 41
     - 41
     - 0
     - 0
   * - ``u_desc``
     - 39
     - 39
     - 0
     - 0
   * - ``u_pwr``
     - 19
     - 19
     - 0
     - 0
   * - Synchroniser stages
     - 12
     - 5
     - 12
     - 0
   * - 22 other groups
     - 119
     - 73
     - 0
     - 0

Results in the slice
--------------------

The slice has no clamps and no clock gates of its own. Before, 712 of its flops were off the chains: 626 with an
asynchronous reset and 86 plain copies in ``u_adder.g_lane[*].u_add`` (``stage2_*``) that did not fit 16 chains of
1,200. Now the copies are scan flops, 662 of the 664 reset flops are behind muxes, and only the two stages of
``u_reset_sync`` are off the chains. They read CC1 5 and CO 5.

.. list-table::
   :header-rows: 1

   * - Group
     - Off before
     - Over 100 before
     - Off now
     - Over 100 now
   * - ``u_table``
     - 226
     - 160
     - 0
     - 0
   * - ``u_walker.u_fetch``
     - 91
     - 91
     - 0
     - 0
   * - ``u_walker.u_offsets``
     - 84
     - 84
     - 0
     - 0
   * - ``u_adder``
     - 39
     - 39
     - 0
     - 0
   * - ``u_adder.g_lane.u_add``
     - 86
     - 0
     - 0
     - 0
   * - ``u_reset_sync``
     - 2
     - 0
     - 2
     - 0
   * - 25 other groups
     - 184
     - 162
     - 0
     - 0

With a mux gate of +60 ps
-------------------------

The first placements with the scan muxes left reset flops plain where the D pin's placed slack was under +60 ps:
5 in the slice (``u_walker.u_fetch.index_remaining``) and 56 at the top (mux lists 1d352412fef7 and 5384269d0f57).
Measured on the same netlists, none of the slice's five reached the limit, because the bits around them were chain
members. At the top eleven did: the upper bits of the event counters ``u_regs.err_count`` and
``u_regs.done_count`` (CC1 up to 1095, CO up to 559), of the power sequencer's ``u_pwr.step`` (CC1 up to 498) and
``u_desc.queue_count[6]`` (CC1 101). Their upper bits were set only by counting, over up to 45 frames, and the
event counters were observed only through the APB read data. A placement that leaves flops plain again must
therefore be measured again before the conclusion below is taken over.

Test points the figures call for
--------------------------------

None. With every reset flop outside the synchronisers on a chain, the clamp enables read CC1 of 2 to 5 and the root
clock-gate enables 2, against 436 to 439 and 408 or 409 before. No flop off the chains reaches the limit at either
level, and the only other figures of 100 or more are the wide AND cones described under Threshold, which a
deterministic test sets in one capture. The points that this document called for before (a control point on the
clamp enable, control points on the root clock-gate enables, and control and observation points on the counters
of ``u_regs``, ``u_out``, ``u_desc``, ``u_dispatch``, ``u_walker``, ``u_adder`` and ``u_table``) are no longer
needed.

Two caveats remain. The measures are taken on the synthesised netlists, without the muxes' own gates and the
inverted ``scan_en`` on their A2 pins. And a placement that leaves flops plain brings back the question, as the
figures with a +60 ps gate show. In that case an observation point, which loads no D path, is the only point that
fits, because a control point would sit on the same path that had no room for the mux.
