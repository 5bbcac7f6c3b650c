Floorplan
=========

The block is a 2:1 die with the four slices in a row along the south edge: ``u_slice0``, ``u_slice1``, the spine,
``u_slice2``, ``u_slice3``.
A north strip runs the full width above them.
``u_slice0`` and ``u_slice1`` stand in R0 and ``u_slice2`` and ``u_slice3`` in MY, so every slice's inner edge faces
the spine and all four are one layout.
The scripts under ``flow/`` build the floorplan from the synthesised netlists, and find every memory, gate and pin by
query.
The plan's Floorplan section derives the outline: slices of 126.360 x 268.380 um, a die of 564.408 x 282.204 um, a
north strip of 9.450 um, channels of 11.976 um and a spine of 30.696 um.
``flow/outline.tcl`` recomputes it whenever a netlist changes and writes ``build/pnr/outline.txt``.

The picture shows the placed top on an earlier outline, with its 7.6 um strip and 10 um channels; the routed top on
the present outline is in the README.

.. image:: images/sge_top_placed.png
   :width: 100%

Slice
-----

.. image:: images/sge_slice_placed.png
   :width: 40%

The slice is drawn in R0, where its outer edge is west and its inner edge east.
Data enter at the north edge, pass down through the reassembly buffer and the accumulators, and leave as results on
the inner edge, so the memories sit in two rows across the slice in that order.
The picture colours the walker blue, the request table orange, the adder green, the chain red and the read port's
register slices purple.
Grey cells carry no unit name: most are the lanes' adders.

* A strip of 24 rows along the north edge holds the read port's register slices next to their pins.
* The reassembly buffer's four ``fakeram_256x128`` stand below it, bank by bank.
  ``u_reasm_ram0`` (MY) and ``u_reasm_ram1`` (R0) face each other across a 28.9 um west channel, which holds bank 0's
  write buffer and read mux, and ``u_reasm_ram2`` (MY) and ``u_reasm_ram3`` (R0) face each other across the east one.
  The outer two sit flush with the core's sides.
* The two list buffers (``fakeram7_128x64``) stand back to back under the middle pair, their pins facing the same
  two channels, where the walker reads its lists.
* The eight accumulators (``fakeregfile_64x64``) form one row at y = 92.88 um, macro m above lanes 2m and 2m + 1.
  The outer two sit flush with the sides, and the middle six stand back to back in pairs, so four channels of
  14.4 um each serve the pins of two macros and their four lanes.
  Their rows, 10.4 um long between the halos, still get a tap at each end, since the end cap is the tap cell.
  The row splits the free area in two halves: the walker and the table above it, the lanes, the drain and the
  result buffer below.

Every memory's pins face at least 5 um of open core, on M4 along its west side in R0 or its east side in MY, with
room for hold buffers.
A memory's lower edge lies on a multiple of 2.16 um, which puts it on a row boundary and its pins on the M4 tracks.
Rows stop 2 um short of each memory.

Pins
~~~~

==============  =====  ========================================================================================
Edge            Layer  Pins
==============  =====  ========================================================================================
North           M5     West of the middle: the AR fields, the R control and ``axr_rdata[127:0]``.
                       At the middle: ``clk`` and ``rst_n``, under the root clock gate in the top.
                       East of the middle: ``axr_rdata[255:128]``, ``scan_en``, ``scan_mode``, the scan ports,
                       ``busy`` and ``chain_busy``.
East (inner)    M4     ``wk_in_*`` between the two memory rows, ``rs_out_*`` below the accumulators.
West (outer)    M4     ``wk_out_*`` and ``rs_in_*``, each at the height of its partner on the east edge.
==============  =====  ========================================================================================

Because each chain port and its partner share a height, the wires from one slice to the next cross the channel
straight.

Top
---

The north strip holds each slice's read-port register slices and clamps above that slice, and the root clock gate
above the slice's ``clk`` pin with its enable flop beside it.
The gates are fixed there at the floorplan.
A copy of the read ports' clock gate stands beside each port.
The APB bridge sits at the strip's west end, next to the APB pins.
The strip was 7.6 um tall in the layout that the top's sign-off read, and the router left shorts in it above
``u_slice3`` (run 2026-12-24_sge_top_route).
It is now sized for the routed cell area at 62% (the plan's Sizes section).

The spine holds the registers, the descriptor queue, dispatch, the output stage, the write port and the power
controller.
Its three memories stand in one stack against ``u_slice2``, R0, their pins facing west toward the spine's logic
and ``u_slice1``'s inner edge.
From the north come ``u_desc_ram`` (42 um), then ``u_stage_ram0`` and ``u_stage_ram1`` (84 um each), one memory step
(2.16 um) apart, whose lower end meets the result chains.
With the memories abutting, the lowest pin of each, 0.048 um above its lower edge, had left a spacing fault.
A 1 um gap without rows separates the stack from ``u_slice2``, so that slice's chain pins reach the logic over the
memories on M5 to M7.
Below the stack the spine is free across its full width for the output stage's merge.

The two channels hold no rows and carry a placement blockage, so no cell or tap enters them.

The outer slices' chain inputs on their outer edges (``rs_in_*`` and ``wk_out_ready`` of ``u_slice0``, and the same
pins of ``u_slice3`` on the east) have no neighbour and are tied off, 564 pins in all.
The slices stand on the core's old edge, so the core reaches 1.296 um further into the margin on the west and east
sides, and those outer columns carry rows that come within 0.27 um of the slice.
Each run of eight tied pins, about 2.5 um of the edge, gets one tie cell in the column beside it (74 tie cells).
Before this, the ties stood in the north strip and their wires ran up to 250 um down the 2.16 um margin, which set
their slew at up to 847 ps against the slices' 317 ps input limit (run 2026-12-25_sge_top_signoff).
A column's rows are 1.026 um (19 sites) long, enough for the two end caps, a tie cell and a pair of M5 straps,
which are the rows' only way to the grid.
The placer is kept out of the columns, so their rows hold nothing but taps and ties and draw almost no current.
Above each slice's north edge the router keeps out of the layers below the slice's M5 pins for 0.3 um, and the top's
M5 straps there begin 1.35 um above the edge, so the wires from those pins leave on M5 (run 2026-12-24_sge_top_route,
runs 1 to 4).

The Integration notes list the top's pins by edge and layer, and the Power grid document describes the grid and the
bumps.

Test
----

The scan swap runs after the floorplan, and the stitch after the first global placement.
``DFFHQNx1`` to ``x3`` become ``SDFHx1`` to ``x3`` under their own names.
Flops with an asynchronous set or reset keep their cell and take an ``AO22x1`` scan mux ahead of the D pin, which
goes in after the first global placement, just before the stitch, at the flop's own place (DR-22).
The legal placement then moves it beside the flop.

A domain has room for its chains times 1,400 flops: 22,400 in a slice on 16 chains, 11,200 on the top's eight
``clk`` chains and 1,400 on its ``pclk`` chain.
Every domain fits: a slice has 20,853 chain members (20,128 scan flops and 725 reset flops), and the top 7,589 on
``clk`` and 81 on ``pclk``.
Where a domain held more candidates than places, a flop whose D comes straight from another candidate (through at
most one buffer or inverter) would stay plain first, since it loads that flop's previous bit in every shift cycle.
With chains of 1,400 no flop is left out that way.

The chains split the domain's flops by x into one column per chain.
Each chain runs down the west half of its column and back up the east half, in bands of 10 rows walked west to east
and back, so both ends lie near the scan ports on the north edge.
``scan_en`` reaches every scan flop and scan mux through a tree of ``BUFx4`` buffers, 24 loads each, built by
location, and one ``INVx2`` on each leaf net gives that net's muxes the inverted enable.
At the top, ``scan_mode`` runs from the west edge to all four slices; every mode holds it by case analysis, so the
placement lifts its case while repair buffers it.
``build/pnr/LEVEL/scan_chains.txt`` lists each chain's ports and length.

Placement
---------

Global placement is timing driven with the functional constraints: 909 ps, 27 ps of setup uncertainty and the OCV
derates, with ideal clocks and wires estimated from placement.
Its target density is the rows' own utilisation plus 10 points, which leaves room for the clock tree, hold
buffers and repair.
Repair of slew and load and legal placement follow the stitch.
The top is placed on the slice's abstract and its timing view at the slow corner.

=============  ===========  ====================  ==================================================
Level          Utilisation  Worst setup slack     Run
=============  ===========  ====================  ==================================================
``sge_slice``  64.27%       +32.2 ps              2026-12-24_placement_2, earlier outline
``sge_top``    65.59%       +4.5 ps               2026-12-24_placement_2, earlier outline
=============  ===========  ====================  ==================================================

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on both placed levels.
It holds them to the plan's targets: utilisation, the outline and its 2:1 ratio, macros inside the die and
clear of each other, memories' pins facing open core, cells clear of macros and channels, the slices' order and
orientation, channels of at most 12 um, pins on their edges and in the network's order, chain partners at equal
heights, signal pins within the level's layers and supply pins on M7 (slice) or M9 (top), and the scan chains.
It also checks the flow's settings in ``flow/LEVEL/setup.tcl`` against the same targets.

The chains are followed from each scan input port through the scan flops' SI pins and, for a reset flop, the B1
pin of its ``<flop>_scan_mux``, whose Y must drive the flop's D.
A domain may have at most its chains (16 in a slice, 8 on the top's ``clk`` and 1 on ``pclk``), each of at most
1,400 flops, and its longest and shortest chains may differ by at most 2% of the longest.
Every flop must be on exactly one chain, or off the chains for one of two reasons: it is a synchroniser stage
(under an instance named ``u_*_sync``), or the level's ``scan_muxes.txt`` lists it as left plain with a slack under
the setup's ``scan_mux_min_slack``.
Any other flop off the chains fails, and so does a missing or unreadable ``scan_muxes.txt`` or one that disagrees
with the layout.
SE pins and the muxes' B2 pins must reach ``scan_en`` through buffers alone, and the A2 pins through exactly one
inverter.
The report lists the flops left plain with their slack and the synchroniser stages.

``make check-floorplan-bad`` runs it on each placed slice in ``tests/cases/floorplan_bad`` and passes only if the
check fails with every line of the case's ``.expected`` file in its report.
``placed.def`` has a fault in every group, and ``long_chain.def`` has a chain of 1,401 flops and no mux list.
``make check-floorplan FLOORPLAN_PNR=FOLDER`` checks the placed levels of another build without building them.
