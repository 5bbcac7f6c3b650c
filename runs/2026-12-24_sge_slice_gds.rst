sge_slice from placement to GDS
===============================

Commands: ``make gds-slice``, then ``signoff run signoff/sge_slice.toml --only
slack,electrical,clocks,placement,routing,macros,grid --out build/signoff_slice_layout -j 4``.
The run starts from the placed slice at 64.32% utilisation and 36.9 ps of setup slack on estimated wires.
Slow and fast corners are loaded together for repair.
The flow's copy of the functional SDC leaves ``scan_en`` free, so the shift paths get hold repair.

Clock tree
----------

The tree has 19,912 sinks and 511 buffers, with clock wires estimated on M5 and a skew limit of 25 ps.
The 22 memory clock pins come off ``clk`` before the tree.
After it, each memory gets a buffer of its own on the parent net of the nearest leaf buffer, 7.5 to 9 um away.

::

    Latency 400.5 - 407.2 ps, skew 6.8 ps, largest slew at a register 37.7 ps
    tree: setup 9.1 ps, tns 0.0 ps, hold -67.6 ps
    clock: setup 17.9 ps, tns 0.0 ps, hold 8.0 ps, cell area 13101.7 um2

Hold repair added 4,512 buffers, most of them on the scan paths, which run from QN straight to SI.

Routing
-------

::

    global: setup 21.3 ps, tns 0.0 ps, hold 9.7 ps, cell area 13227.4 um2
    global: 0 overflowed gcells in the congestion report
    routed: setup 23.0 ps, tns 0.0 ps, hold 12.3 ps, cell area 13293.4 um2
    final: setup 23.1 ps, tns 0.0 ps, hold 12.3 ps, cell area 13293.4 um2
    final: 0 router markers, 0 wiring faults

Detailed routing took 12 s on 8 threads and 2.1 GB.
The whole chain from the placed slice took 2 min 35 s.
Utilisation after routing is 66.8% (cells, taps and memories over the core).
The worst clock-pin slew at the typical corner is 33.6 ps, at ``u_adder.u_acc_ram1.u_macro/rclk``.

Before and after
----------------

==========================  ==============================  ==============================
Item                        First run                       This run
==========================  ==============================  ==============================
List buffers                Abutting the reassembly pair    2.16 um below it
Router markers              4, at ``rd_out[0]`` of the      0
                            two middle reassembly memories
Port buffers                127 ports without one           A buffer at every port
Memory clock pins           On the nearest leaf net         On a buffer of their own
Clock-pin slew, typical     108.6 ps, 319 pins over 60 ps   33.6 ps
==========================  ==============================  ==============================

A reassembly memory's lowest pin lies 0.06 um above its lower edge.
With a list buffer abutting there, the router found no legal access, and ``finish_route`` gave the window up.

Sign-off
--------

The run on the second layout passed placement, grid, slack (48 of 48 items), routing and macros.
Electrical failed ``port_buffers``: 127 ports met logic with no buffer.
Clocks failed ``slew/func/TT`` and ``slew/shift/TT``: 108.55 ps at ``u_table.meta[62][16]$_DFFE_PP_/CLK``,
319 of 19,912 pins over 60 ps.
A memory clock pin loads 25 fF, and the leaf nets that took one or two of them drove about 45 registers too.
This run adds ``buffer_ports`` ahead of the tree, and gives each memory a clock buffer of its own.

On this run all seven checks pass in 53 min with 4 jobs:

::

    PASS  placement    4 of 4 items
    PASS  grid         7 of 7 items
    PASS  electrical   13 of 13 items
    PASS  slack        48 of 48 items
    PASS  routing      6 of 6 items
    PASS  macros       15 of 15 items
    PASS  clocks       10 of 10 items
    figures: cell_area_um2=13163 wire_length_um=5.3403e+05 setup_slack_ns=0.029656 hold_slack_ns=0.011618

The clocks check alone took 53 min.
