=================
Mahimahi-SGE plan
=================

Mahimahi-SGE gathers rows of an embedding table and pools them.
Software describes a batch of bags in a descriptor.
Each bag is a list of row indices.
For each bag the block reads every listed row from memory, adds the rows element by element in FP32, and writes the
128 sums back to memory.
An accelerator carries four of these blocks, one per memory stack, next to its tensor cores.

The block is built on ASAP7 for a 1.1 GHz core clock at SS, 0.63 V, 100 C.
It has four identical slices, each a hardened partition (``sge_slice``) of about 70,000 cells, and a top
(``sge_top``) of about 30,000 cells, with 59 SRAMs in all.
The slices share a switched supply, VDD_SW, which the board regulator cuts when no embedding work is scheduled.
The top stays on VDD_AO.

This plan is the block's specification together with its floorplan and clocking.
What a testbench sees at the ports and registers is in the Interface section, and what chip integration needs in
the Integration notes.

Design
======

Units
-----

Each slice pools its own share of every descriptor's bags.
It reads rows over its own AXI4 read port, so the four slices together read four beats a cycle.
Inside a slice the work flows through five units.

======================  ====================================  ==============================================
Unit                    Memories                              Job
======================  ====================================  ==============================================
``sge_index_walker``    ``u_list_ram0``, ``u_list_ram1``      Reads the offset and index lists of up to four
                        (``fakeram7_128x64``)                 ranges and turns each index into a row address.
``sge_req_table``       none                                  Holds 64 outstanding row reads. The ARID is the
                                                              entry number. Rows retire in index order.
``sge_reasm_buf``       ``u_reasm_ram0`` to ``u_reasm_ram3``  Holds the returned beats of 64 rows until each
                        (``fakeram_256x128``)                 row can be read out in order.
``sge_pool_adder``      ``u_acc_ram0`` to ``u_acc_ram7``      Widens BF16 to FP32 and accumulates up to
                        (``fakeregfile_64x64``)               eight bags at once, one per slot.
``sge_chain``           none                                  Passes work outward and results inward.
======================  ====================================  ==============================================

The top holds everything that must stay powered or that all slices share.

======================  ====================================  ==============================================
Unit                    Memories                              Job
======================  ====================================  ==============================================
``sge_apb_bridge``      none                                  APB4 slave on ``pclk``, with the crossing to
                                                              ``clk``.
``sge_regs``            none                                  Registers, interrupts and error capture.
``sge_desc_queue``      ``u_desc_ram`` (``fakeram_256x64``)   64 descriptors of four 64-bit words.
``sge_dispatch``        none                                  Splits each descriptor over the slices.
``sge_out_stage``       ``u_stage_ram0``, ``u_stage_ram1``    Merges the result chains and writes bags over
                        (``fakeram_256x128``)                 the write port, with a 256-beat spill array.
``sge_axi_wr``          none                                  AW, W and B channel registers.
``sge_axr_port`` x4     none                                  Register slices of each read port, always on.
``sge_pwr_ctrl``        none                                  Power states, isolation, slice reset and root
                                                              clock gates.
``sge_iso_clamp``       none                                  One AND2 clamp per slice output bit.
======================  ====================================  ==============================================

That gives 14 memories in each slice and 3 in the top, 59 in all.
The adder width ``LANES`` is 16, and 8 is also legal.
The build sets it once, after the first synthesis, to the value whose slice comes nearest 70,000 cells.

A gather
--------

This section follows one descriptor of six bags through the block.

1. Software writes the descriptor into DESC_STAGE0..7 and writes PUSH.
   The descriptor lands in the next queue slot.
2. With the power state ON and ``dispatch_en`` 1, ``sge_dispatch`` pops the descriptor and gives it a free track
   (0 to 3).
   At most four descriptors are in flight, one per track.
3. Dispatch splits the six bags into consecutive ranges.
   Slice 0 gets bags 0 and 1, slice 1 bags 2 and 3, slice 2 bag 4 and slice 3 bag 5.
   Each range travels as one work command.
   The west chain enters ``u_slice1``, which keeps a command with ``hops`` 0 and passes one with ``hops`` 1 to
   ``u_slice0``.
   The east chain does the same through ``u_slice2`` to ``u_slice3``.
4. Each slice's walker reads the offsets of its bags and the index bytes between them.
   It decodes one index at a time and emits one item per row.
5. The request table takes each item into the next of its 64 entries and issues an 8-beat row read with the entry as
   ARID.
   Beats of different rows may come back interleaved.
   The reassembly buffer stores them by entry and beat.
6. The table reads complete rows out in item order, one beat a cycle, into the pool adder.
   The adder adds each row's 128 elements into the bag's accumulator slot, ``LANES`` elements a cycle.
7. When a bag's last row is written back, the drain engine reads the slot into the result buffer in cycles when the
   accumulator read port is free. The buffer holds one bag (16 beats) at LANES 8 and two at LANES 16.
   The complete bag then goes onto the chain as 16 beats of eight FP32 sums.
8. The chains carry the bags to the output stage, which writes each as one 16-beat burst to
   ``out_base + 512 * bag``.
9. After its bags, each range sends a token.
   When all tokens of the descriptor are in and every write response has returned, the descriptor completes.
   DONE_COUNT rises and IRQ_STATUS ``done`` is set.

Clocks and modes
----------------

=========  ========  ================================  ==========================================================
Clock      Port      Period                            Domain
=========  ========  ================================  ==========================================================
``clk``    ``clk``   0.909 ns (1.1 GHz) in func and    Everything but the pclk side of the APB bridge
                     iso, 10 ns in shift
``pclk``   ``pclk``  10 ns in every mode               The pclk side of ``sge_apb_bridge``, and ``irq``
=========  ========  ================================  ==========================================================

``pclk`` is asynchronous to ``clk``.
Both clocks run continuously, and stopping either is not supported.
Uncertainty is 27 ps for setup and 8 ps for hold in every mode.
Timing derates are 5% on cells and nets, early and late.
The SRAMs have typical views only, so every corner scales their delays by 1.73 late and 0.54 early and their setup
and hold times by 1.73.
Those factors are the kit's own standard cells' widest spread from TT (1.643 times as slow at SS, 0.569 times as fast
at FF, over the delay table points of the cells in the layouts, ``make sram-derates``) with the 5% on top.
Figures that rest on those SRAM views are estimates.

=========  ======================================================================================================
Mode       Setting
=========  ======================================================================================================
func       ``scan_en`` 0 and ``scan_mode`` 0. The power controller drives ``iso_en``.
iso        As func, with ``iso_en`` held at 1 by case analysis: the clamps are closed and the slice clocks stopped.
shift      ``scan_en`` 1 and ``scan_mode`` 1. Both clocks run at 10 ns and every port has 5 ns.
=========  ======================================================================================================

A slice has the func and shift modes only.
The constraints are ``constraints/sge_top_func.sdc``, ``sge_top_iso.sdc`` and ``sge_top_shift.sdc`` for the top, and
``sge_slice_func.sdc`` and ``sge_slice_shift.sdc`` for the slice.

Only three signals cross between ``pclk`` and ``clk``.
The APB request and acknowledge form a four-phase handshake through ``sge_sync`` synchronisers, and the held
address, data and answer are read only under the synchronised handshake.
The interrupt level crosses through one ``sge_sync``.
``rail_good`` enters a ``sge_sync`` in the ``clk`` domain.
Each crossing is bounded to one ``clk`` period in the constraints, with clock latency left out.

Clock gating
------------

Each slice's clock passes a root clock gate in the top (``u_cg_slice0`` to ``u_cg_slice3``), whose enable comes from a
flop clocked by the ungated clock.
A slice's clock runs in RESET, and in ON and DRAIN while the slice is busy, while its chain registers hold data, or
while dispatch has a range for it.
Dispatch raises that request at least one cycle before it presents the work.
An inner slice (``u_slice1``, ``u_slice2``) also runs whenever its outer neighbour runs, because the neighbour's work
and results pass through it.
An outer slice also runs while its inner neighbour's chain registers hold data, which may be work on its way out.
``u_cg_axr`` gates the read-port register slices.
It runs while any slice clock runs or any read port has a burst outstanding, and in reset.
The layout places a copy of it beside each read port (run 5 of 2026-12-24_sge_top_route), so the four ports' register
slices are balanced within the top's tree.
Every gate takes ``scan_en`` on its test enable.

Clock tree
----------

The top's tree runs from ``clk`` through the root clock gates in the north strip.
Each gate sits above its slice's ``clk`` pin, so the gated clock enters the slice straight down, and the slice's own
tree starts at that pin.
The top's tree is balanced against the slices' insertion delay, which their timing views carry.
Both levels build their trees with a skew limit of 25 ps and a sink slew limit of 55 ps (``flow/LEVEL/setup.tcl``).

The read ports' register slices may be clocked early on purpose.
A read-data input's hold counts from the mean clock arrival with the early derate, and its register's clock with the
late one, which on some 300 ps of tree at FF is 30 ps per input.
After the tree is built, each read ports' clock gate moves from its leaf net to the net one level up; a port whose
earliest register would then lead the mean arrival at SS by more than 30 ps on the clock stage's estimates goes back
to its leaf, since sign-off holds port registers within 45 ps of the mean (``flow/sge_top/clock.tcl``; record
2026-12-25_sge_top_clock_hold).
From the tree on, the top's repair times on estimates that follow the kit's extraction rules, and the repair on
global routes aims at 12 ps of hold. Hold repair takes the kit's largest delay cell (HB4xp67) on the global routes
and aims only at ends under its margin; almost every read-data input takes one such cell, since its budget counts
from the mean clock arrival with the early derate and its register's clock with the late one. The repair on
extracted wires gives the registers of ``u_out``'s input stages 10 ps more hold margin, which sign-off's extraction
of the top's tree takes from the paths out of the slices.

==============  =======================================================  =====================================
Level           Tree                                                     Source
==============  =======================================================  =====================================
``sge_slice``   20,855 sinks, 772 buffers; latency 413.4 to 417.5 ps,     the slice's clock stage of the layout
                skew 4.1 ps, largest slew at a register 37.6 ps           of commit 1af8aed
``sge_top``     ``clk`` at SS: read ports' registers 570.8 to 599.2 ps    ``make clock-report`` on the layouts
                (all four a level early), the top's other registers      of commit 1af8aed
                594.6 to 645.8 ps, the slices' registers 580.1 to
                602.2 ps (their pins plus their views' own latency);
                at FF 320.7 to 344.3, 327.1 to 360.5 and 336.7 to
                356.7 ps; 2,170 hold cells of 35,462 cells
==============  =======================================================  =====================================

.. include:: interface.rst

Data formats
============

Addresses are 40-bit byte addresses.
Every address sum in this section wraps modulo 2^40.

Embedding table
---------------

The table holds rows of 128 BF16 elements, 256 bytes a row.
Row r starts at ``table_base + r * 256``.
Element e of a row is the 16-bit little-endian word at byte ``2e`` of the row.
So beat j of a row read holds elements 16j to 16j+15, element e in bits ``[16 * (e mod 16) +: 16]``.

Descriptor
----------

A descriptor is four 64-bit words.
Reserved bits are ignored and should be written as 0.

======  =======  ==============  ==================================================================
Word    Bits     Field           Meaning
======  =======  ==============  ==================================================================
0       39:0     ``table_base``  Byte address of row 0. Bits 7:0 are ignored and taken as 0.
1       39:0     ``off_base``    Byte address of ``offsets[0]``. Bits 1:0 are ignored.
1       63:48    ``num_bags``    Number of bags, 0 to 65535.
2       39:0     ``idx_base``    Byte address of the index list, any alignment.
3       39:0     ``out_base``    Byte address of bag 0's result. Bits 8:0 are ignored.
======  =======  ==============  ==================================================================

Offset list
-----------

The offset list has ``num_bags + 1`` unsigned 32-bit little-endian words, row pointers in the CSR sense.
Word b, at ``off_base + 4b``, is ``offsets[b]``.
Bag b's indices are the bytes from ``idx_base + offsets[b]`` up to, not including, ``idx_base + offsets[b + 1]``.
``offsets[0]`` need not be 0.
A bag with ``offsets[b + 1] == offsets[b]`` is empty.
``offsets[b + 1] < offsets[b]`` is a list error in bag b.

Index list
----------

Each index is an unsigned LEB128 varint.
A byte carries 7 bits of the value, least significant group first.
Bit 7 of a byte is 1 when another byte of the same varint follows.
A varint has at most 5 bytes.
Bits 6:4 of a fifth byte should be 0, and the block ignores them, so the index is the value modulo 2^32.

Two faults are list errors:

* a fifth byte with bit 7 set (a varint of more than 5 bytes),
* a bag whose byte range ends inside a varint.

For example, the bag of indices 5, 300 and 70000 is the six bytes ``05 AC 02 F0 A2 04``.

Results
-------

A bag's result is 128 FP32 sums, 512 bytes, at ``out_base + 512 * b``.
Sum e is the little-endian word at byte ``4e``, so beat k of the burst holds sums 8k to 8k+7.

Splitting a descriptor
----------------------

Dispatch splits ``num_bags`` bags into four consecutive ranges.
With ``base = num_bags >> 2`` and ``rem = num_bags & 3``, slice s gets ``base + (s < rem ? 1 : 0)`` bags, starting
after the bags of the slices below it.

=========  ==========================================
num_bags   Bags of slices 0, 1, 2, 3
=========  ==========================================
0          none: the descriptor completes at dispatch
1          1, 0, 0, 0
3          1, 1, 1, 0
4          1, 1, 1, 1
5          2, 1, 1, 1
65535      16384, 16384, 16384, 16383
=========  ==========================================

A range of 0 bags is not sent.
The work command of a range carries ``off_addr = off_base + 4 * first_bag`` and ``bag_count`` of at least 1.
Slices 1 and 2 get ``hops`` 0, and slices 0 and 3 get ``hops`` 1.

FP32 accumulation
=================

Each bag's sums start at +0.0.
For each row of the bag in index order, every sum becomes ``fadd(sum, widen(element))``.
``widen(x)`` is ``{x, 16'b0}``, so BF16 widens to FP32 exactly.
An empty bag yields 128 words of 0x00000000.

``fadd`` is IEEE 754 binary32 addition with round to nearest, ties to even, except for the rules that the table marks.
The rules are applied from the top of the table down.

=======================================================  =================================================
Operands or exact sum                                    Result
=======================================================  =================================================
Either operand a NaN (marked)                            0x7FC00000
+Inf and -Inf (marked)                                   0x7FC00000
One or both operands infinite                            That infinity
A subnormal operand (marked, DAZ)                        Read as a zero of its own sign
Both operands zero                                       -0 if both are -0, else +0
One operand zero                                         The other operand, unchanged
Exact sum 0 of two nonzero operands                      +0
Magnitude after rounding 2^128 or more                   Infinity of the sum's sign
Exact magnitude below 2^-126 (marked, FTZ)               Zero of the sum's sign
Otherwise                                                The exact sum rounded to 24 bits, ties to even
=======================================================  =================================================

Because every operand after DAZ is a multiple of 2^-149, an exact sum below 2^-126 needs no rounding.
So the flush does not depend on whether tininess is detected before or after rounding.
The first row is added to +0.0 like any other, so a first element of -0.0 or a subnormal gives +0.0, and a NaN gives
0x7FC00000.

Some worked cases:

==========================  ==========================  ============  ====================================
a                           b                           fadd(a, b)    Rule
==========================  ==========================  ============  ====================================
0x3F800000 (1.0)            0x33800000 (2^-24)          0x3F800000    Tie, even mantissa kept
0x3F800001                  0x33800000                  0x3F800002    Tie, odd mantissa rounds up
0x7F7FFFFF (max)            0x73000000 (2^103)          0x7F800000    Tie rounds up and overflows
0x3F800000                  0xBF800000                  0x00000000    Exact zero is +0
0x80000000                  0x80000000                  0x80000000    -0 + -0
0x00C00000                  0x80800000                  0x00000000    Exact sum 2^-127, flushed
0x80C00000                  0x00800000                  0x80000000    Flushed to -0
0x007FFFFF                  0x3F800000                  0x3F800000    DAZ
0x7F800000                  0xFF800000                  0x7FC00000    Inf - Inf
==========================  ==========================  ============  ====================================

The reference model (``model/sge_model.py``) implements these rules with integer arithmetic.
It also implements the formats above and the outcomes below.

Bag outcomes
============

Normal operation
----------------

Every bag of a descriptor without errors is written exactly once.
Each slice range sends one token after its bags, whose ``bag`` field counts the bags it wrote.
A descriptor completes when the output stage has every token of its ranges (one per nonempty range, so
``min(num_bags, 4)``) and a write response for every burst it issued.
Completion adds 1 to DONE_COUNT and sets ``done``.
A descriptor with ``num_bags`` 0 completes when it is dispatched, without any AXI4 traffic and without a track.

An empty bag goes through the slice as one item (``ITEM_EMPTY``).
It takes one table entry and no read, and leaves the adder as 16 beats of zeros in its turn.

Errors
------

A descriptor with any error still completes, and it also counts as failed.
A failure adds 1 to DONE_COUNT and to ERR_COUNT, sets ``done`` and ``error``, and records the queue slot and the cause
in ERR_INFO.

A row read error (cause 2) does not stop anything.
The bag is pooled with the data as returned and written as usual, and its beats carry ``err`` on the chain.
A testbench whose memory returns the table data with SLVERR sees the ordinary sums.

A write error (cause 3) changes nothing but the descriptor's status.

A list error (cause 1) stops one range.
It is an error response on a list read, decreasing offsets, or a bad varint, and the failing bag is the first bag of
the range that the fault touches.
For a read error that is the first bag whose offset words or index bytes lie in the failed beat.
The range then behaves as follows.

* The walker emits no further item but the ``ITEM_END`` below and issues at most one more list read for the range.
  It accepts the beats of its outstanding list reads and drops them.
  The items that it emitted before the error still get their row reads.
* It ends the range with ``ITEM_END`` and ``err`` 1.
  If a bag was partly pooled, ``ITEM_END`` frees its accumulator slot without output.
* The range writes a prefix of the bags before the failing bag, each one complete and correct.
  How long the prefix is depends on how far the walker had got when it found the fault, and the testbench must accept
  any length from 0 to the number of bags before the failing bag.
* The range writes no bag from the failing bag on.
* Its token carries ``err`` 1 and the number of bags written.

The other ranges of the descriptor run normally.
The reference model gives, for each range, the largest prefix (``written_max``) and the bags that every correct run
writes (``must_write``).

A list error never stops the slice.
It takes the next work command as soon as the range has ended, with every slot and entry free again.
So even nine list errors in a row on one slice, more than its eight slots, leave it able to gather and to drain for a
power-down.

Power sequence and isolation
============================

States
------

The power controller ``sge_pwr_ctrl`` runs on the ungated ``clk``.
All its outputs are registers.

==========  ====  ========  ============================  =======================  ===========  ===============
State       Code  iso_en    Slice clocks                  slice_rst_n              Read ports   Dispatch
==========  ====  ========  ============================  =======================  ===========  ===============
OFF         0     1         Stopped                       0                        Hold         No
WAIT_RAIL   1     1         Stopped                       0                        Hold         No
RESET       2     1         Running                       0, then 1 for the last   Hold         No
                                                          4 cycles
ON          3     0         By activity                   1                        Open         If
                                                                                                ``dispatch_en``
DRAIN       4     0         By activity                   1                        Open         No new
                                                                                                descriptors
ISOLATE     5     1         Stopped from the next cycle   0 from the next cycle    Hold         No
==========  ====  ========  ============================  =======================  ===========  ===============

========================  ====================================================  ===============================
From                      Event                                                 To
========================  ====================================================  ===============================
any                       ``rst_n`` low                                         OFF
OFF, ISOLATE              POWER_UP                                              WAIT_RAIL
WAIT_RAIL                 synchronised ``rail_good`` 1                          RESET
RESET                     ``slice_rst_n`` has been 1 for 4 cycles               ON
ON                        POWER_DOWN                                            DRAIN
DRAIN                     ``drained``                                           ISOLATE
RESET, ON, DRAIN          synchronised ``rail_good`` 0                          ISOLATE, ``rail_fault`` set
ISOLATE                   synchronised ``rail_good`` 0 and no POWER_UP          OFF
========================  ====================================================  ===============================

In RESET the slice clocks run with ``slice_rst_n`` low for at least 16 cycles and until every read port's count of
outstanding bursts is zero.
Then ``slice_rst_n`` rises.
Four cycles later ``iso_en`` falls and the state is ON.
With ``rail_good`` already high, ON follows a POWER_UP after at least 21 ``clk`` cycles.

Every command outside its states is ignored.
The Order and collisions table of the Interface section lists the cases where a command meets a rail event.

Isolation
---------

Every slice output that reaches the top passes one clamp before any top register or port.
The outputs are the read-port AR fields and ``rready``, ``busy``, ``chain_busy``, ``scan_out``, and for the inner
slices ``wk_in_ready``, ``rs_out_valid`` and ``rs_out_data``.
A clamp is an ``AND2x2_ASAP7_75t_R`` whose second input is ``iso_n``, a VDD_AO register that is always the complement
of ``iso_en``.
So every clamped output is 0 while ``iso_en`` is 1.
The chain nets between two slices need no clamp, because both ends lose power together.
In ``scan_mode`` the clamps on ``scan_out`` are held transparent.

Power-down
----------

1. Software writes POWER_DOWN in ON.
   The state goes to DRAIN and dispatch takes no new descriptor.
   Descriptors still in the queue stay there for the next power-up.
2. The descriptors in flight finish normally.
3. When ``drained`` is 1 the state goes to ISOLATE and ``iso_en`` rises.
   In the next cycle the slice clocks stop and ``slice_rst_n`` falls.
4. Software sees ``pwr_state`` 5 and tells the regulator to cut VDD_SW.
5. ``rail_good`` falls and the state goes to OFF.

``drained`` covers work in the chains and walkers, outstanding reads, slots in use, results in the adders' buffers and
in the chain registers, the output stage and outstanding write responses.
So no result is lost between DRAIN and ISOLATE.

Rail loss mid-gather
--------------------

When the regulator drops VDD_SW without a POWER_DOWN, the block isolates the slices on its own.

1. ``rail_good`` falls.
   After two ``clk`` edges in its synchroniser the state goes to ISOLATE at the next edge, and ``iso_en`` rises with
   it.
   ``rail_fault`` is set.
2. In the next cycle the slice clocks stop and ``slice_rst_n`` falls.
3. The read ports hold.
   Their outstanding bursts complete on the pins and are dropped (Interface, Read ports on hold).
4. The output stage completes every burst whose AW it has queued, 16 beats with ``wlast`` on the last.
   Beats it no longer has go out as filler beats, with ``wstrb`` 0 and data of no meaning.
   It drops the other bags that it holds only in part.
   Whether a bag that it holds whole is written with data or with filler beats is free.
   Every beat written with ``wstrb`` all ones carries the correct sums for its address.
5. Each descriptor in flight completes as failed with cause 4, once every burst it issued has its write response.
6. The state goes to OFF while ``rail_good`` stays low.
   Descriptors in the queue wait for the next POWER_UP.

The regulator must drop ``rail_good`` at least 5 ``clk`` cycles (4.5 ns) before VDD_SW leaves its operating range, so
that the clamps close while the slice outputs are still driven.
It must raise ``rail_good`` only when VDD_SW is back in range.
In the four-state isolation test every slice output and every slice register is unknown from 5 cycles after
``rail_good`` falls until the slice is reset again.
Every top register and output must stay known, and the next power-up and gather must match the reference model.

Resets
======

The block has two reset inputs and one internal slice reset.
Each acts on its own domain only.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Reset
     - Clears
     - Leaves
     - Minimum length
   * - ``rst_n``
     - The ``clk`` domain: registers, queue pointers, dispatch, output stage, read ports, the ``clk`` side of the APB
       bridge, and the power controller, which goes to OFF and so resets and isolates the slices
     - The ``pclk`` side of the APB bridge. ``irq`` falls within 5 ``pclk`` cycles, because IRQ_STATUS clears
     - 40 ns with both clocks running (4 ``pclk`` cycles, 45 ``clk`` cycles)
   * - ``presetn``
     - The ``pclk`` side of the APB bridge: its state, request, ``pready``, ``pslverr``, ``prdata`` and ``irq``
     - Everything in the ``clk`` domain
     - 40 ns with both clocks running (4 ``pclk`` cycles, 45 ``clk`` cycles)
   * - ``slice_rst_n``
     - Every control flop of the four slices
     - The top
     - 16 ``clk`` cycles (14.5 ns) with the slice clocks running, and until every read port's count is zero

Each reset is asserted asynchronously.
``rst_n`` is released through a two-flop synchroniser in the ``clk`` domain (``u_rst_sync``), and ``presetn``
through one in the ``pclk`` domain (``u_preset_sync`` in the APB bridge).
``slice_rst_n`` is a ``clk`` register of ``sge_pwr_ctrl``, low whenever ``rst_n`` is low and in every state but ON,
DRAIN and the last 4 cycles of RESET.
It crosses the partition edge as a register output, and each slice releases it through its own two-flop synchroniser
(``u_reset_sync``), so the slice's reset tree starts from a register and stays off the port's budget.

The three synchronisers are one module, ``sge_reset_sync``.
Both of its stages are the kit's asynchronous set and reset flop (``DFFASRHQNx1_ASAP7_75t_R``), instantiated in the
RTL.
The first stage is set in reset and the second cleared, and the output rises at the second clock edge after the
release.
The kit's flop is used because a behavioural flop whose reset is already low at time zero sees no falling edge, so it
stayed unset until its first clock edge.
That made the top's gate-level runs from random start states fail on assertions in the slices.
The synchronisers take no bypass in ``scan_mode`` (see Test).

``rst_n`` alone
---------------

The ``clk`` domain returns to its reset state.
An APB access in progress is not lost.
The pclk side keeps its request up and holds ``pready`` low until the ``clk`` side, out of reset, performs the access
and acknowledges it.
The access then acts on the reset state.
If the pclk side has already seen the acknowledge when the reset starts, the access completes, and its effect is then
cleared by the reset.

The minimum length makes sure that no access is performed twice.
A completed access must drop its request before the ``clk`` side leaves reset.
The pclk side can sample a stale acknowledge for up to 2 ``pclk`` edges after the reset clears it, needs 1 edge more to
drop its request, and the assertion can fall at any phase of ``pclk``, which costs 1 cycle more.
That is 4 ``pclk`` cycles, 40 ns, which is 45 ``clk`` cycles.
The ``clk`` domain's own synchroniser needs 2 ``clk`` edges, which the 40 ns cover.

The first APB access after ``rst_n`` rises is performed normally, with up to 2 extra ``clk`` cycles for the release.
No AXI4 transfer happens until software has pushed a descriptor and powered the slices up.

``presetn`` alone
-----------------

The pclk side of the bridge returns to idle, and an APB access in progress is abandoned.
If the ``clk`` side had already received the request, it completes the access and then drops its acknowledge when it
sees the request fall.
So a write in progress may or may not take effect.
Registers, descriptors and the power state are untouched, and gathers go on.

The minimum length covers the bridge's synchronisers in both clocks.
The ``clk`` side needs 2 ``clk`` edges to see the request fall, up to 2 more to finish an access it has begun, and 1
to drop its acknowledge, 5 ``clk`` cycles (4.5 ns) in all, which fit within 1 ``pclk`` cycle.
``u_preset_sync`` must see ``presetn`` low at 2 ``pclk`` edges, and the phase of the assertion costs 1 cycle more.
That is 4 ``pclk`` cycles, 40 ns, which is 45 ``clk`` cycles.

After ``presetn`` rises the bridge waits 2 ``pclk`` cycles for ``u_preset_sync`` and then until its acknowledge
synchroniser, which resets to 1, shows the acknowledge low.
An access that starts in the first cycle after the release has up to 4 extra wait states.

``slice_rst_n``
---------------

The slices return to their reset state, and the top is untouched.
Every control flop in a slice resets asynchronously through ``u_reset_sync``, so the reset takes effect without a
clock.
RESET holds it for 16 cycles with the slice clocks running.
Two of those cycles start the gated clock (the enable flop, then the gate's latch), and two more clear the slice's
synchroniser on a running clock.
The remaining cycles are margin for the read ports, whose outstanding bursts usually return within them.
The reset stays low beyond 16 cycles while any read port's count is not zero.
The slice's synchroniser releases its logic at the second slice clock edge after ``slice_rst_n`` rises.
Four cycles after the release the clamps open, so every slice output register shows its first value before the top
looks at it.

A slice in reset takes no transfer.
The read port in the top, which is awake, drops the beats of outstanding bursts, dispatch sends no work outside ON,
and the clamps hold the slice's chain outputs at 0.
The first AR after the release can appear in the first cycle of ON.

Performance
===========

Throughput
----------

=============================================  ================  ================  ============================
Figure                                         LANES 16          LANES 8           Rule
=============================================  ================  ================  ============================
Cycles per row, one slice                      8                 16                128 / LANES
Cycles per row, the block                      2                 4                 32 / LANES
Read-port beats per cycle for rows             1                 0.5               8 beats per row
Rows per bag for the write port at full rate   8 or more         4 or more         16 beats per bag
Rows per bag for the inner chain link          4 or more         2 or more         two slices share the link
Round trip hidden by 64 entries                440 cycles        952 cycles        64 x (128 / LANES) - 72
Accumulator read to write-back                 7 cycles at most  7 cycles at most  a word recurs every 8 cycles at LANES 16
=============================================  ================  ================  ============================

The workload run of the top testbench measures the block's rate as ``FIGURE cycles_per_row`` and prints
``FIGURE lanes``.
It counts the row bursts that the four memory models complete (``rlast``), and divides the cycles from the one in
which that count passes 10% of the workload's 3,840 rows to the one in which it passes 90% by the rows completed in
between.
The goal is ``cycles_per_row * lanes / 32`` at most 1.02.
The top's sign-off run (2026-12-24_sge_top_signoff) measured 3.94 cycles per row at LANES 8, which is 0.985.
The returned rows run ahead of pooling while the request tables fill, so that figure can fall below the rate at
which the adders pool.
Pooling itself is bounded at 4.00 cycles a row at LANES 8, four slices that each pool one row every 16 cycles, and no
figure below that bound stands as the block's throughput.

At LANES 16 rows alone fill each read port, so list beats take their share of it.
The 2% allowance covers list traffic of at most 2% of the port's beats.
A row costs 8 beats, and its index costs ``i / 32`` beats for an average index of ``i`` bytes, plus ``4 / 32`` beats of
offset per bag.
For bags of ``R`` rows the limit is ``i / 32 + 4 / (32 R) <= 0.16``.
At the workload's average of 16 rows per bag that allows indices of up to 4.8 bytes on average, so any list of
varints of 4 bytes or fewer.
Indices of 2 to 3 bytes cost about 1%.

The write port takes one beat a cycle and a bag needs 16.
At LANES 16 the block finishes a bag of R rows every 2R cycles, so cut-through keeps full rate for bags of 8 rows or
more.
The workload uses bags of 16 rows on average and covers bags of 0, 1 and 64 rows.

At LANES 16 every row beat but those of a bag's first row reads the accumulator, so a bag leaves the accumulator's
read port free for exactly the 8 cycles that its drain needs, and a free cycle that the drain does not use is lost.
A bag waits for the chain while the other slice of its chain or the other chain has the write port, so the result
buffer holds two bags at LANES 16: the drain fills one while the other waits to be sent.
At LANES 8 a first row leaves 16 free cycles for the 8 reads, and the buffer holds one bag.
It comes in three descriptors of 80 bags, so each slice takes three ranges of 20 bags and range boundaries fall
inside the measurement.

Latency
-------

An entry of the request table is held from its allocation until its row leaves the reassembly buffer.
The memory's round trip is the time from the AR handshake at the port to the first R beat of that burst.
The slice's own stages add at most 72 cycles to it: the AR queue and register slices, the 8 beats of the burst, the
write buffer, the in-order wait behind the row ahead, and the 8 read-out cycles.
The figures assume that the memory returns each row burst's 8 beats back to back.
At full rate a slice starts a row every ``128 / LANES`` cycles, so 64 entries cover 512 cycles at LANES 16.
That hides a mean round trip of up to 440 cycles (400 ns).
A longer mean round trip ``T`` lowers a slice's rate to ``64 / (T + 72)`` rows a cycle.
The testbench covers round trips of 50 to 400 cycles and one of 600 cycles, where a slice needs 10.5 cycles a row.

The rates also hold across range boundaries.
A new range needs three round trips in series before its first row can leave (its offsets, its index bytes, then the
row), while the 64 rows in a slice's table last 1,024 cycles at LANES 8 and 512 at LANES 16.
So the walker holds up to four ranges, one for each track, and reads a range's offsets as soon as it takes the range.
The parser and the index reads then follow range by range, and the next range's index reads start once every index
read of the current range has been issued.
A list read may go into any 256-byte block of the list buffer that the reader has left, so the index reads run 768
to 1,024 bytes ahead of the decoder, some 250 rows of 3-byte indices.
At the boundary only the row's round trip is then left, which the table hides as it does inside a range.

At LANES 16 the rows fill the read port, so in a memory that returns bursts in AR order a list read waits behind the
row bursts already requested, some 500 cycles at any round trip that the table hides.
The walker keeps up to 16 list reads outstanding for that.
Beyond the 8 beats that the list FIFO holds it spaces its list reads four cycles a beat, the rate at which the FIFO
drains into the list RAMs, so a list burst seldom finds the FIFO full and holds the R channel back.

A range of ``R`` rows keeps its slice busy only if the next ranges are already in the walker, and four tracks allow
that only while a descriptor's life from dispatch to its last write response stays under four ranges of pooling,
``4 x R x 128 / LANES`` cycles.
At LANES 8 and a round trip of 400 cycles one descriptor of four 48-row bags takes 2,354 cycles, under 3,072, and one
of four 16-row bags takes 1,782, far over 1,024, so 16-row ranges can't run faster than some 27 cycles a row there
(record 2026-12-27_four_range_walker).
The top testbench's latency run gathers the workload in three descriptors of 256 bags at a fixed round trip of 800
cycles at LANES 8 and 400 at LANES 16, and the block must issue a row every ``1.02 x 32 / LANES`` cycles at most
between 20% and 80% of the rows (4.08 at LANES 8).
At LANES 16 a second such set follows, with indices mostly of three bytes, and then a third, in which every slice
takes the same 64 bag sizes in its own order (4% each of 0, 1 and 64 rows, the rest spread over 4 to 27), at eleven
round trips from 50 to 440 cycles, each measured between 15% and 85% of the rows.
The run then queues descriptors of four bags, one a slice: 20 of 48-row bags at 400 cycles at LANES 8, and 16 of
112-row bags at 200 cycles and 16 of 176-row bags at 400 at LANES 16.
Every port must issue a row every ``1.02 x 128 / LANES`` cycles at most between 20% and 80% of its own rows.
The slice testbench's ranges run sends twelve ranges of one bag of 256 rows, then twelve whose indices are mostly of
three bytes, at a round trip of 400 cycles, and for each set the slice must issue a row every ``1.02 x 128 / LANES``
cycles at most over the same window.
``make bench-lanes16`` builds both testbenches at LANES 16 and also runs the ranges run at 100 cycles and with the
memory sending list bursts ahead of waiting row bursts (``+list_first``).

The accumulator path from read to write-back is at most 7 cycles, checked by an assertion in ``sge_pool_adder``.
At LANES 16 a bag's row takes 8 cycles and the next row reads the same accumulator word 8 cycles later.
A read in the cycle of the write would return the old word, so the write must land by the seventh cycle.

Idle power and threshold voltage
--------------------------------

With the rails on and no descriptors queued, standard-cell power must be at most 15% of standard-cell power at full
gather.
Both figures are taken at the typical corner (0.70 V) that sign-off's power check uses, at 0.909 ns.
Full gather is every slice pooling at full rate, with the activity of the workload run.
Idle is state ON with ``dispatch_en`` 1, an empty queue and every descriptor completed.
At idle every slice gate and ``u_cg_axr`` are off.
The top's own registers keep their clock, so its own standard cells draw 14.24 mW at idle against 23.48 mW at full
gather, 60.7% (``python3 scripts/idle_power.py sge_top`` on the routed top of commit 556af03).

The target is met for the whole block.
``make idle-power-block`` runs the top bench's workload once on the routed top and slice netlists and takes the
power of both windows from a flat session with each copy's SPEF.
On the layouts of commit 1af8aed (Release 1.2) the block draws 12.35 mW at idle against 230.8 mW at full gather,
5.4%.
At idle each slice is left with 0.05 mW, so the top's own cells draw 98.4% of it, and the clock network in the top
27.2% (3.36 mW).
On the layouts of commit 845b028, whose split was traced, 6.1 mW of the top's 12.41 mW went to the clock pins of its
ungated registers, 3.3 mW to its clock tree and 3.0 mW to logic behind the R channels, whose data the bench's memory
model changes in every idle cycle.
The idle window has ``dispatch_en`` at 0 and lasts 86 cycles.

SLVT cells may be at most 35% of all cells, counted over the four slices and the top together.
The final layouts have 2.98% (11,946 of 401,310 standard cells, ``make measure`` on the layouts of commit 1af8aed).

Physical design
===============

Floorplan
---------

The die is a rectangle of 2:1.
The slices sit in a row along the south edge: ``u_slice0``, ``u_slice1``, the spine, ``u_slice2``, ``u_slice3``.
``u_slice0`` and ``u_slice1`` are placed R0, and ``u_slice2`` and ``u_slice3`` MY, so each slice's inner edge faces the
spine and all four use the same GDS.
A north strip runs the full width above the slices.
Plain channels, with no rows and no cells, separate ``u_slice0`` from ``u_slice1`` and ``u_slice2`` from ``u_slice3``.
The chain ports of facing slice edges sit at the same heights, so the chain wires cross a channel straight.

The north strip holds, above each slice, its read port's register slices and clamps, its root clock gate above the
slice's clock pin, and the clock trunk.
The APB bridge sits at its west end, next to the APB pins.
The spine holds the registers, the descriptor queue, dispatch, the output stage, the write port and the power
controller, with its three memories stacked against ``u_slice2``.
The Floorplan document shows where each unit and memory lies inside both levels.

Sizes
~~~~~

``flow/outline.tcl``, the first step of ``make place-slice`` and ``make place-top``, solves the outline from the
synthesised netlists of both levels with their scan flops swapped in, and writes ``build/pnr/outline.txt``.
The figures here are from its run on the LANES 8 netlists.

==========================  =================================================================  ===================
Item                        Derivation                                                         Size
==========================  =================================================================  ===================
Slice cells                 73,635 cells, 20,128 of them scan flops                            12,550.2 um\ :sup:`2`
Slice macros                2 x 361.2 + 4 x 1,404.5 + 8 x 234.1                                8,212.9 um\ :sup:`2`
Taps                        A tap at each row end and every 50 um                              0.42% of the core
Slice core at 63%           (12,550.2 + 8,212.9) / (0.63 - 0.0042)                             33,179 um\ :sup:`2`
Top cells                   26,271 cells, 6,932 of them scan flops                             4,398.7 um\ :sup:`2`
Top macros                  702.2 + 2 x 1,404.5                                                3,511.2 um\ :sup:`2`
Top region as routed        (4,398.7 x 1.21 + 3,511.2) / (0.62 - 0.0042), outer columns in      14,345 um\ :sup:`2`
==========================  =================================================================  ===================

The macro areas come from the kit's views: ``fakeram_256x128`` 16.72 x 84.0 um, ``fakeram_256x64`` 16.72 x 42.0 um,
``fakeram7_128x64`` 16.72 x 21.6 um, ``fakeregfile_64x64`` 8.36 x 28.0 um.

The top's region is sized for its routed cells, not its synthesised ones.
The first routed top (the layout of run 2026-12-24_sge_top_signoff) had 5,331.3 um\ :sup:`2` of standard cells, 1.21
times the synthesised area, because repair and hold buffers were added after synthesis.
Its top region was then at 69.88% (``make measure``), and the router left shorts in the north strip above
``u_slice3``, where global routing had ended one track over (run 2026-12-24_sge_top_route).
So the region, outer columns included, is sized for the routed cell area at the 62% target, and the channels take
the widest that the 12 um limit allows.
An earlier outline sized the region at 64% without the outer columns; once the read ports' clocking cut the hold
cells, its routed top measured 61.62% (record 2026-12-25_sge_top_clock_hold).

With slice outline ``W`` x ``H``, channel ``c``, spine ``S``, north strip ``n`` and core margin ``m``:

* the slice's core, ``W`` less 1.728 um and ``H`` less 2.16 um, has the slice core area;
* the top's region ``n (4W + 2c + S) + S H`` has the top region area;
* the die is twice as wide as it is tall, ``4W + 2c + S + 2m = 2 (H + n + 2m)``.

``m`` is 2.16 um (8 rows).
The script first solves the slice (126.41 x 268.29 um) and snaps it to the kit's grids.
Sites are 0.054 um wide and rows 0.27 um tall.
A mirrored slice has a pin at local ``x`` at ``origin + W - x``, and the vertical tracks (M3, M5 and M7) start at half
their pitch, so the pins of the MY copies stay on track when ``W`` is an odd multiple of 0.024 um and each origin a
multiple of 0.048 um.
A slice core of ``8j + 4`` sites does both, and the core rounds down, which keeps the slice at or above 63%.
The channel must keep ``W + c`` a multiple of 0.048 um, and the widest such channel within 12 um is 11.976 um.
With the snapped slice and that channel, the second and third equations give a quadratic in the strip,
``2n^2 + (4H + 2m + 2k) n + H (2H + 2m - 4W - 2c + 2k) = region``, where ``k`` is the width of the outer columns
below and the region is the top's cells with the routed growth of 1.21 at 62%; its root is 9.561 um, for a die
564.521 um wide.
The die width rounds down to a core of ``8k + 4`` sites (564.408 um), which keeps ``u_slice2`` on track and the
region no larger than the routed cells ask, so the routed top stays at or above 62%, and the strip and the spine
take what the rounding leaves.
Rounding up gave a die of 564.840 um on this slice, whose routed top measured 61.58%.
On an earlier outline, strips of 8.910 and 9.126 um left router shorts in the strip above ``u_slice2``'s read-port
pins (record 2026-12-25_sge_top_clock_hold); those pins now run east to west above the mirrored slices, and the
strip of 9.450 um drawn on this die routed with no marker.

============================  =========================  =======================================================
Item                          Size                       Note
============================  =========================  =======================================================
Die                           564.408 x 282.204 um       2:1, 159,278 um\ :sup:`2` (the locked goal is at most
                                                         163,003 um\ :sup:`2`)
Core                          562.680 x 277.830 um       2.16 um margin south and 2.214 um north, 0.864 um west
                                                         and east
Slice                         126.360 x 268.380 um       Core 124.632 x 266.220 um, 63.00% with the synthesised
                                                         cells; 33,912 um\ :sup:`2` (goal at most 34,865)
Spine                         30.696 x 268.380 um        x = 266.856 to 297.552 um
North strip                   560.088 x 9.450 um         y = 270.540 to 279.990 um
Channels                      11.976 um                  At most 12 um
Top region                    14,251.2 um\ :sup:`2`      With the outer columns; 55.93% with the synthesised
                                                         cells, 62.41% with 1.21 times their area
============================  =========================  =======================================================

The slices' origins are x = 2.160, 140.496, 297.552 and 435.888 um, all at y = 2.160 um.
West of ``u_slice0`` and east of ``u_slice3`` the core reaches 1.296 um into the margin, so the core is 562.680 um
wide, and the top region counts these outer columns.
Their rows hold the tie cells of the outer slices' unused chain inputs beside the pins (Floorplan document).
The column is the least that carries them: rows of 19 sites from the core edge to 0.27 um short of the slice, for two
end caps, a tie cell and a pair of M5 straps, and a width that keeps the core a whole number of sites.
The columns come out of the margin, not out of the spine or strip, and the strip's quadratic counts them.
The table below compares the outline with the layout of the first whole top sign-off (run
2026-12-24_sge_top_signoff), as ``make measure`` gave it.

Utilisation is judged at the final layout, as cells with taps plus macros over the core: at least 63% in a slice, and
at least 62% in the top over its own region (the core less the slice footprints and the channels).
The routed top on this outline measures 63.05% (``make measure`` on the layouts of commit 1af8aed); the slice
measures 67.82%.

==============  ====================================  ====================================
Item            Layout that the top's sign-off read   This outline
==============  ====================================  ====================================
Die             553.608 x 276.804 um                  564.408 x 282.204 um
North strip     7.614 um                              9.450 um
Channels        10.008 um                             11.976 um
Spine           32.472 um                             30.696 um
Top region      69.88%                                63.05%
==============  ====================================  ====================================

Pins
~~~~

The north edge carries 1,855 pins.
Each slice's read port and its 32 scan ports, 369 pins, lie above that slice over its width less 2 um at each end,
one every 0.332 um.
The write port, ``clk``, ``rst_n`` and the top's 16 ``clk`` scan ports, 379 pins, lie above the spine over its width
less 0.5 um at each end, one every 0.078 um.
Pins alternate between M5 and M7, which gives each layer one pin every 0.157 um against track pitches of 0.048 and
0.064 um.
The west edge carries the 96 APB, interrupt, rail-good and test pins beside the north strip, alternating between M4
and M6.
The Integration notes list every pin by edge and layer.

Port budgets
~~~~~~~~~~~~

The top's AXI4 ports take the specification's 410 ps input and output delay and the APB ports 5 ns, both counted from
the mean clock arrival at the registers.
At 0.909 ns, 410 ps leaves 472 ps inside the block after the 27 ps uncertainty, so every AXI4 input goes straight to
a register in the north strip and every AXI4 output comes from one.

A register stands on each side of every partition edge: the slice's own at its ports, and outside it the top's
read-port register slice or chain stage, or the abutting slice's register.
Outside the slice a path takes one partition pin, at most one clamp (AND2) and the wire to that register.
Each side of the edge therefore gets half the 909 ps period: 450 ps for the path outside, which leaves the slice
459 ps for its own flop, logic and pin.
The minimum is 0 ps, so the slice holds its inputs against an edge at its own mean clock arrival.
In shift every port of both levels has 5 ns, half the shift period.

==========================  ===================  ==========================================================
Path                        Worst slack          Run
==========================  ===================  ==========================================================
AXI4 at the top, setup SS   +21.0 ps             Release 1.2, top run (``axr0_rvalid`` to
                                                 ``u_axr0.outstanding[5]``)
Slice, with its 450 ps      setup +38.1 ps,      Release 1.2, slice run
budgets                     hold +10.1 ps (FF)
Across the edge, flat       setup +8.4 ps,       Release 1.2, ``make flat-timing`` (func SS; hold at FF
                            hold +29.2 ps        +8.6 ps)
==========================  ===================  ==========================================================

Flat timing counts the port budgets from the mean clock arrival over the top's own registers, as when the top is
timed with slice views.

Power grid and bumps
--------------------

A slice carries VDD_SW and VSS on rails in M1 and M2 and straps on M5, M6 and M7, with its supply pins on M7.
The top carries both rails on M8 and M9 over the whole die: VDD_SW and VSS over the slices, VDD_AO and VSS elsewhere.
M8 connects to each slice's M7 pins.
The Power grid document derives the grid of both levels, its straps and vias, and the feed from each bump.

Bumps sit on a 50 um grid, aligned so that one row lies on the north strip's centre line (y = 275.292 um) and one
column on the spine's (x = 282.204 um, the middle of the die).
That gives 11 columns at x = 32.204, 82.204, ... 532.204 um and 6 rows at y = 275.292, 225.292, ... 25.292 um.
Columns 0 and 1 lie over ``u_slice0``, 3 and 4 over ``u_slice1``, 6 and 7 over ``u_slice2`` and 9 and 10 over
``u_slice3``.
Column 5 lies on the spine, and columns 2 and 8 on the channels.
Counting columns i from the west and rows j from the north, a site carries a supply bump where ``i + j`` is even and
VSS where it is odd.
The supply is VDD_SW over a slice, and VDD_AO in the north row, on the spine and on the channels.
So each read port's register slices in the strip have VDD_AO bumps above them: fed only along M8 in the strip from
the spine, the farthest would drop about 90 mV (DR-8).
That gives 20 VDD_SW bumps (five over each slice), 13 VDD_AO and 33 VSS, and no pad carries both supplies.
A channel column's VDD_AO bumps sit on M9 straps that run the channel's full height, and every second M8 supply
strap is VDD_AO over the channel, so those straps reach the top's own grid in the channel.
The other M8 supply straps stay VDD_SW across both channels and the spine, which keeps VDD_SW one net.

Static IR drop must stay within 3% per rail at 1.25 times full-gather power, which is 2.4% at full-gather power,
16.8 mV at 0.70 V.
The drops of the two levels add at the slices, so the budget is shared out.

==========================  ===================  ==========================================================
Path                        Budget               Checked by
==========================  ===================  ==========================================================
Slice, from its M7 pins     0.6% (4.2 mV)        The slice's locked limit (``ir_drop_pct``)
to its cells
Top, from the bumps to      1.8% (12.6 mV)       ``make stacked-ir``, which adds the top's worst drop at each
each slice's M7 pins                             slice's pins to the slice's own, per rail, against 2.4%
Top, from the bumps to its  2.4% (16.8 mV)       The top's locked limit (``ir_drop_pct``)
own cells (VDD_AO, VSS)
==========================  ===================  ==========================================================

Sign-off has one IR limit for every net of a level.
A top limit of 1.8% would therefore fail VDD_AO, which carries no slice drop, so the top keeps 2.4% and the stacked
script holds the sum at the slice pins (DR-23).
The slice's share lies within what its own grid gives: VSS 0.40% and VDD_SW 0.41% at 108.4 mW (Release 1.2, slice
run).
On the earlier grid the top dropped 7.51% on VSS at ``u_slice3`` and 1.87% on VDD_AO, and did not analyse VDD_SW, whose
slice grids were islands (run 2026-12-24_sge_top_signoff).
The grid has been redesigned for this (DR-24).
With the channel columns on VDD_AO, sign-off's IR check gives the top 0.92% on VDD_AO, 1.06% on VDD_SW and 1.10% on
VSS, and at most 1.47% stacked with the slice's own drop (Release 1.2, both runs and ``make stacked-ir``).

Full-gather power counts each SRAM at the specification's estimate: 6 mW per ``fakeram_256x128``, 4 mW per
``fakeram_256x64`` and 3 mW for the smaller shapes.
That is 54 mW of SRAM power in each slice and 16 mW in the top.
Sign-off adds these figures to the SRAM views, so the views given to it are copies of the kit's Liberty without their
power groups, made by ``flow/macro_views.tcl`` at build time.
A slice draws 108.4 mW on the workload run at TT, and the block 470.4 mW (Release 1.2, both runs).

Test
====

Scan uses mux-D flops (``SDFH``), swapped in after the floorplan and stitched by location after the first global
placement.
Chains never cross a power domain, and the ``pclk`` flops have a chain of their own.

==================  ===========  ================  ==========================================  =========================
Level               Chains       Flops per chain   Ports                                       Built
==================  ===========  ================  ==========================================  =========================
Slice               16           1,400 at most     ``scan_in[15:0]``, ``scan_out[15:0]``;      1,293 to 1,304
                                                   at the top ``scan_in_s<N>``,
                                                   ``scan_out_s<N>``
Top, ``clk``        8            1,400 at most     ``scan_in_t[7:0]``, ``scan_out_t[7:0]``     946 to 949
Top, ``pclk``       1            1,400 at most     ``scan_in_p``, ``scan_out_p``               81
==================  ===========  ================  ==========================================  =========================

The lengths are those of the placed levels' chain lists (``scan_chains.txt`` beside each placed database).
Every flop is on a chain except the two stages of each synchroniser: 2 in a slice and 12 at the top.

The kit's scan flop has no reset pin.
A flop with an asynchronous reset joins a chain through an ``AO22x1`` ahead of its D pin, named after the flop with
``_scan_mux``: A1 takes the functional D, B1 the scan input, B2 ``scan_en`` from the scan enable tree, and A2
``scan_en`` inverted by one ``INVx2`` on each leaf net of that tree.
The mux goes in after the first global placement, before the stitch, where the D pin's setup slack at SS is at least
the level's gate (DR-22).
Each level writes the slack it read for every such flop to ``scan_muxes.txt``.
The first run gated at +60 ps and left 5 slice flops and 56 top flops plain, but it read the placed paths before
any timing repair: the same pins had +34.8 ps to +248 ps in the routed layouts, against the mux's 19 to 51 ps.
The slice now gates at -60 ps and the top at -250 ps, where a later placement read the power controller's
clock-enable flops at -216 to -233 ps before repair and +96 to +111 ps routed. That takes every reset flop (624 in a
slice, 733 at the top), and the routed levels meet timing with the muxes in (run 2026-12-25_scan_muxes).
No flop needed the plan's fallback, a synchronous clear on a plain scan flop.

In ``scan_mode`` the slices' reset is held off (``slice_port_rst_n`` in ``sge_top`` is ``slice_rst_n`` or
``scan_mode``), so the power controller's flops, which are now on the top's chains, can never reset a slice while
they shift or capture (DR-26).
The plan took the slices' reset from ``rst_n`` in ``scan_mode``.
That mux failed sign-off's reset crossing check at the top, because synthesis built it with a consensus term
through which ``rst_n`` reached the slices in the functional mode too (run 2026-12-25_scan_muxes).
Every slice flop but its synchroniser's two stages is on a chain, so the tester sets the slices' state by shift and
needs no reset pulse in capture.
The synchronisers stay in every other reset path.
They assert at once from their reset port through their stages' asynchronous pins, so the tester still sets the
top's domains' resets from ``rst_n`` and ``presetn``, and the release follows two clocks later.
A bypass mux at each synchroniser's output was tried earlier and removed, because synthesis folded it into the logic
behind and the same check failed.

Every root clock gate takes ``scan_en`` on its test enable, so the slices shift whatever their gate's enable is.
In ``scan_mode`` the clamps on ``scan_out`` are transparent, so a slice's chains shift out through the top's pins in
any power state, provided VDD_SW is on.

The plan chooses test points from the controllability and observability (SCOAP) measures of Design for
Testability, section 10.3, and expects them around the clamps and the root clock gates.
With every flop but the synchronisers' stages on a chain, none is called for: the clamp enables read CC1 of 2 to 5
and the root clock-gate enables 2, against 436 to 439 and 408 before, and no flop off the chains reaches the limit
of 100 (Testability measures document).
A scan shift simulation through every chain (``make scan-flush``) and a short four-state simulation after reset check
the result.
The flush runs on the slice's netlist and on the whole block, which is the top's netlist with the slice's netlist in
all four slices, placed or routed, with ``scan_en``, ``scan_mode``, ``rst_n`` and ``presetn`` held high.
It first traces every chain from its scan input to its scan output through the cells that pass a bit in shift, so a
scan mux that the router has rebuilt under another name still counts, and each chain must have the members that the
chain list gives.
Random bits then shift through all chains together, and each bit must come out after one clock per member, inverted
once per member.
In the whole block the slices' own 64 chains shift through ``scan_in_s<N>`` and ``scan_out_s<N>`` beside the top's
nine, each slice from the slice's chain list.
The slice chains start first, and the top's chains start only once every slice flop holds a checked bit.
The slice chains are checked over 3,072 bits, so they still take checked bits when the top's chains end, some 1,690
clocks later, and a slice reset at any time while the top shifts clears bits that the flush reads.
The power controller's flops are on the top's ``clk`` chains (19 of them in the routed top) and carry both values,
so a slice reset taken from one of them fails the slice chains.
``make scan-flush-bad`` shows the flush failing in two cases.
A slice with one chain cut at a scan flop and another at a reset flop's scan mux fails on those two chains alone, and
a top whose slices take ``rst_n`` straight from ``u_pwr.slice_rst_n`` fails on its slice chains alone, all 64 of
them on the routed netlists of commit 9ce036e (run 2026-12-26_scan_flush_block).

Protocol models
===============

Two small Murphi models check the rules that the read ports and the reassembly banks depend on.
They are in ``model/murphi/`` and run with Rumur outside CI.

``read_port.m`` models one slice's row reads across a rail loss, with 2 entries, 2 beats a burst and up to 4 bursts
in the memory.
The memory returns beats in order per ID and in any order across IDs.
It checks that every beat a slice takes belongs to the request that now holds its entry, that rows retire in order,
and that the system never deadlocks.
With the flush rule (``FLUSH`` true) it passes, 106 states.
Without it, the plan that the second review broke, it fails in five steps: a row read is issued and accepted, the
rail is lost, the slice powers up, and a beat of the old read reaches the new table.
That trace is the reason for the rules in Read ports on hold, and the testbench's power run repeats it.
The model fixes two choices that the rules rest on.
The port keeps an AR that it has presented until the memory accepts it, and the slice leaves reset only when no burst
is outstanding and no AR is pending.
The model leaves out list reads, burst lengths above 2 and the register slices.

``reasm_banks.m`` models the reassembly banks cycle by cycle, with 5 entries, 4 beats a row and 2-beat write buffers.
Five entries is the smallest size at which both write buffers fill.
It checks that no write buffer overflows, that the reader reads only beats already in the array, and that a complete
head row retires within 12 cycles.
With ``rready`` low while either write buffer is full it passes, 196,010 states in 2 s.
With ``rready`` held at 1 a 2-beat buffer overflows.
The model fixes when ``rready`` falls: while either bank's write buffer is full, judged before that cycle's writes
drain.
The model leaves out the data, the head lookup pipeline and the adder's back-pressure.

Slice testbench
===============

The slice testbench (``sge_slice_tb``) drives one slice through its read port and its work and result chains.
Every result beat is checked against the reference model, and every range must end with its token.
It has seven runs.

============  ==========================================================================================================
Run           Stimulus
============  ==========================================================================================================
``workload``  Three ranges of 32 bags of about 16 rows, bursts returned whole and oldest first. Prints the slice's rate
              as ``FIGURE cycles_per_row``.
``errors``    Read errors on lists and rows, faulty lists (decreasing offsets, over-long and cut varints), and nine
              list errors in a row, one more than the slots.
``chain``     Own ranges beside outer results on trk 2 and 3, which must pass unchanged and in order, and forwarded
              work held at ``wk_out`` for 400 cycles.
``latency``   A round trip of 1,112 cycles, at which the rate needs all 64 entries, then mostly empty bags with rows
              400 to 800 cycles late and out of order, and rows that cancel.
``stalls``    ``rvalid`` and ``arready`` at 50% and 40% with interleaving, the result output held for 1,500 cycles,
              then held over a range of 4-row bags while at least 100 rows must be read.
``trains``    Row bursts in trains, returned beat by beat across the train, as described below.
``ranges``    Twelve ranges of one bag of 256 rows of 2- and 3-byte indices, then twelve of indices mostly of three
              bytes, at a fixed round trip of 400 cycles, whole bursts in AR order. In each set the row reads must
              leave at most 16.32 cycles apart.
============  ==========================================================================================================

The trains run takes the R flow control to its limit, where ``rready`` must fall before a write buffer overflows
(Interface, section Order and collisions).
The memory holds row bursts until 32 are due, half the table, and then returns beat 0 of each, then beat 1, and so
on up to beat 6.
During the rounds of even beats, bank 0 receives a beat in nearly every cycle.
Meanwhile the rows of the train before get their last beats 18 to 21 cycles apart.
The reader takes a row in 16 cycles, because the adder takes a beat every other cycle, so it waits before each of
these rows and then reads the row's first four beats back to back.
It then reads bank 0 three times in six cycles instead of once every four cycles, and each read holds off one of
the write buffer's writes.
The flow control counts a bank-0 beat in return stage 1 against bank 0, and with it the write buffer holds at most 4
beats.
Without it, as in survivor 0 of sign-off's mutant check, the buffer overflowed within 4,000 cycles of the RTL
simulation at each of 40 seeds, and the run failed on the pooled data or hung.

Symmetry run
============

The four slices are one design, and the top handles its two chains alike, so a slice's reads follow only from its
own range and from what its read port returns.
The top testbench's symmetry run (``+test=symmetry``) compares the four read ports with each other.
That catches a slice that keeps to the interface but behaves unlike its neighbours, and needs no cycle-exact
latency through a slice.

The run gathers one descriptor of 512 bags whose four ranges have one shape.
Every range has the same 128 bags of the same two-byte indices, and the lists are placed so that each range's
offsets and indices start at the same point of a 256-byte block, because the walker splits its list reads at those
blocks.
The memory has a fixed latency of 50 cycles, with no jitter and no interleaving, and never holds AR or R back.
The bench logs every AR at the pins and requires ports 1, 2 and 3 to repeat port 0 read for read:

* the same ARID and ARLEN,
* the same list or table, and the same address less that range's own base,
* the same number of cycles after the port's first AR.

It also checks every bag, the read counts and the registers, as the other gathers do.

The comparison holds for inner and outer slices alike.
Each slice starts from reset and sees the same inputs as the others, only later or earlier.
Inner and outer slices differ in when their command arrives and in the outer slice's results that pass through the
inner one, and results can reach a slice's reads only once all eight of its accumulator slots are in use.
Every bag has 6 rows or more, 96 cycles of a slice at LANES 8, so the four slices together finish at most one bag
every 24 cycles on average, while the write port takes one every 16, and the slots never fill.
At LANES 16 the four slices finish a bag about every 14 cycles, faster than the write port takes them, so the slots
do fill there and the argument above does not hold; ``make bench-lanes16`` runs the symmetry run as well, and it
passes.

Two top mutants passed every other run and fail this one (record 2026-12-26_symmetry_run).
With ``u_slice0`` clocked on the falling edge, each memory round trip of that slice is one cycle shorter, so its
first index read follows its first AR by 67 cycles where the other ports show 68.
With ``last_index`` toggled at each list AR in ``u_slice2``'s fetch, the walker takes the other of two list reads
that are ready together.
The first 24 bags of each range have 16 rows for that case, so that the offset list is still being read while the
index reads have begun, and port 2 then issues an index read where the other ports issue an offset read.

Status run
==========

The top testbench's status run (``+test=status``) checks that every STATUS read is one state of the block.
No read may show ``inflight`` and ``drained`` together, or ``slice_busy`` other than 0 while ``drained`` or
``iso_en`` is 1.
``iso_en`` must agree with ``pwr_state``, ``queue_count`` may rise only with a push, and a read with ``inflight`` 1
must find at least one descriptor gone from the queue since the block was last seen drained with nothing queued.

STATUS is read back to back while descriptors are dispatched from idle and complete.
The run queues three descriptors in OFF and raises ``rail_good`` two cycles after POWER_UP completes, then pushes one
while ON and idle.
A read samples STATUS in one ``clk`` cycle, some 66 cycles apart, so it meets the cycle of a dispatch only at one
phase of the rail against the reads.
The run therefore powers down and up again with one descriptor queued and ``rail_good`` one cycle later each time,
until the first read that finds the queue empty is one read later than before.
The dispatch of that power-up fell on the cycle of the read before it.
In this run ``pclk`` is taken from ``clk``, 11 periods to one (about 10 ns), so each step moves the dispatch by exactly
one cycle against the reads.
A push while ON and idle is dispatched within a few cycles of being performed, before the next access can sample
STATUS, so only a power-up can place a dispatch under a read.

Equivalent mutants
==================

Sign-off's mutation check changes one operator, condition, constant or register bit of the RTL and runs both
benches against the change.
A mutant that every run passes needs a better test, unless it is equivalent: no input sequence from reset gives
a different value at any port in any cycle.
Sign-off proves many equivalences itself and draws a new mutant in their place.
The mutants below were left undecided by its proof within its time limit, so they stay survivors, and the argument
is given here.
In the runs of Release 1.3 they are slice survivors 11, 91, 97 and 109 and top survivor 98; the lookahead error of
the next entry and the index-complete terms survived earlier draws and were not drawn there.
The other survivors of those runs, slice 100 and top 15, 18, 105 and 108, are not equivalent or not argued, and the
README lists them as open.
Each assumes what the interface promises of its partners: every R beat belongs to an outstanding burst, and a
burst has exactly ``arlen + 1`` beats.

Empty bag marks entry 2 full
----------------------------

Mutant: in ``u_adder.u_result``, bit 2 of the write ``entry_full[reserve_entry] <= 1'b1`` stuck at 1, so every
reservation of an empty bag also sets ``entry_full[2]``.

At LANES 8 ``entry_full`` reaches the ports only through ``bag_full``, the AND of its eight bits, which gates
``res_valid`` while ``send_beat`` is 0 and the head record is a bag.
The drain engine reserves a bag's entries in order 0 to 7, and entry ``k`` only while it is free.
A bag frees entry ``k`` when its beat ``2k + 1`` is sent, and it starts sending only with all eight entries full.
So the mutant differs only while entry 2 is free and the empty bag has not yet reserved it.
In that window the bag ahead is either still sending, past beat 5, so ``send_beat`` is not 0 and ``entry_full``
is not read, or it has finished and freed entry 7, which the empty bag has not reserved yet.
Then ``bag_full`` is 0 in both designs.
The empty bag's own reservation of entry 2 then sets the bit anyway, and a release of entry 2 in the same cycle
as the mutant's write still clears it, because the release is the later assignment.

Lookahead error of the next entry
---------------------------------

Mutant: in ``u_table``, the term ``resp_err[entry] & next_select[entry]`` of ``pick_err1`` stuck at 0.

``pick_err1`` feeds ``look_err1``, which is used as ``head_resp_err`` only in the cycle after a retire.
Only rows collect ``resp_err``, since an empty bag or a range end takes no read.
A row retires with its beat 7, so its beats 1 to 7 are read in cycles that follow no retire and take the error from
``look_err0``, which the mutant leaves alone.
At most the tag of beat 0 loses ``err``.
The only reader of a beat's ``err`` is the pool adder, which ORs it over all beats of a bag (``open_err``,
``bag_err``) and of a range (``range_err``).
Beats 1 to 7 of the same row carry the same error and reach the adder before any later item, so every bag,
result beat and token gets the same ``err`` as in the design.

Write-buffer address of an empty slot
-------------------------------------

Mutant: in ``u_table.u_reasm.u_bank0``, ``push`` stuck at 1 in ``push && push_slot == 3'(slot)`` for
``slot_addr``.

Without a push, the mutant writes ``push_addr`` into ``slot_addr[push_slot]``.
With ``push`` low, ``count_next`` equals ``push_slot``, so that slot is the first empty one after the edge.
An empty slot is read only to be shifted into another empty slot or into ``ram_addr``.
``ram_addr`` takes ``slot_addr[0]`` or ``slot_addr[1]`` as a write address only when ``write_next`` is 1, and
``write_next`` requires ``count > pop`` or a push, so the slot read is then a full one, or the push's own address.
In every other cycle ``ram_ce`` is 0 or the read address is selected.
The mutant therefore reaches only the macros' address pins in cycles without a chip enable, and
``done_entry`` is read only with ``ram_we``.

Empty bag passes a waiting proposal
-----------------------------------

Mutant: in ``u_adder.u_drain``, ``can_propose`` stuck at 1 in ``empty_step``.

``can_propose`` is 0 only while a read proposal waits for the port.
That proposal belongs to the last bag job that stepped, and its word is reserved and not yet filled, so that bag
cannot start sending and still holds its entry 0.
An empty job behind it starts with word 0 and needs entry 0 free, so ``empty_step`` is already 0.
Once an empty job has taken entry 0, every proposal before it has issued, and no new one can start while it is the
head, because only a bag job proposes.
After reset no proposal waits.

Walker's index list complete on a delayed copy
----------------------------------------------

Mutants: in ``u_walker.u_fetch``, the term ``index_remaining == 29'd0`` of ``index_complete`` stuck at 1, or the
term ``index_difference == 29'd0`` stuck at 1.

``index_remaining`` is ``index_difference`` one cycle late, and ``index_left`` is 0 exactly when
``index_remaining`` is, one cycle later again, so the three terms differ only within two cycles of a change of
``index_difference``.
``index_complete`` is read only by the parser's release, with ``finished_history`` full, four cycles after the
parser's last record, and ``index_needed`` follows that record by two cycles, so by then only a request can change
``index_difference``.
A request of ``b`` beats was planned from ``index_left`` of at least ``b``.
In its handshake cycle and the next one ``index_idle`` is 0, so the release waits whatever the terms say.
In the two cycles after that ``index_difference`` has dropped, but ``index_left`` still holds the value from before
the request, which is not 0, so ``index_complete`` is 0 in the design and in both mutants.
From the fourth cycle on the three terms agree again.

Walker's work_ready held at 1
-----------------------------

Mutant: in ``u_walker``, ``work_ready`` stuck at 1, so the walker would take a work command even with the slot at
``take_range`` still holding a range.

A slice holds a range from its work command until its token, and the top sends work only on a free track, which
it frees once the descriptor's last write response is in, after every range's token.
So a slice never holds more than four ranges, one for each track.
The walker frees a range's slot at the range's ``ITEM_END``, before its token, so the slot at ``take_range`` is
always free when a command arrives, and the mutant takes the same commands in the same cycles.

Stage-2 index reloaded in a stall
---------------------------------

Mutant: in ``u_slice3.u_walker.u_decoder``, ``skid_valid`` stuck at 0 in the enable of ``stage2_index_high``, so
that register also loads ``stage1_index[31:16]`` while the decoder is stalled.

``stage1_index`` changes only when the decoder advances, so through a stall the mutant loads one value, which the
design loads too at the first advance after it.
The item register slice takes its input only with its skid entry empty, so the early copy shows only if stage 2
holds a valid item through the stall.
A stall starts at the edge where stage 2's item goes into the skid entry, and stage 2 then keeps a valid item only
if stage 1 held one, that is, if two items were emitted in consecutive cycles.
The decoder reads one index byte a cycle, so the second of those is an empty bag, a range end or a row of a
one-byte index, whose upper index half is 0.
The row address of an empty bag or a range end is never used.
For a row, its last byte cleared the accumulator, so stage 1 holds at most one byte of the next index, whose upper
half is also 0, and the mutant loads the value that the register already holds.

.. include:: design_review.rst
