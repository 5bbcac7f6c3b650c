sge_top from placement to global route
======================================

Commands: ``make route-top`` (run 4); runs 1 to 3 ran ``flow/sge_top/clock.tcl`` and ``flow/sge_top/route.tcl``
through the place-and-route tool on the same placement.
The top stands on the routed slice's abstract and its three timing views.
Every run stopped at the global-route gate: detailed routing did not start.

Clock tree
----------

One tree runs from ``clk`` through the root clock gates in the north strip.
The tree balances the top's registers against the slices' own latency, which the views give.

::

    clk:  7,594 sinks, 373 buffers, latency 197.1 - 582.5 ps (gates and slice pins early)
    pclk: 87 sinks, 16 buffers, latency 207.1 - 208.2 ps
    tree:  setup -96.4 ps, tns -4036.5 ps, hold -80.9 ps
    clock: setup 3.2 ps, tns 0.0 ps, hold 7.9 ps, cell area 5559.1 um2 (run 3)
    clock: setup 28.1 ps, tns 0.0 ps, hold 1.1 ps, cell area 5522.7 um2 (run 4)

The top's registers sit about 525 ps down the tree at the slow corner.
The 5% derates on that latency cost port and shift paths up to 55 ps of hold.
Hold repair needed 7,148 buffers, over its default cap of 20%, so the cap is 40%.

Global route
------------

==========================  ========================  ========================  ========================
Item                        Run 1                     Run 2                     Run 3
==========================  ========================  ========================  ========================
Tied slice inputs           A tie and a buffer each   38 shared tie cells       38 shared, dont_touch
Overflow markers            12,957                    over 11,609               23
Setup after repair          -86.5 ps                  -72.6 ps                  -122.3 ps
TNS after repair            -1,931.7 ps               -1,971.1 ps               -9,955.7 ps
Hold after repair           -10.5 ps                  -22.6 ps                  -9.0 ps
==========================  ========================  ========================  ========================

Run 1 overflowed in the 2.16 um margins beside ``u_slice0`` and ``u_slice3``.
Their outer chain inputs (564 pins, ``rs_in_*`` and ``wk_out_ready``) are tied off.
Those edges sit flush with the core, with no rows beside them, so each tie wire ran down the margin.
``flow/sge_top/ties.tcl`` now gathers 16 pins on each tie cell in the north strip.
In run 2, repair buffered each pin again for the slices' input slew limit.
Run 3 marks the tie nets dont_touch, and the margins route.

Run 3 stops for timing and for the north strip:

* The worst setup path runs from ``u_axr2.u_r_slice.skid_valid`` to the 260 data registers of that register
  slice, -122.3 ps.
  ``axr2_arready`` to ``u_axr2.u_ar_slice`` follows at -100.1 ps.
* The 23 overflowed gcells lie in the north strip above ``u_slice2``, at x 350 um, y 250 to 275 um.
* Repair on the global routes added 5,844 hold buffers and took 5 min.
  The strip, 7.6 um tall, holds each read port's 680 registers, their clamps and these buffers.
* Before repair, at the first global route, setup was -79.7 ps on the scan inputs that pass straight to the
  slices (``scan_in_s2`` to ``u_slice2/scan_in``).
  The reference register's clock arrived at 723 ps at the slow corner there, with clock wires priced on their
  routed layers; the slices' clk pins arrived at 199 ps.
  On placement estimates the top's mean arrival was 527 ps.

Run 4
-----

Run 4 places the top again on the final slice views and routes globally with the same scripts.

::

    global_first: setup -34.7 ps, tns -425.2 ps, hold -35.8 ps, cell area 5522.7 um2
    global: setup -33.1 ps, tns -1448.3 ps, hold -34.6 ps, cell area 5722.5 um2
    global: 0 overflowed gcells in the congestion report

No gcell overflows.
Setup and hold both miss on the same endpoints: ``axr3_rdata`` into the registers of
``u_axr3.u_r_slice`` in the north strip above ``u_slice3``.
Hold repair inserted 1,538 buffers on the global routes, and the cells that it moved cost setup
(RSZ-9492: from -9.9 ps to -22.1 ps).
The whole run from the top's floorplan took 16 min.
