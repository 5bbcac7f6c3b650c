Top power grid
==============

The top ``sge_top`` feeds three supplies from 66 bumps on a 50 um grid.
VDD_SW and VSS go to the four slice partitions (``u_slice0`` to ``u_slice3``), which take them on their own M7
pin straps.
VDD_AO and VSS go to the top's own cells in the spine, the channels and the north strip.
The top builds M1 to M7 for its own cells and M8 and M9 over the whole die, and M8 and M9 carry supplies only.

Currents
--------

The figures below use the per-instance power of the previous routed layout, 106.24 mW for each slice, at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Net
     - Load
     - Current (mA)
     - Bumps
     - Current per bump (mA)
   * - VDD_SW
     - four slices
     - 607
     - 20
     - 30.4
   * - VDD_AO
     - the top's cells and memories (38 mW)
     - 54
     - 13
     - 4.2
   * - VSS
     - both
     - 661
     - 33
     - 20.0

Each slice draws 152 mA, and the sign-off IR model lets it all in on the slice's 57 M7 pin straps of each net at
the slice's middle row (y = 136.35 um), about 2.7 mA a strap.
That row is what the grid is built around.

Straps and vias
---------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - VDD_AO, VSS
     - 0.018
     - cell rows
     - the top's rows
   * - M5
     - VDD_AO, VSS
     - 0.12
     - 5.4
     - top region, 1.35 um clear of the slices' north edge
   * - M6
     - VDD_AO, VSS
     - 0.288
     - 2.7
     - top region
   * - M7
     - VDD_AO, VSS
     - 0.544
     - 10.0
     - top region
   * - M8 (horizontal)
     - VSS with VDD_SW or VDD_AO
     - 2.0
     - 3.0, so 6.0 for each net
     - whole core
   * - M9 (vertical)
     - VSS with VDD_SW or VDD_AO
     - 2.0
     - 3.0, so 6.0 for each net
     - whole core

M8 and M9 use the kit's widest wire, and the KLayout deck then asks for 1.0 um between straps (rule M8.S.8 and
M9.S.8 apply to every edge of 1 um or more).
Narrow straps at the technology LEF's 0.04 um spacing would carry about 40% more metal for each net, but they
break that rule, so the straps stay 2 um wide.
Each net therefore has a third of M8 and of M9.
Over the slices the two nets are VSS and VDD_SW, each half of the straps, and over the channels, the spine and the
north strip they are VSS and VDD_AO.

Below the north strip the M8 supply straps come in two kinds, which alternate.
The first kind is VDD_SW from the west edge of ``u_slice0`` to the east edge of ``u_slice3``, and it is what joins
the four slices' VDD_SW into one net.
The second kind is VDD_SW over each slice and VDD_AO over each channel and over the spine, with 1 um between the
pieces at every slice edge.
On M9 a supply strap over a slice is VDD_SW up to the strip, and a supply strap that lies wholly over a channel or
the spine is VDD_AO over its whole length.
Where a supply strap lies across a slice edge it is drawn over the strip only, because further south it would
cross the end of a VDD_AO piece on M8.

Over a channel the VDD_AO M9 straps therefore take vias only to the VDD_AO pieces on M8, and those take vias to the
top's own VDD_AO M7 strap in the channel, which runs on through the M5 and M6 mesh there to the strip.
VDD_SW crosses a channel on M8 without a via.
The west channel (x = 128.520 to 140.496 um) has one VDD_AO M9 strap, at x = 133.704 um, because the pattern puts
its other two supply straps across the slice edges, and its M7 VDD_AO strap is at x = 131.304 um.
The east channel (x = 423.912 to 435.888 um) has two, at x = 427.704 and 433.704 um, and its M7 VDD_AO strap at
x = 431.304 um.

The M8 pattern is phased so that the gap between a VSS and a VDD_SW strap lies on the slices' middle row.
Both nets then reach M8 within 0.5 um of the point where the slice current enters.
Every crossing of a strap with a strap or pin of its own net has the densest via array that the rules allow.

.. list-table::
   :header-rows: 1

   * - Cut
     - Crossing (um)
     - Cuts
     - Resistance per crossing (ohm)
   * - V7
     - 0.544 x 2.0
     - 26 x 7 = 182 (32 nm cut, 46 nm space)
     - 0.045
   * - V8
     - 2.0 x 2.0
     - 17 x 18 = 306 (40 nm cut, 74 nm space)
     - 0.021

More cuts per crossing are not possible, so the via drop can only fall by spreading the current over more
crossings.

Bumps and pads
--------------

The bump grid has one row on the north strip (y = 275.292 um) and one column on the spine (x = 282.204 um).
Counting columns from the west and rows from the north, a site is VSS where column + row is odd and a supply
where it is even.
The supply is VDD_AO on the north row, on the spine column (5) and on the two channel columns (2 and 8), and VDD_SW
over the slices.
For example, the site in column 1, row 3 (x = 82.204 um, y = 125.292 um) is a VDD_SW bump over ``u_slice0``, and
the site in column 2, row 2 (x = 132.204 um, y = 175.292 um) is a VDD_AO bump over the west channel.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites
     - Bumps
   * - VDD_SW
     - supply sites over a slice, rows 1 to 5 (columns 0, 1, 3, 4, 6, 7, 9 and 10)
     - 20
   * - VDD_AO
     - supply sites of row 0, and of columns 2, 5 and 8 in rows 1 to 5
     - 13
   * - VSS
     - every site where column + row is odd
     - 33

Each slice has five VDD_SW bumps of its own, and no pad carries both supplies.

The grid assumes a 25 um pad at the 50 um pitch, which is the usual size for that pitch.
A bump is fed on the M9 straps of its net that lie wholly under its pad.
A pad of the row at y = 125.292 um then reaches y = 137.792 um, just past the slices' middle row, for VSS and
VDD_SW in alternate columns.
A channel column's VDD_AO pad (x = 119.704 to 144.704 um in column 2) also covers a VDD_SW M9 strap over the slice
beside it (x = 121.704 um), and takes no via to it.
The floorplan writes each site's net and centre to ``bumps.txt`` beside its database, and ``make power-sources``
turns that list and the routed top's M9 straps into the sign-off bump feeds (``signoff/sge_top.power.toml``), a
point every 2 um along each strap of the net under the pad.
The script fails if a site repeats or if a pad has no strap of its own net under it.

Drop budget
-----------

The limit at the slices' pins is 1.8% of 0.7 V (12.6 mV) on VDD_SW and on VSS, and the grid aims for 10 mV because
the next layout's power will differ a little.
The top's own cells may see 2.4% (16.8 mV) on VDD_AO and VSS.

To see where the drop builds up, the first version of the grid was solved again with the resistance of one layer
at a time set close to zero.
Because the current spreads in three dimensions the savings overlap and do not add up.

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - VSS at the slice pins (mV)
     - Saving (mV)
   * - none
     - 17.5
     -
   * - M7 (the slices' pins)
     - 0.5
     - 17.0
   * - V7 and V8
     - 12.7
     - 4.8
   * - M8
     - 9.7
     - 7.8
   * - M9
     - 7.5
     - 10.0

The drop is a spreading drop around the middle row.
All of a slice's current enters on one line, and the strap of each net nearest that line carries most of it
sideways to the next pad column of its net (every 100 um along the row).
An ideal M7 hides this only because it spreads the current over the slice's whole height at once.
The budget below is what each segment may take for 10 mV in all.
The grid as built does not meet it yet (see the attempts).

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD_SW, VSS (mV)
     - VDD_AO (mV)
   * - pad feed and M9
     - 4
     - 5
   * - M8
     - 3
     - 3
   * - V8 and V7
     - 2
     - 1
   * - M7 pins to the nearest M8 strap
     - 1
     - 1
   * - total
     - 10
     - 10

Attempts
--------

All figures are the project's own analysis with the router's power-grid solver on the previous routed layout with the grid rebuilt, at its
per-instance power, with the sign-off resistances and each bump fed at its power sources.
OpenROAD reproduces the sign-off figure exactly.
The layout tool's own analysis reads about half as much on the same grid and was not used.
The model has these limits:

* It is static, with each slice's whole current at its middle row.
* It uses the previous layout's power and outline, so the new outline moves the slices by about 2 um.
* Pads and bumps have no resistance of their own.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS (mV)
     - VDD_SW (mV)
     - VDD_AO (mV)
   * - previous grid
     - 52.6
     -
     -
   * - 2 um M8 and M9 straps, 20 um pads
     - 17.5
     - 19.2
     - 9.8
   * - 25 um pads
     - 13.7
     - 15.5
     - 8.5
   * - 25 um pads, each pad's net on every M9 strap under the pad
     - 13.0
     - 15.7
     - 8.5

VSS and VDD_SW are at the slices' pins, and VDD_AO is the worst of the top's cells.
The grid in the flow is the one with 25 um pads.
Giving each pad every M9 strap under it helped VSS by 0.7 mV but not VDD_SW, so it was left out.
These attempts had VDD_SW bumps on the channel columns, which the grid no longer has.
Neither VSS nor VDD_SW meets the 12.6 mV limit yet, and the 10 mV aim is still open.

Rules of the plan
-----------------

The grid keeps to these rules of the plan:

* Every site of the 50 um grid is a bump, with the northern row on the strip and one column on the spine.
* Over the slices VDD_SW alternates with VSS, and elsewhere VDD_AO alternates with VSS.
* VDD_SW is one net, joined on M8 across both channels and the spine by every second supply strap.
* VDD_AO and VDD_SW never share a pad.
* VDD_SW has no via outside a slice, and M9 carries VDD_SW over the slices only.
* M8 and M9 carry supplies only, and the top's signals use M2 to M7.
* ``check_power_grid`` passes on VSS, VDD_AO and VDD_SW.

Design rules
------------

Sign-off's DRC check runs the kit's KLayout deck on a sample of the top's windows, 314 of 1,568 on the layout of
this grid, and found no violation outside the rules that stock blocks break too.
Its sample held no window over a channel, so the same deck also ran on eight 40 um wide windows of the routed top's
GDS over the two channels (at bump rows 2 and 4, at the north strip and at the south edge) and on one over the
spine at the middle row.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Cause
   * - V7.M8.AUX.2, V6.M7.AUX.2
     - every cut under a wide strap
     - the rule wants a cut as wide as its wire, which no via array under a wide strap can be
   * - GATE.S.1, LIG.S.4-5, LIG.LISD.S.7, LIG.SDT.S.8, V0.S.1, V1.S.4, M4.S.3, M4.S.4, M4.S.5, M5.S.5
     - in the cells and signal wires of the strip and the slices
     - rules that the kit's own cells and routing break
   * - V7.W.1, V8.W.1 and others
     - within 2.5 um of a window edge only
     - cuts, wires and cells clipped by the window

Sign-off counts the first two rows as stock markers.
No other M7, V7, M8, V8 or M9 rule fires away from the window edges, over the channels as over the spine.

Drop on the routed layouts
--------------------------

The table gives sign-off's IR check in the whole runs of the layouts of commit 1af8aed (Release 1.2, record
2026-12-27_release_1_2), with each slice at its own run's power at the top, against the previous grid,
whose channel columns were VDD_SW (runs 2026-12-26_sge_slice_bench_signoff and 2026-12-26_sge_top_bench_signoff).
``make stacked-ir`` adds the two levels at each slice's pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Previous grid, top
     - New grid, top (limit 2.4%)
     - Slice (limit 0.6%)
     - New grid, stacked (limit 2.4%)
   * - VDD_AO
     - 0.75%
     - 0.92% (6.41 mV) at an input buffer on the north edge above ``u_slice2``
     - no slice rail
     - 0.92%
   * - VDD_SW
     - 1.09% at ``u_slice2``
     - 1.06% (7.39 mV) at ``u_slice0``
     - 0.41% (2.90 mV)
     - 1.47% at ``u_slice0``
   * - VSS
     - 0.83%
     - 1.10% (7.68 mV) in the spine, at the clock buffer of ``u_out``'s stage RAM
     - 0.40% (2.77 mV)
     - 1.20% at ``u_slice2``

VDD_SW loses the four channel bumps, but each slice still has five of its own, and its worst drop stays within
0.05 points of the previous grid's.
VSS keeps every strap, via and bump it had; its worst drop is now in the spine, on a larger die and a busier top.
VDD_AO gains the four channel bumps, and its worst drop is 0.92%, at an input buffer on the north edge above
``u_slice2`` (383.3, 280.0 um), against 0.75% on the previous grid and 1.11% on the layouts of commit 46792df.
Those layouts also placed the read ports of the mirrored slices east to west, and the causes of the changes were
not separated.

The pictures show the worst drop in each square of the die on the previous grid, on a scale from none (blue) to
each level's limit (red: 16.8 mV at the top, 4.2 mV in the slice), drawn by ``scripts/drop_map.py`` from the
voltage files of runs 2026-12-25_sge_slice_scan_signoff and 2026-12-25_sge_top_scan_signoff.
At the top a slice is one point at its centre, where sign-off puts its current, so VDD_SW has no top picture.

.. image:: images/ir_sge_top_VSS.png
   :alt: VSS drop of the top

.. image:: images/ir_sge_top_VDD_AO.png
   :alt: VDD_AO drop of the top

.. image:: images/ir_sge_slice_VSS.png
   :alt: VSS drop of the slice

.. image:: images/ir_sge_slice_VDD_SW.png
   :alt: VDD_SW drop of the slice
