sge_top from placement to GDS
=============================

Command: ``make gds-top``, each run on the routed slice's abstract and its three timing views.
The figures are the flow's own, from its stage reports (``build/pnr/sge_top/*_timing.txt``), with the port
budgets counted from the register nearest the mean clock arrival on the wires of each stage.
The last run is the layout of commit 556af03 that the top's sign-off reads.

Runs
----

=== ===================================== ============ ============ ============ ============ =========
Run Change                                Global setup Global hold  Routed setup Routed hold  Markers
=== ===================================== ============ ============ ============ ============ =========
1   Constraints read again after each     -9.9 ps      -14.4 ps     +3.6 ps      +2.7 ps      287
    change of parasitics; hold repaired
    first on global routes
2   Keep-out on M1 to M4 and M6 above     -21.1 ps     -15.4 ps     -9.8 ps      -0.3 ps      1317
    the slices' north edge
3   Keep-out on M1 to M4 alone            -29.2 ps     -20.2 ps     0.0 ps       +6.7 ps      150
4   The top's M5 straps cut back 1.35 um  -46.6 ps     -69.4 ps     stopped at the gate
    from the slices' north edge
5   The read ports' clock gate copied     +2.6 ps      -9.0 ps      +7.1 ps      +8.2 ps      2
    beside each port
6   One memory step between the spine     -1.6 ps      -17.6 ps     stopped: one gcell one track over
    memories
7   100 rounds against overflow; the gate -1.6 ps      -17.6 ps     +5.8 ps      +8.1 ps      5
    lets up to four gcells one track over
=== ===================================== ============ ============ ============ ============ =========

What each run showed
--------------------

1. With the constraints read before any parasitics, the port budgets had counted from a register that ended 35 ps
   from the mean at global route, and the read-port inputs missed setup and hold at once (-33.1 ps and -34.6 ps
   in the previous run). Hold buffers placed on estimated wires at the clock stage had cost those inputs 41 ps
   of setup. This run reached detailed routing. Of its 287 markers, 246 were shorts on M3 and M4 at y 267.0 um:
   the router reached the slices' M5 pins at their north edge by vias whose lower shapes lay up to 0.06 um inside
   the slice.
2. With M6 also kept out, the pins were reached by M6 and M7 shapes inside the slices instead (350 shorts), and
   the north strip above u_slice2 ran out of tracks.
3. The remaining 150 markers were shorts and spacing faults on M5 between the pins' wires and the top's M5
   straps, which began 0.1 um above the slices' edge.
4. With the straps cut back, placement moved, and the read-port inputs of u_axr3 missed setup and hold by 47 ps
   and 69 ps. The clock paths showed why: one clock gate drove the register slices of all four read ports, and
   the tree behind it ran on long wires. Those registers sat 19 ps before the mean arrival at the slow corner
   and 45 ps after it at the fast one.
5. A copy of the gate beside each port moved the long way into the balanced tree ahead of the gates: setup
   +7.1 ps and hold +8.2 ps routed. Two spacing faults stayed at the lowest pin of the upper spine memories,
   which lies 0.048 um above the edge of the memory below.
6. With a memory step between them, global routing ended with one gcell above u_slice3 one track over (usage 23
   of 22), at the read port's AR register slice and clamps.
7. Twice the rounds gave the same gcell. Detailed routing took it and left 5 markers there and one at x 359 um.
   An ECO that destroyed and routed the 10 nets at those markers again went from 54 to 17 violations in 12 min
   and did not converge; it was stopped and is not part of the flow.

Last run
--------

::

    global_first: setup -80.2 ps, tns -705.3 ps, hold -65.9 ps, cell area 4922.1 um2
    global: setup -1.6 ps, tns -1.6 ps, hold -17.6 ps, cell area 5344.8 um2
    global: 1 overflowed gcells in the congestion report
    routed: setup 5.8 ps, tns 0.0 ps, hold 8.1 ps, cell area 5400.8 um2
    final: 5 router markers, 0 wiring faults

Worst setup paths (slow corner): ``axr3_arready`` to ``u_axr3.none_outstanding`` +5.8 ps, ``axr3_rdata[177]`` to
``u_axr3.u_r_slice.out_data[180]`` +10.3 ps.
