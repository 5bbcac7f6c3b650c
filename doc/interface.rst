Interface
=========

``sge_top`` meets the system through four AXI4 read ports, one AXI4 write port, an APB4 slave port, an interrupt and
the regulator's ``rail_good``.
Everything a testbench sees of the block passes these ports.
The memory formats (descriptor, lists, rows, results) are defined in the Data formats section of the plan, and the
reset lengths in its Resets section.

Ports
-----

Every port is a plain wire of the top.
The north edge holds the memory ports, west to east in this order: ``axr0_*``, ``scan_in_s0``, ``scan_out_s0``,
``axr1_*``, ``scan_in_s1``, ``scan_out_s1``, ``clk``, ``rst_n``, ``axw_*``, ``scan_in_t``, ``scan_out_t``,
``scan_out_s2``, ``scan_in_s2``, ``axr2_*``, ``scan_out_s3``, ``scan_in_s3``, ``axr3_*``.
Above the mirrored slices 2 and 3 the order within each group runs east to west, so it follows their pins.
The west edge holds, from its north end: ``pclk``, ``presetn``, the ``apb_*`` ports, ``irq``, ``rail_good``,
``scan_en``, ``scan_mode``, ``scan_in_p``, ``scan_out_p``.

Read ports
~~~~~~~~~~

There are four read ports, ``axr0_`` to ``axr3_``, one per slice.
Each is an AXI4 manager read interface on ``clk``.
Port N carries only the traffic of ``u_sliceN``.

============  =====  =====  ====================================================================
Port          Dir    Width  Meaning
============  =====  =====  ====================================================================
arvalid       out    1      Read address valid
arready       in     1      Read address ready
arid          out    7      ``{1'b0, entry}`` for a row read, ``7'h40`` for a list read
araddr        out    40     Byte address
arlen         out    8      7 for a row read, 0 to 7 for a list read
arsize        out    3      Always 5 (32 bytes a beat)
arburst       out    2      Always 1 (INCR)
arcache       out    4      Always ``4'b0011``
arprot        out    3      Always 0
rvalid        in     1      Read data valid
rready        out    1      Read data ready
rid           in     7      Read ID
rdata         in     256    Read data, byte k of the beat in bits ``[8k +: 8]``
rresp         in     2      OKAY (0) is good. EXOKAY (1), SLVERR (2) and DECERR (3) are errors.
rlast         in     1      Last beat of a burst
============  =====  =====  ====================================================================

Write port
~~~~~~~~~~

``axw_`` is an AXI4 manager write interface on ``clk``.
It carries every pooled result of the block.

============  =====  =====  ====================================================================
Port          Dir    Width  Meaning
============  =====  =====  ====================================================================
awvalid       out    1      Write address valid
awready       in     1      Write address ready
awid          out    2      Track of the descriptor (0 to 3)
awaddr        out    40     ``out_base + 512 * bag``
awlen         out    8      Always 15
awsize        out    3      Always 5
awburst       out    2      Always 1 (INCR)
awcache       out    4      Always ``4'b0011``
awprot        out    3      Always 0
wvalid        out    1      Write data valid
wready        in     1      Write data ready
wdata         out    256    Eight FP32 sums, element e of the beat in bits ``[32e +: 32]``
wstrb         out    32     All ones, except the filler beats after a rail loss, which have 0
wlast         out    1      Beat 15 of the burst
bvalid        in     1      Write response valid
bready        out    1      Write response ready
bid           in     2      Track of the response
bresp         in     2      OKAY (0) is good. Any other value is an error.
============  =====  =====  ====================================================================

The AXI4 signals that the block does not have take their default values at the interconnect: AxLOCK 0, AxQOS 0,
AxREGION 0 and no user signals.

Control ports
~~~~~~~~~~~~~

=============  =====  =====  ===========  ========================================================
Port           Dir    Width  Clock        Meaning
=============  =====  =====  ===========  ========================================================
clk            in     1      none         Core clock
rst_n          in     1      async        Core reset, active low
pclk           in     1      none         APB clock, asynchronous to ``clk``
presetn        in     1      async        APB reset, active low
apb_psel       in     1      pclk         APB4 select
apb_penable    in     1      pclk         APB4 enable (access phase)
apb_pwrite     in     1      pclk         1 for a write
apb_paddr      in     12     pclk         Byte address, bits 1:0 ignored
apb_pwdata     in     32     pclk         Write data
apb_pstrb      in     4      pclk         Ignored. Every write writes the whole register.
apb_pprot      in     3      pclk         Ignored
apb_prdata     out    32     pclk         Read data, 0 for a write
apb_pready     out    1      pclk         Low while the access crosses to ``clk``
apb_pslverr    out    1      pclk         1 only for a PUSH that the queue drops
irq            out    1      pclk         ``|(IRQ_STATUS & IRQ_ENABLE)``, a ``pclk`` register
rail_good      in     1      async        1 while the regulator holds VDD_SW in range
scan_en        in     1      none         Scan shift enable, 0 in functional use
scan_mode      in     1      none         Scan test mode, 0 in functional use. Opens the scan-out clamps and holds the slices' reset off
scan_in_s<N>   in     16     clk          Scan inputs of slice N's chains
scan_out_s<N>  out    16     clk          Scan outputs of slice N's chains
scan_in_t      in     8      clk          Scan inputs of the top's ``clk`` chains
scan_out_t     out    8      clk          Scan outputs of the top's ``clk`` chains
scan_in_p      in     1      pclk         Scan input of the ``pclk`` chain
scan_out_p     out    1      pclk         Scan output of the ``pclk`` chain
=============  =====  =====  ===========  ========================================================

Port timing
~~~~~~~~~~~

Delays are measured from the mean clock arrival at the port registers.
Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

============================  =========  ===========  =============  ============
Ports                         Clock      Modes        Input delay    Output delay
============================  =========  ===========  =============  ============
``axr*``, ``axw*``            clk        func, iso    410 ps         410 ps
``apb_*``, ``irq``            pclk       func, iso    5 ns           5 ns
``rail_good``                 none       func, iso    asynchronous   none
``rst_n``, ``presetn``        none       every mode   asynchronous   none
every port                    both       shift        5 ns           5 ns
============================  =========  ===========  =============  ============

At 0.909 ns a budget of 410 ps leaves 472 ps inside the block after the 27 ps setup uncertainty.
For that reason every AXI4 input goes straight to a register, and every AXI4 output comes from a register through a few
gates at most.

Reset at the ports
~~~~~~~~~~~~~~~~~~

No port accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 32 24 32

   * - Port
     - ``rst_n`` low
     - ``presetn`` low
     - A slice in reset or isolated
   * - ``axrN`` AR
     - ``arvalid`` 0
     - No effect
     - No new AR, see Read ports on hold
   * - ``axrN`` R
     - ``rready`` 0
     - No effect
     - ``rready`` 1, every beat dropped
   * - ``axw``
     - ``awvalid``, ``wvalid`` and ``bready`` 0
     - No effect
     - No effect
   * - APB
     - ``pready`` 0. The access waits and is performed after the reset.
     - ``pready``, ``pslverr``, ``prdata`` and ``irq`` 0
     - No effect
   * - ``irq``
     - Falls with IRQ_STATUS
     - 0
     - No effect

``rst_n`` is also the reset of the AXI4 interfaces in the AXI4 sense.
The interconnect and memories on ``axr*`` and ``axw`` must be reset with it, because a burst that ``rst_n`` cuts is never
completed.

AXI4 transactions
-----------------

Row reads
~~~~~~~~~

A row read fetches one 256-byte embedding row as one burst of 8 beats.

* ``araddr = (table_base + index * 256) mod 2^40``, so it is 256-byte aligned and never crosses 4 KB.
* ``arid = {1'b0, entry}``, where ``entry`` (0 to 63) is the slice's request-table entry.
* ``arlen = 7``, ``arsize = 5``, ``arburst = 1``.
* A slice issues one row read per index, in the order of its bags and of the indices within each bag.
  A repeated index is read again.
* A slice's row reads follow its ranges in the order of their work commands.
* An entry is reused only after its row has left the reassembly buffer, so two row reads with the same ID are never
  outstanding at once.
* Up to 64 row reads are outstanding on one port.

Beat j of a row read carries elements 16j to 16j+15 of the row.
A row read with an error response still pools its data as returned, and it fails the descriptor (cause 2).

List reads
~~~~~~~~~~

A list read fetches part of a range's offset list or index list.

* ``arid = 7'h40``, ``arsize = 5``, ``arburst = 1``, ``arlen`` 0 to 7.
* ``araddr`` is 32-byte aligned, and a burst never crosses a 4 KB boundary.
* For a range of bags ``first .. first + count - 1`` the slice reads every 32-byte beat that holds a byte of
  ``[off_base + 4 * first, off_base + 4 * (first + count + 1))`` and every beat that holds a byte of
  ``[idx_base + offsets[first], idx_base + offsets[first + count])``.
  In a range without a list error it reads each such beat once for each list that has bytes in it, and no other
  beat, so a beat that holds both offsets and index bytes is read twice.
* At most 16 list reads are outstanding on one port.
  While their beats fit the free space of the slice's 8-beat list FIFO, list reads may follow each other at once.
  Beyond that a list read follows the one before it by at least four cycles for each beat of the one before.
  Four cycles a beat is the FIFO's fastest drain: it writes a beat into its list RAM as four 64-bit words, one a
  cycle, and the list reader's reads of that RAM go first, so a beat takes longer while the offset parser or the
  index decoder reads.
* ``rready`` falls for a list beat while the list FIFO is full, and rises two cycles after the FIFO's oldest beat
  has its last word written.
  With the spacing above that happens only if the memory returns list bursts closer together than they were issued.
  Row beats behind the held list beat wait with it.
* A fall of ``rready`` lasts at most 12 cycles.
  In a fall the oldest beat waits for at most four write cycles, and a cycle in which the reader starts a list is
  one of them, since the reader does not read in that cycle.
  Between two write cycles the reader reads at most two words, because it keeps at most two words ahead of its
  consumer and neither the offset parser nor the index decoder takes a word in two cycles in a row.
  The benches fail any fall longer than 12 cycles; the longest in their runs is given in the README.
* All list reads of a port share one ID, so they return in the order of issue.

A list read with an error response ends the range with a list error.
After a list error the slice issues at most one more list read for that range, and row reads only for the items
that it emitted before the error.
It still accepts the beats of the range's list reads already issued, and drops them.
The lists of the other ranges that the slice holds are read on as before.

Result writes
~~~~~~~~~~~~~

A result write stores one bag's 128 FP32 sums as one burst of 16 beats.

* ``awaddr = (out_base + 512 * bag) mod 2^40``, where ``bag`` is the bag's number in its descriptor.
* ``awid`` is the descriptor's track.
  Dispatch gives a descriptor the lowest free track.
  Every burst of a descriptor carries the same track, and descriptors in flight at the same time have different tracks.
* ``awlen = 15``, ``awsize = 5``, ``awburst = 1``, ``wstrb`` all ones.
* Beat k carries elements 8k to 8k+7 of the result.
* Exactly one burst is written for each bag that the Bag outcomes section of the plan lists as written.
* ``bready`` is 0 while ``rst_n`` is low, rises at the third ``clk`` edge after ``rst_n`` rises and then stays 1.

A write response other than OKAY fails the descriptor (cause 3).
The block does not write the bag again.

Read ports on hold
~~~~~~~~~~~~~~~~~~

Each read port sits in the always-on top, between the slice and the pins.
It holds while the power controller is in any state but ON and DRAIN, which covers isolation and slice reset.
While it holds:

* It takes no AR from the slice.
* An AR already on the pins stays valid until ``arready``, as AXI4 requires. The one AR that its register slice may
  hold behind it is issued after it, so at most two ARs appear after the hold starts.
* ``rready`` is 1, and every R beat is taken and dropped, so no beat reaches the slice.
* It counts its outstanding bursts (ARs accepted less bursts ended by ``rlast``).

The slices stay in reset until every port's count is zero, so no beat of a read issued before a power-down or a rail
loss can reach a slice after the next power-up.
The memory must complete every burst that it accepted, as AXI4 requires.
An R beat with no burst outstanding is a protocol error.

Registers
---------

The registers are 32 bits wide, at byte address ``apb_paddr[11:0]``, word aligned.
An unmapped address reads 0, ignores a write and answers with ``pslverr`` 0.
A write to a read-only register is ignored.
A read of a write-only register returns 0.
Bits that the table does not name read 0 and ignore writes.
The reset values are those after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53474531
     - Constant
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] ``dispatch_en``: dispatch takes descriptors from the queue while 1
   * - 0x008
     - STATUS
     - RO
     - 0x00080200
     - [6:0] ``queue_count`` (0 to 64), [8] ``inflight``, [9] ``drained``, [18:16] ``pwr_state``, [19] ``iso_en``,
       [23:20] ``slice_busy[3:0]``
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - [0] ``done``, [1] ``error``, [2] ``rail_fault``, [3] ``push_overflow``
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [3:0] enables of the IRQ_STATUS bits
   * - 0x014
     - DONE_COUNT
     - RO
     - 0x00000000
     - Descriptors completed, failed ones included, modulo 2^32
   * - 0x018
     - ERR_COUNT
     - RO
     - 0x00000000
     - Descriptors failed, modulo 2^32
   * - 0x01C
     - ERR_INFO
     - RO
     - 0x00000000
     - Last failure, [5:0] queue slot and [10:8] cause
   * - 0x020 to 0x03C
     - DESC_STAGE0 to DESC_STAGE7
     - RW
     - 0x00000000
     - Staged descriptor, low half of each word first: 0x020 holds word 0 bits 31:0, 0x024 word 0 bits 63:32, and so
       on to 0x03C, which holds word 3 bits 63:32
   * - 0x040
     - PUSH
     - WO
     - none
     - Any write pushes the staged descriptor
   * - 0x044
     - PWR_CMD
     - WO
     - none
     - 1 is POWER_UP and 2 is POWER_DOWN. Every other value is ignored.
   * - 0x048
     - QUEUE_HEAD
     - RO
     - 0x00000000
     - [5:0] queue slot of the next descriptor to dispatch

STATUS fields:

* ``queue_count`` is the number of descriptors in the queue, not yet dispatched.
* ``inflight`` is 1 while any descriptor has been dispatched and has not completed.
* ``drained`` is 1 when no descriptor is in flight, every slice's ``busy`` and ``chain_busy`` are 0, the output stage
  is empty and every write response has been received.
  A slice is busy while it holds work, list state, request-table entries, accumulator slots in use or buffered results.
  ``chain_busy`` covers the work and results in its chain registers.
* ``pwr_state`` codes the power state: 0 OFF, 1 WAIT_RAIL, 2 RESET, 3 ON, 4 DRAIN, 5 ISOLATE.
* ``iso_en`` is 1 while the clamps are closed.
* ``slice_busy[N]`` is slice N's ``busy`` after its clamp, so it reads 0 while the slice is isolated.

IRQ_STATUS bits:

* ``done`` is set when a descriptor completes, failed ones included.
* ``error`` is set when a descriptor fails.
* ``rail_fault`` is set when ``rail_good`` falls in RESET, ON or DRAIN.
* ``push_overflow`` is set when a PUSH meets a full queue.

ERR_INFO causes:

=====  ==========================================================================================
Cause  Meaning
=====  ==========================================================================================
1      List error: an error response on a list read, decreasing offsets or a bad varint
2      Row read error: an error response on a row read
3      Write error: an error response on a result write
4      Rail lost: the descriptor had not completed by the first cycle of ISOLATE after a rail loss
=====  ==========================================================================================

A descriptor with several errors reports one cause, the first that applies in the order 4, 3, 1, 2.

The queue holds 64 descriptors.
A PUSH copies DESC_STAGE0..7 into queue slot ``push count mod 64``, where the push count counts the PUSH writes that
the queue took since ``rst_n``.
The staging registers keep their values, so software can change one field and push again.
A PUSH to a full queue is dropped and answered with ``pslverr`` 1, and it sets ``push_overflow``.
Descriptors can be pushed in every power state.
Dispatch takes them, in slot order, only in ON with ``dispatch_en`` 1.

APB timing
~~~~~~~~~~

Every access crosses to ``clk`` through a four-phase request and acknowledge, and is performed there in one ``clk``
cycle.
With ``clk`` running and out of reset, an access that starts one idle ``pclk`` cycle or more after the previous one
has 3 or 4 wait states, depending on the phase of the two clocks.
An access that follows another at once waits up to 2 cycles more, for the previous acknowledge to fall.
The testbench must accept any number of wait states.
``irq`` follows a change of ``IRQ_STATUS & IRQ_ENABLE`` within 5 ``pclk`` cycles (50 ns).
So ``irq`` can still be high for up to 5 ``pclk`` cycles after the write that clears its cause has completed.

Order and collisions
--------------------

Where two requests can meet on one address or resource, the outcome is as follows.
Where the table says the order is free, the testbench must accept every order.

===================================================  =====================================================================
Case                                                 Outcome
===================================================  =====================================================================
Row and list reads of one slice                      Row reads leave in index order. List reads fall between them in any
                                                     order.
Reads of different ports                             No order between ports.
R beats of different IDs on one port                 The memory may interleave them beat by beat and may return bursts in
                                                     any order. The block accepts every interleaving.
R beats of one ID                                    In order, as AXI4 requires.
A bank read and a bank write in one cycle            Inside the reassembly buffer the read wins and the beat waits in its
                                                     bank's write buffer (2 to 4 beats). For row beats ``rready`` falls
                                                     only while a write buffer could overflow, and each fall lasts one
                                                     cycle. For list beats it falls while the list FIFO is full.
Accumulator read and write of one word in one cycle  The read returns the old word. The 7-cycle read to write-back bound
                                                     keeps this from happening for the chunk of a bag in progress.
Two slices' results at the output stage              The output stage takes one bag at a time from the west and east
                                                     chains, round robin per bag. Which bag goes first is free.
Bags of one range                                    Written in bag order.
Bags of different ranges or descriptors              The order is free.
AW and W                                             W beats follow the AW order, whole bursts, never interleaved. The
                                                     block may raise ``wvalid`` before or after ``awvalid``, and never
                                                     waits for ``awready`` to raise ``wvalid``.
B responses                                          In order per ID, in any order across IDs. The block accepts every
                                                     order.
Two descriptors writing one address                  The contents at the overlap are undefined.
A result write to an address that a read needs       The block does not order its reads after its writes. Software must
                                                     keep result areas apart from the tables and lists of every
                                                     descriptor in flight.
Completion of several descriptors                    At most one descriptor completes in a cycle. The order between
                                                     descriptors is free. ERR_INFO holds the last failure processed.
A PUSH to a full queue and a dispatch in one cycle   The PUSH is dropped.
A PUSH and a dispatch when the queue is not full     Both take effect.
A W1C write and a new event on the same bit          The bit stays set.
A register read and a counter or status change       The read returns the value before the change.
Clearing ``dispatch_en`` while dispatch takes one    The descriptor taken in that cycle goes on. No other is taken.
POWER_UP in DRAIN, RESET, ON or WAIT_RAIL            Ignored.
POWER_DOWN in any state but ON                       Ignored.
POWER_DOWN and a rail loss in the same cycle         The rail loss wins. The state goes to ISOLATE and ``rail_fault`` is set.
POWER_UP in ISOLATE with ``rail_good`` low           WAIT_RAIL, which waits for ``rail_good``.
An AR on the pins when a hold starts                 It stays valid until accepted. Its beats are dropped.
A rail loss during a result burst                    The output stage completes the burst with filler beats (``wstrb``
                                                     0) and ``wlast``.
Results of two slices on one chain link              In an inner slice its own results and the outer slice's merge round
                                                     robin per unit, a unit being a bag's 16 beats or one token beat.
                                                     Which unit goes first is free. A bag's beats are never split.
A PUSH and a later staging write                     The PUSH copies DESC_STAGE0..7 as they stand when it is performed.
                                                     Accesses are performed one at a time, so a later staging write never
                                                     changes a descriptor already pushed.
A write to a read-only register and its update       The write is ignored and the hardware update takes effect. Only
                                                     IRQ_STATUS is written by both sides (see the W1C row).
A descriptor that fails                              It counts once in DONE_COUNT and once in ERR_COUNT, and sets both
                                                     ``done`` and ``error``.
POWER_UP and a rail loss in ISOLATE, one cycle       POWER_UP wins. The state goes to WAIT_RAIL.
``drained`` and a rail loss in DRAIN, one cycle      ISOLATE, and ``rail_fault`` is set.
``rail_good`` low in OFF or WAIT_RAIL                No effect. WAIT_RAIL waits for it, and ``rail_fault`` stays clear.
``rst_n`` during an AXI4 burst                       The burst is cut and never completed by the block. The interconnect
                                                     and memories must be reset with ``rst_n``.
Slice reset or isolation during a row read           The read port takes and drops the burst's remaining beats (Read ports
                                                     on hold). The slice leaves reset only when every burst has ended.
``rst_n`` and ``presetn`` low together               Each clears its own domain as it would alone, and the access in
                                                     progress is abandoned.
An APB access when ``rst_n`` falls                   Either it completes before the reset took effect, or it waits and
                                                     is performed once after the reset, on the reset state.
An APB access when ``presetn`` falls                 It is abandoned. A write may or may not have taken effect.
===================================================  =====================================================================

Partition ports
---------------

The four slices are hardened partitions of one design, ``sge_slice``.
Every output of a slice is a register, because it crosses a partition edge and a clamp.
All ports are on ``clk`` except the asynchronous ``rst_n``, which the top drives with ``slice_rst_n``.
The slice releases it through its own two-flop synchroniser, ``u_reset_sync``, two slice clock edges after it rises.

=================  =====  ==========  ===========================================================================
Port               Dir    Width       Meaning
=================  =====  ==========  ===========================================================================
clk                in     1           The slice's gated clock from its root clock gate
rst_n              in     1           ``slice_rst_n`` from the top's power controller
scan_en            in     1           Scan shift enable
scan_mode          in     1           Scan test mode, read by no slice logic
scan_in            in     16          Scan chain inputs
scan_out           out    16          Scan chain outputs
axr_*              both   see above   The read port fields of the Read ports table
wk_in_*            in     WORK_W      Work from the inner side (valid, ready out, data)
wk_out_*           out    WORK_W      Work to the outer slice (valid, ready in, data)
rs_in_*            in     RESULT_W    Results from the outer slice (valid, ready out, data)
rs_out_*           out    RESULT_W    Results to the inner side (valid, ready in, data)
busy               out    1           Work, list state, entries, slots or results held
chain_busy         out    1           A chain register holds work or a result
=================  =====  ==========  ===========================================================================

``WORK_W`` is 156 bits and ``RESULT_W`` is 280 bits (``sge_pkg``).
A work command carries ``hops``, ``trk``, ``table_base``, ``off_addr``, ``idx_base``, ``first_bag`` and ``bag_count``.
A slice takes a command with ``hops`` 0 and passes one with ``hops`` greater than 0 outward with ``hops - 1``.
A result beat carries ``token``, ``err``, ``trk``, ``bag``, ``beat`` and 256 bits of data.
A bag is 16 data beats in order with no other beat between them on any chain link.
Each range ends with one token beat, after all of its bags, whose ``bag`` field is the number of bags the range wrote
and whose ``err`` is 1 after a list error or a row read error.
The outer slices' ``wk_out`` is left open and their ``rs_in_valid`` is tied to 0.
