Floorplan
=========

The block is a 2:1 die with the four slices in a row along the south edge: ``u_slice0``, ``u_slice1``, the spine,
``u_slice2``, ``u_slice3``.
A north strip runs the full width above them.
``u_slice0`` and ``u_slice1`` stand in R0 and ``u_slice2`` and ``u_slice3`` in MY, so every slice's inner edge faces
the spine and all four are one layout.
The scripts under ``flow/`` build the floorplan from the synthesised netlists, and this page derives its sizes.
The figures below come from the netlists at ``LANES = 8``.
``flow/outline.tcl`` recomputes them whenever a netlist changes, and writes them to ``build/pnr/outline.txt``.

.. image:: images/sge_top_placed.png
   :width: 100%

Sizes
-----

The outline follows from the cell and macro areas of both levels.
We count each level's cells after the scan swap, since a scan flop is 25% larger than the plain flop it replaces,
and add 0.42% of the core for the taps.

==========================  ==================================================  ===================
Item                        Derivation                                          Size
==========================  ==================================================  ===================
Slice cells                 69,820 cells, 19,200 of them scan flops             11,928 um\ :sup:`2`
Slice macros                2 x 361.2 + 4 x 1,404.5 + 8 x 234.1                8,213 um\ :sup:`2`
Slice core at 63%           (11,928 + 8,213) / (0.63 - 0.0042)                  32,186 um\ :sup:`2`
Top cells                   26,217 cells, 4,843 of them scan flops              4,243 um\ :sup:`2`
Top macros                  702.2 + 2 x 1,404.5                                 3,511 um\ :sup:`2`
Top region at 62%           (4,243 + 3,511) / (0.62 - 0.0042)                   12,593 um\ :sup:`2`
==========================  ==================================================  ===================

With slice outline ``W`` x ``H``, channel ``c``, spine ``S``, north strip ``n`` and core margin ``m``, three
equations fix the outline:

* the slice's core, ``W`` less 1.728 um and ``H`` less 2.16 um, has the slice core area,
* the top's region ``n (4W + 2c + S) + S H`` has the top region area,
* the die is twice as wide as it is tall, ``4W + 2c + S + 2m = 2 (H + n + 2m)``.

We fix ``n`` at 8 um, ``c`` at 10 um and ``m`` at 2.16 um (8 rows).
For a given ``H`` the first equation gives ``W`` and the third ``S``, and the region grows with ``H``, so a
bisection finds ``H``: 124.49 x 264.34 um for the slice and 31.03 um for the spine.

The sizes are then snapped to the kit's grids.
Sites are 0.054 um wide and rows 0.27 um tall.
A mirrored slice has a pin at local ``x`` at ``origin + W - x``, and the vertical tracks (M3, M5 and M7) start at
half their pitch, so the pins of the MY copies stay on track when ``W`` is an odd multiple of 0.024 um and each
origin is a multiple of 0.048 um.
A slice core of ``8j + 4`` sites and a top core of ``8k + 4`` sites give both, and the channel becomes 10.008 um.
The slice core rounds down, which keeps its utilisation at or above 63%.
The north strip and the spine then take what the top's quadratic and its rounding leave.

============================  =======================  ==================================================
Item                          Size                     Note
============================  =======================  ==================================================
Die                           553.176 x 276.588 um     2:1
Core                          548.856 x 272.268 um     2.16 um margin on every side
Slice                         124.200 x 264.870 um     Core 122.472 x 262.710 um, 63.00% at the floorplan
Spine                         32.040 x 264.870 um      Between ``u_slice1`` and ``u_slice2``
North strip                   548.856 x 7.398 um       Above the slices and the spine
Channels                      10.008 um                Between ``u_slice0`` and ``u_slice1``, and between
                                                       ``u_slice2`` and ``u_slice3``
Top region                    12,546.9 um\ :sup:`2`    62.35% at the floorplan
============================  =======================  ==================================================

The slices' origins are x = 2.160, 136.368, 292.608 and 426.816 um, all at y = 2.160 um.
``u_slice3`` sits flush with the core's east edge.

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
  ``u_reasm_ram0`` (MY) and ``u_reasm_ram1`` (R0) face each other across a 27.8 um west channel, which holds bank 0's
  write buffer and read mux, and ``u_reasm_ram2`` (MY) and ``u_reasm_ram3`` (R0) face each other across the east one.
  The outer two sit flush with the core's sides.
* The two list buffers (``fakeram7_128x64``) stand back to back under the middle pair, their pins facing the same
  two channels, where the walker reads its lists.
* The eight accumulators (``fakeregfile_64x64``) form one row at y = 90.72 um, macro m above lanes 2m and 2m + 1.
  The outer two sit flush with the sides, and the middle six stand back to back in pairs, so four channels of
  13.9 um each serve the pins of two macros and their four lanes.
  Their rows, 9.9 um long between the halos, still get a tap at each end, since the end cap is the tap cell.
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
The APB bridge sits at the strip's west end, next to the APB pins.

The spine holds the registers, the descriptor queue, dispatch, the output stage, the write port and the power
controller.
Its three memories stand in one stack against ``u_slice2``, R0, their pins facing west toward the spine's logic
and ``u_slice1``'s inner edge.
From the north come ``u_desc_ram`` (42 um), then ``u_stage_ram0`` and ``u_stage_ram1`` (84 um each), whose lower end
meets the result chains.
A 1 um gap without rows separates the stack from ``u_slice2``, so that slice's chain pins reach the logic over the
memories on M5 to M7.
Below the stack the spine is free across its full width for the output stage's merge.

The two channels hold no rows and carry a placement blockage, so no cell or tap enters them.

Pins
~~~~

The north edge carries, west to east, ``axr0_*`` with ``scan_in_s0`` and ``scan_out_s0`` above ``u_slice0``, the
same for ``u_slice1``, then ``clk``, ``rst_n``, ``axw_*``, ``scan_in_t`` and ``scan_out_t`` above the spine, then
``u_slice2``'s and ``u_slice3``'s ports above them.
Each slice's group spreads over its width less 2 um at each end.
The spine's 371 pins alternate between M5 and M7 to fit 32 um.
The west edge carries ``pclk``, ``presetn``, the ``apb_*`` ports, ``irq``, ``rail_good``, ``scan_en``,
``scan_mode``, ``scan_in_p`` and ``scan_out_p`` beside the north strip, alternating between M4 and M6.

Power grid and bumps
--------------------

The slice carries VDD_SW and VSS on rails in M1 and M2 along the rows, with straps on M5 (0.12 um every 2.16 um),
M6 (0.288 um every 4.32 um) and M7 (0.544 um every 8.64 um).
The M7 straps are the slice's supply pins.
The memories' M4 supply pins join the M5 straps over them.

The top's own grid carries VDD_AO and VSS on the same rails, M5 straps every 5.4 um, M6 straps every 2.7 um and M7
straps every 10 um.
M8 and M9 carry pairs of straps, 1.6 um wide, every 10 um over the whole die, with the two nets 3.6 um apart.
Over each slice the pair is VDD_SW and VSS, and M8 joins the slice's M7 pins.
Elsewhere it is VDD_AO and VSS, and in the north strip both M8 straps of the pair keep clear of the slices.
Each slice has a VDD_SW grid of its own.
The top's grid stops 1 um short of each slice's grid, and a short piece of metal closes each VSS strap across that
gap, so VSS is one net in metal.

Vias between M6 and M7 take a cut pitch of 0.078 um and vias between M8 and M9 0.114 um, because pdngen's default
arrays break the kit's V6 spacing and M8 to M9 rules.

The bumps lie on a 50 um grid with one column on the spine's centre line (x = 276.588 um) and one row on the north
strip's (y = 270.729 um), which gives 11 columns and 6 rows.
Counting columns i from the west and rows j from the north, a bump is a supply where ``i + j`` is even and VSS where
it is odd.
A pair of straps lies 1.8 um either side of every bump row and column, so each bump's pad covers a strap of its own
net.
The supply is VDD_SW where its strap lies over a slice, and VDD_AO in the north row, on the spine and in the
channels.
The floorplan writes every bump's net and feed point on M9 to ``build/pnr/sge_top/bumps.txt``: 11 VDD_AO, 22 VDD_SW
and 33 VSS.
Columns 2 and 8 fall on the channels, so their supply bumps feed VDD_AO straps that carry no cells.

Test
----

The scan swap runs after the floorplan, and the stitch after the first global placement.
``DFFHQNx1`` to ``x3`` become ``SDFHx1`` to ``x3`` under their own names.
Flops with an asynchronous set or reset stay plain, since the kit's scan flops have no reset pin, and we add no mux.
That keeps every synchroniser off the chains, since ``sge_sync`` resets both of its stages.

A domain has room for its chains times 1,200 flops: 19,200 in a slice on 16 chains, 4,800 on the top's four
``clk`` chains and 1,200 on its ``pclk`` chain.
Where a domain holds more candidates, a flop whose D comes straight from another candidate (through at most one
buffer or inverter) stays plain first.
It loads that flop's previous bit in every shift cycle, so its value is still set by the chain.
Any that remain over stay plain in name order, and the swap reports them.

================  ===========  ===========  =============================  ==========================
Domain            Candidates   Scan flops   Copies left plain              Others left plain
================  ===========  ===========  =============================  ==========================
Slice, ``clk``    19,286       19,200       86                             0
Top, ``clk``      6,889        4,800        64                             2,025
Top, ``pclk``     43           43           0                              0
================  ===========  ===========  =============================  ==========================

The chains split the domain's flops by x into one column per chain.
Each chain runs down the west half of its column and back up the east half, in bands of 10 rows walked west to east
and back, so both ends lie near the scan ports on the north edge.
The scan flops have only QN, so every stage inverts the shifted bit.
``scan_en`` reaches every scan flop through a tree of ``BUFx4`` buffers, 24 loads each, built by location.
``build/pnr/LEVEL/scan_chains.txt`` lists each chain's ports and length.

Placement
---------

Global placement is timing driven with the functional constraints: 909 ps, 27 ps of setup uncertainty and the OCV
derates, with ideal clocks and wires estimated from placement.
Its target density is the rows' own utilisation plus 10 points, which leaves room for the clock tree, hold
buffers and repair.
Repair of slew and load and legal placement follow the stitch.
The top is placed on the slice's abstract written from the slice's placed database (``sge_slice.lef``) and on the
slice's timing view at the slow corner, written from that database in a session of its own.
Figures that rest on it are estimates until the slice is routed.

============  ===========  ====================  ===========================================================
Level         Utilisation  Worst setup slack     Worst paths
============  ===========  ====================  ===========================================================
``sge_slice``  64.25%      -19.0 ps              ``rst_n`` to the recovery check of reset flops; the worst
                                                 ``clk`` path has +26.7 ps, in a lane's adder
``sge_top``   65.43%       +42.2 ps              ``u_axw.u_w.out_data`` to ``axw_wdata``; ``u_pwr.iso_n``
                                                 through the clamps to ``scan_out_s3``
============  ===========  ====================  ===========================================================

The reset input fans out to every reset flop of the slice within half a period.
A buffer tree for ``rst_n`` comes with the clock tree.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on both placed levels.
It holds them to the specification's targets: utilisation, the outline and its 2:1 ratio, macros inside the die and
clear of each other, memories' pins facing open core, cells clear of macros and channels, the slices' order and
orientation, channels of at most 12 um, pins on their edges and in the network's order, chain partners at equal
heights, signal pins within the level's layers and supply pins on M7 (slice) or M9 (top), the chains' count,
length and clock, every scan flop on one chain, no synchroniser stage on a chain, and every scan enable on the
``scan_en`` tree.
It also checks the flow's settings in ``flow/LEVEL/setup.tcl`` against the same targets.
``make check-floorplan-bad`` runs it on ``tests/cases/floorplan_bad``, a placed slice with a fault in every group,
and passes only if the check fails.
