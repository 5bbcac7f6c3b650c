Integration notes
=================

Mahimahi-SGE reaches the chip as one hard block, ``sge_top``, 564.408 x 282.204 um on ASAP7.
It contains four copies of the hardened slice ``sge_slice`` on the switched supply VDD_SW, and its own logic and
three SRAMs on VDD_AO.
The chip connects four AXI4 read ports and one AXI4 write port to the memory network, an APB4 port and an interrupt
to the control processor, ``rail_good`` from the VDD_SW regulator, and the scan ports to the test controller.
The plan derives the outline, the clocking and the budgets, and the Interface section gives every port and register.
This page collects what the chip needs to place, power, time and test the block.

Both levels passed sign-off on the layouts of commit 1af8aed (Release 1.3, record 2026-12-27_release_1_3, which
rebuilt them byte for byte at commit 5232fc6), and the hand-off views come from those layouts. The figures below
that name Release 1.2 came from the same layouts and were the same in Release 1.3.

Pins
----

Every signal pin of the top lies on the north or the west edge.
The south and east edges carry none.
Within each group below the pins follow in name order, bus bits in index order, spread evenly and each on its own
track, taking the two layers in turn (``flow/sge_top/floorplan.tcl``).
Above the mirrored slices (read ports 2 and 3) that order runs east to west, so that each port lies above its slice
pin.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - Edge
     - Layers
     - Pins, west to east or north to south unless noted
     - Span (um)
   * - North
     - M5, M7
     - ``axr0_*``, ``scan_in_s0[15:0]``, ``scan_out_s0[15:0]`` (369 pins)
     - x = 4.332 to 126.348
   * - North
     - M5, M7
     - ``axr1_*``, ``scan_in_s1``, ``scan_out_s1`` (369)
     - x = 142.668 to 264.684
   * - North
     - M5, M7
     - ``clk``, ``rst_n``, ``axw_*``, ``scan_in_t[7:0]``, ``scan_out_t[7:0]`` (379)
     - x = 267.372 to 297.036
   * - North
     - M5, M7
     - ``axr2_*``, ``scan_in_s2``, ``scan_out_s2`` (369), east to west
     - x = 299.724 to 421.740
   * - North
     - M5, M7
     - ``axr3_*``, ``scan_in_s3``, ``scan_out_s3`` (369), east to west
     - x = 438.060 to 560.076
   * - West
     - M4, M6
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``rail_good``, ``scan_en``, ``scan_mode``, ``scan_in_p``,
       ``scan_out_p`` (96)
     - y = 279.996 to 271.056

The AXI4 ports are in the network's order, west to east: read ports 0 and 1, the write port, read ports 2 and 3.
Each read port lies above its slice, and the write port above the spine.
The west pins lie beside the north strip, where the APB bridge sits.
Signals route inside the block on M2 to M7, and M8 and M9 carry the supplies.

Supplies and bumps
------------------

The block has three supply nets: VDD_AO and VSS for the top, VDD_SW and VSS for the slices.
All three are 0.63 V, 0.70 V and 0.77 V at the SS, TT and FF corners, and VDD_SW may be off while VDD_AO is on.
They reach the block through bumps on M9 alone.

The bumps lie on a 50 um grid with one row on the north strip's centre line (y = 275.292 um) and one column on the
spine's (x = 282.204 um): 11 columns from x = 32.204 um and 6 rows down to y = 25.292 um.
Counting columns from the west and rows from the north, a site whose column and row add to an even number carries a
supply bump, and the others VSS.
The supply is VDD_SW over a slice, and VDD_AO in the north row, on the spine column and on the two columns over the
plain channels (columns 2 and 8, x = 132.204 and 432.204 um).

======  ===========  ==================  =====================================================================
Net     Bumps        Columns             Rows
======  ===========  ==================  =====================================================================
VDD_SW  20           0, 1, 3, 4, 6, 7,   rows 1, 3 and 5 in columns 1, 3, 7 and 9, rows 2 and 4 in columns 0,
                     9, 10               4, 6 and 10
VDD_AO  13           0, 2, 4, 5, 6, 8,   row 0 in columns 0, 2, 4, 6, 8 and 10, rows 1, 3 and 5 in column 5,
                     10                  rows 2 and 4 in columns 2 and 8
VSS     33           every column        every site whose column and row add to an odd number
======  ===========  ==================  =====================================================================

The two supplies never share a pad.
The package must keep them apart too, because VDD_SW is cut between batches while VDD_AO stays on.
The floorplan writes each bump's net and centre to ``build/pnr/sge_top/bumps.txt``, and ``make power-sources``
turns that list into the sign-off's bump feeds (``signoff/sge_top.power.toml``).
The Power grid document derives the grid under the bumps and says which sites carry a bump.

The block's power on the workload run at TT is 470.4 mW, of which each slice takes 108.4 mW (Release 1.2, both
runs).
Static IR drop is held to 2.4% per rail at that power, and the plan's section Power grid and bumps gives the share of
each level.

Power-up and power-down
-----------------------

The regulator's only connection to the block is ``rail_good``, which must be high exactly while VDD_SW is in its
operating range.
The block has no output to the regulator, so software switches VDD_SW through the chip's own control of the
regulator, and watches the block's power state in STATUS (``pwr_state``).
The plan's section Power sequence and isolation defines the states.

Power-up, from reset:

#. Hold ``rst_n`` and ``presetn`` low for their minimum length with both clocks running, then release them.
   The state is OFF (``pwr_state`` 0) with the clamps closed.
#. Write 1 to PWR_CMD (POWER_UP). The state goes to WAIT_RAIL (1).
#. Switch VDD_SW on. The regulator raises ``rail_good`` once VDD_SW is in range.
#. The block goes to RESET (2), runs the slice clocks with the slice reset held for at least 16 cycles and until
   every read port is idle, releases the reset and opens the clamps 4 cycles later.
   With ``rail_good`` already high this takes at least 21 ``clk`` cycles from the POWER_UP.
#. Read STATUS until ``pwr_state`` is 3 (ON), then write 1 to CTRL (``dispatch_en``).
   Descriptors can be pushed in any state, and dispatch starts in ON.

Power-down:

#. Write 2 to PWR_CMD (POWER_DOWN) in ON. The state goes to DRAIN (4), and dispatch takes no new descriptor.
#. The descriptors in flight finish. When the block is drained it goes to ISOLATE (5): the clamps close, and in the
   next cycle the slice clocks stop and the slice reset falls.
#. Read STATUS until ``pwr_state`` is 5, then switch VDD_SW off.
#. The regulator must drop ``rail_good`` at least 5 ``clk`` cycles (4.5 ns) before VDD_SW leaves its range.
   The state goes to OFF.
   Descriptors left in the queue wait for the next POWER_UP.

If ``rail_good`` falls in RESET, ON or DRAIN, the block isolates the slices by itself within three ``clk`` edges,
sets ``rail_fault`` in IRQ_STATUS and fails the descriptors in flight with cause 4.
Software then powers up again as above, starting from the POWER_UP write.

Power intent
------------

``upf/sge_top.upf`` (IEEE 1801) holds the power intent.
PD_AO is ``sge_top`` on VDD_AO and VSS, and PD_SW the four slices on VDD_SW and VSS.
The power state table has RUN (both on) and SLICES_OFF (VDD_SW off).
The clamps are AND2 cells in the RTL, in PD_AO at the parent, with clamp value 0 and the enable ``u_pwr/iso_n``
(active low), and the UPF names every one of them (912 in all).
The scan-out clamps take ``scan_mode`` as well, and the chain nets between slices need none.
The design holds no power switch, level shifter or retention cell.
The Power intent document describes the strategies and the checks that hold the netlist to the UPF.

Clocks and resets
-----------------

``clk`` runs at 1.1 GHz (0.909 ns) and ``pclk`` at 100 MHz, asynchronous to each other.
In scan shift both run at 10 ns.
The block makes its own gated clocks and needs no clock from the chip beyond these two.

Both resets are active low, asserted asynchronously and released inside the block through a two-flop synchroniser in
their own domain (``sge_reset_sync``).
Each needs at least 40 ns with both clocks running (4 ``pclk`` cycles, 45 ``clk`` cycles), and each may be asserted
alone.
``rst_n`` is also the reset of the AXI4 interfaces: the interconnect and memories on ``axr*`` and ``axw`` must be
reset with it, because a burst that it cuts is never completed.
The plan's Resets section gives what each reset clears and the first access after it.

The synchronisers are built of the kit's asynchronous set and reset flop (``DFFASRHQNx1_ASAP7_75t_R``), instantiated
in the RTL, in the slices (``u_reset_sync``), at the top (``u_rst_sync``) and in the APB bridge (``u_preset_sync``).
A behavioural flop whose reset is already low at time zero sees no edge and stayed unset until its first clock edge,
so the top's gate-level runs from random start states failed on assertions in the slices.
A simulation of the block needs a model of that cell besides the project's SRAM models.

Timing views and port budgets
-----------------------------

==========  =====================================  ===============================  ====================================
Mode        Setting                                Top constraints                  Slice constraints
==========  =====================================  ===============================  ====================================
func        ``scan_en`` 0, ``scan_mode`` 0         ``sge_top_func.sdc``             ``sge_slice_func.sdc``
iso         func with the slices isolated          ``sge_top_iso.sdc``              none (the slices' clocks stop)
shift       ``scan_en`` 1, ``scan_mode`` 1         ``sge_top_shift.sdc``            ``sge_slice_shift.sdc``
==========  =====================================  ===============================  ====================================

The corners are SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V).
Every mode takes 27 ps of setup and 8 ps of hold uncertainty, and 5% OCV on cells and nets.
The SRAMs' views are typical only, so at every corner their delays take 1.73 late and 0.54 early and their setup and
hold times 1.73, the kit's own standard cells' spread from TT with the 5% on top.

At the block's pins the budgets count from the mean clock arrival at the registers: 410 ps input and output delay
on ``axr*`` and ``axw*``, 5 ns on ``apb_*`` and ``irq``, and 5 ns on every port in shift.
Each port is taken as driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.
``rst_n``, ``presetn`` and ``rail_good`` are asynchronous.
Inside the block each side of a slice's partition edge has 450 ps.
The Interface section's Port timing table and the plan's Port budgets section give the derivation.

The budgets count from the block's own clock tree, so the chip's tree must clock each partner's register later
than the block's pin by the latency below.
At each corner the hand-off SDC names the register nearest the mean arrival (``-reference_pin``), and the table gives
its latency from the block's ``clk`` or ``pclk`` pin, which is the same in every mode.
A partner clocked early loses the difference from the hold margin of the block's inputs and the setup margin of its
outputs, and one clocked late loses it from the setup margin of the inputs and the hold margin of the outputs.

=========  ==============================  ========  ========  ========
Clock      Partners                        SS        TT        FF
=========  ==============================  ========  ========  ========
``clk``    AXI4 (``axr*``, ``axw*``)       563.8 ps  406.0 ps  314.6 ps
``pclk``   APB (``apb_*``) and ``irq``     163.4 ps  114.0 ps  85.8 ps
=========  ==============================  ========  ========  ========

The latencies lie midway between the early and late arrival, on the router's extraction.
They come from ``make handoff`` in Release 1.2 at commit 1af8aed, on its own layouts, and the hand-off manifest
lists them with the registers.
Sign-off extracts the wires again and reads the mean arrival of ``clk`` some 9 to 10 ps later (575.2, 415.0 and
323.1 ps at SS, TT and FF in its port skew check of the Release 1.2 top run).

The top's sign-off run in Release 1.2 met every budget in every mode and corner, with a worst setup slack of
+21.0 ps (func SS, ``axr0_rvalid`` into ``u_axr0.outstanding[5]``) and a worst hold slack of +6.6 ps (FF).

Scan and test modes
-------------------

============  =============  ===========  ===========================================================================
Mode          ``scan_mode``  ``scan_en``  Behaviour
============  =============  ===========  ===========================================================================
Functional    0              0            Normal operation
Shift         1              1            Both clocks at 10 ns. Every root clock gate is open through its test
                                          enable
Capture       1              0            The clock gates follow their functional enables
============  =============  ===========  ===========================================================================

There is no capture-mode constraint set.
In ``scan_mode``:

* the slices' reset is held off, so the power controller's flops can shift and capture without resetting a slice.
  Every other reset still passes its synchroniser, which asserts at once from ``rst_n`` or ``presetn``, so the
  tester holds those resets off during shift;
* the clamps on the slices' ``scan_out`` are transparent, so a slice's chains shift through the top's pins in any
  power state, but VDD_SW must be on.

=============  ======  ======================================  =====================================================
Domain         Chains  Ports                                   Length
=============  ======  ======================================  =====================================================
Each slice     16      ``scan_in_s<N>``, ``scan_out_s<N>``     1,293 to 1,304 flops
Top, ``clk``   8       ``scan_in_t``, ``scan_out_t``           946 to 949 flops
Top, ``pclk``  1       ``scan_in_p``, ``scan_out_p``           81 flops
=============  ======  ======================================  =====================================================

The lengths are those of the placed levels' chain lists.
Every flop is on a chain except the two stages of each synchroniser.
The scan flops and the flops with an asynchronous reset have only a QN output, so every stage inverts the shifted
bit.
A flop with an asynchronous reset shifts through an ``AO22x1`` scan mux ahead of its D pin, so its reset pin must
stay inactive during shift.

Hand-off views
--------------

``make handoff`` builds the views of each level into ``build/handoff/LEVEL/`` with a manifest:

* GDS and LEF;
* Liberty for each corner (slow, typical, fast);
* the final netlist;
* SPEF for each corner;
* SDC for each mode and corner, which names its reference registers and sources nothing outside the hand-off.

The manifest holds each file's sha256, the commit and the layout run.
The views described here came from ``make handoff`` in Release 1.2, at commit 1af8aed on its own layouts.

Open items
----------

The README lists every open item of the project.
These are the ones that bear on integration, with the figures of the signed-off layouts (commit 1af8aed).

===============================  ===================================================================================
Item                             State
===============================  ===================================================================================
Idle power of the top's cells    The whole block meets 15% (DR-25); the top's own registers keep their clock at idle,
                                 so the top's own cells idle at about half their full-gather power (DR-15)
Clock tree and hold              Balanced against the slices' own latency, 570.8 to 645.8 ps at SS; the read ports'
                                 registers are clocked a tree level early on purpose; 2,170 hold cells remain (6.1%
                                 of the top's 35,462 standard cells, ``make clock-report`` and ``make measure``)
SRAM timing views                Typical only, so every figure that times a path through an SRAM is an estimate on
                                 the derates of the plan's Clocks and modes section
Scan muxes                       Timing repair rebuilds some scan muxes under other names; they shift, but are not
                                 held as dont_touch
Scan checks                      The top's flush runs on the whole block with the slices' own chains. SCOAP leaves
                                 out the muxes' own gates, and no ATPG has been run
Slice reset in capture           Held off in ``scan_mode`` (DR-26), so a capture cannot reset a slice
LANES 16                         Every bench run passes at LANES 16; no gate-level run was made at LANES 16
===============================  ===================================================================================

``signoff/pending`` is empty: no sign-off check of either level is waived.
