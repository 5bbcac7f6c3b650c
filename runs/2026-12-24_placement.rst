Placement of both levels, first and second run
==============================================

Both levels were placed at 1.1 GHz from the LANES 8 netlists, with scan flops swapped in, chains stitched by
location, the clock gates in, 27 ps setup uncertainty and the 5% OCV derates of the SDC.
Wires are estimated from placement and clocks are ideal, so these figures judge the floorplan and the RTL, not
sign-off.

First run (commit 1a96eb3)
--------------------------

The slice's worst setup slack was -19.0 ps.
All ten worst paths started at the ``rst_n`` port, which carries a 450 ps input budget, and ended at recovery
checks of reset flops across the slice::

   rst_n (input)   u_r_slice.skid_valid$_DFFE_PN0P_/RESETN   -19.01
   rst_n (input)   u_adder.u_drain.u_jobs.rd_ptr[3]$_DFFE_PN0P_/RESETN   -15.82

The worst clock-to-clock path was +26.7 ps, in the FP32 lanes' add stage.
The cause was the reset tree hanging off a partition port: the budget leaves the slice 459 ps for a tree that
spans the whole 124 x 265 um slice.
The fix was a two-flop reset synchroniser inside ``sge_slice`` (commit e9bfde6), so the port feeds one flop pair and
the tree starts from a register.

The top met timing (+42.2 ps), but the scan stitch could place only 4,800 of its 6,889 scannable ``clk`` flops in
four chains of at most 1,200, and left 2,089 plain.
The top's ``clk`` domain now has eight chains (commit e34d3a8).

Second run (commit 48d44a8)
---------------------------

=========  ==================  ==================  ==========================
Level      WNS before          WNS after           Utilisation after
=========  ==================  ==================  ==========================
sge_slice  -19.0 ps            +32.2 ps            64.27%
sge_top    +42.2 ps            +4.5 ps             65.59% of the top region
=========  ==================  ==================  ==========================

The top's margin fell because the die grew by 0.4 um and the eight chains brought 2,089 more scan flops.
Its worst paths are on the write port: ``u_axw.u_w.out_data`` to ``axw_wdata`` and ``axw_wready`` into the W
register slice's data enables.
The floorplan check passed on both levels, and ``signoff --early`` gave SIGNOFF PARTIAL with no failure on both
placed DEFs.

Not checked here: clock trees, routing, hold, parasitics. The slice still has 86 scannable flops beyond its 16
chains of 1,200, which stay plain.
