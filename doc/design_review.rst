Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan.
The first review gave DR-1 to DR-16.
A second review worked five cases through the plan as it then stood, DR-17 to DR-21.
For each of those the table says whether the case held for the plan.
A third review, DR-22 to DR-26, read the changes after the first full pass of the flow together with the built
design.
Every fix is part of the plan.
No requirement was eased.

Bench runs are runs of the top testbench (``+test=NAME``), and runs are named as in ``runs/``.
A state of "Open" means that the fix is not built, or that no test or run shows it yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Test or run
     - State
   * - DR-1
     - A descriptor's only bag goes to ``u_slice0``. ``u_slice1`` has no work, its clock is off, and the work and
       results that pass through it never move.
     - Serious
     - An inner slice's clock runs whenever its outer neighbour's runs and while its chain registers hold data.
     - ``+test=outer_only``, ``+test=inner_first``
     - Passes
   * - DR-2
     - Bags of 8 rows need two accesses a cycle of the single-port staging array.
     - Serious
     - Cut-through from the chain ends to W. The spill array takes only the beats that the write port refuses.
     - ``+test=bags`` (rate with bags of 8 rows), ``+test=backpressure``
     - Passes (the rate with bags of 8 rows is measured in ``+test=backpressure``)
   * - DR-3
     - A bag's last row gives 512 bits a cycle to a 256-bit chain, which stalls the adder 8 to 24 cycles a bag.
     - Serious
     - Every row is written back. A drain engine reads finished slots in free read cycles into a 16-beat result
       buffer (DR-20).
     - ``+test=workload`` with both slices of each chain loaded, goal ``row_rate_vs_plan`` at most 1.02
     - Passes: 0.985 at LANES 8 in returned rows, which run ahead of pooling (pooling is bounded at 1.00)
   * - DR-4
     - R beats of two IDs interleave, or a list beat leaves a gap, and the write parity drifts against the reader's,
       so a row takes up to 16 cycles.
     - Serious
     - A write buffer of 2 to 4 beats per bank, where the read always wins. List beats go to their own FIFO.
     - RTL assertions ``a_read_wins`` (``sge_reasm_bank``) and ``a_reader_no_wait`` (``sge_req_table``), every
       bench run (R beats interleaved across IDs), Murphi model ``reasm_banks.m``
     - Passes: model, assertions and bench
   * - DR-5
     - A clamp of 1 on ``rready`` lets the read port take R beats in reset that no one records.
     - Serious
     - Every valid, request and ready output clamps to 0. The always-on read port takes no AR from a slice on hold,
       and it takes and drops the R beats itself (DR-17).
     - ``+test=power`` presents R beats while the slices are isolated, and an assertion in ``sge_axr_port`` checks
       that no beat reaches a slice on hold
     - Passes: bench and the four-state isolation test
   * - DR-6
     - Bags of 3, 0 and 5 rows. The empty bag gives no result and the descriptor never completes.
     - Serious
     - An empty bag gives 16 beats of zeros. A descriptor of no bags completes at dispatch.
     - ``+test=bags`` (empty bags and an empty descriptor)
     - Passes
   * - DR-7
     - VDD_SW drops mid-gather and ``iso_en`` stays 0 until software acts.
     - Serious
     - A synchronised ``rail_good`` low in RESET, ON or DRAIN isolates in the next cycle, sets ``rail_fault`` and
       fails the descriptors in flight with cause 4.
     - Four-state isolation run ``+test=power``, with ``rail_good`` dropped mid-gather
     - Passes: ``+test=power`` and the four-state isolation test
   * - DR-8
     - The read-port register slices in the north strip, fed along 8 um of M8 from the spine, drop about 90 mV
       against a budget of 17 mV.
     - Serious
     - The bump grid's north row lies on the strip, with a VDD_AO bump above each read port, and one column lies on
       the spine.
     - Sign-off's IR check at both levels and ``make stacked-ir``
     - Passes: the top drops VDD_AO 0.73%, VDD_SW 1.09% and VSS 0.81% (run 2026-12-25_sge_top_ir), the slice
       0.45% and 0.42% (run 2026-12-25_sge_slice_signoff)
   * - DR-9
     - At LANES 8 a row is 16 chunks, which does not fit ``{slot, chunk}`` in 64 words, and macros 4 to 7 stay empty.
     - Serious
     - At LANES 8 macro m holds lane m, two chunks a word, written by halves through ``wmask``.
     - Every bench run at LANES 8 and at LANES 16
     - Passes at LANES 8 in every bench run, and at LANES 16 in every run of ``make bench-lanes16`` (record
       2026-12-27_lanes16_drain)
   * - DR-10
     - At LANES 16 rows alone fill the read port, so list beats cost rate.
     - Lesser
     - The goal allows 2%. The Performance section gives the index size that fits.
     - ``+test=workload`` (``FIGURE cycles_per_row``, ``FIGURE lanes``)
     - Passes: 0.985 at LANES 8 in returned rows (pooling is bounded at 1.00); at LANES 16 the workload run gives
       2.01 cycles a row, the latency run's 256-bag sets 2.020 and 2.023, and its set with the same bag sizes on
       every slice 2.021 at each of eleven round trips from 50 to 440 cycles (1.01), ``make bench-lanes16`` (record
       2026-12-27_lanes16_drain)
   * - DR-11
     - The kit's SRAM models OR each write into the old word, one model is missing and one has the wrong ports.
     - Lesser
     - The project's own models in ``tb/models/``.
     - Every simulation
     - Passes: the project's models in every simulation
   * - DR-12
     - 64 entries hide only about 440 cycles of round trip.
     - Lesser
     - The Performance section states the limit and the rate beyond it.
     - ``+test=latency`` (50 to 400 cycles and 600)
     - Passes: 4.00 cycles per row up to 400 cycles
   * - DR-13
     - An error response on a list read leaves garbage offsets.
     - Lesser
     - The range stops, issues no row read from the bad list and fails the descriptor with cause 1 (DR-21).
     - ``+test=errors``
     - Passes
   * - DR-14
     - The top's 62% asks for a spine of about 33 um, not 40.
     - Lesser
     - The plan's Floorplan section derives the spine: 30.696 um on the present outline.
     - Floorplan check script in CI (utilisation, channels, outline)
     - Passes: ``make check-floorplan`` in CI; the top region measured 63.05% on the routed top of commit 1af8aed (``make measure``)
   * - DR-15
     - The idle-power target names no corner, and the read-port register slices run at idle.
     - Lesser
     - Typical corner at 0.909 ns. ``u_cg_axr`` gates the read-port register slices.
     - Idle-power script on an idle window of the top's workload run
     - Open: the top's own standard cells draw 60.7% of their full-gather power at idle, since only the slices and
       the read-port register slices are gated (``python3 scripts/idle_power.py sge_top`` on the routed top of
       commit 556af03); the whole block's figure is DR-25
   * - DR-16
     - Sign-off adds the specification's SRAM power to the Liberty's own, so each SRAM counts twice.
     - Lesser
     - Sign-off gets copies of the SRAM Liberty without power groups, made at build time (``flow/macro_views.tcl``).
     - Sign-off power report shows each SRAM at the specification's figure
     - Passes: the slice's 14 SRAMs count 54.3 mW against the specification's 54 mW in run
       2026-12-24_sge_slice_signoff

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 12 28 20 8

   * - ID
     - Failing case
     - Severity, held for the plan
     - Fix as built
     - Test or run
     - State
   * - DR-17
     - The rail is lost mid-gather. The port drops a pending AR and the slice restarts with bursts still
       outstanding. After power-up the table reuses their ARIDs, and their late beats are pooled into the next
       gather.
     - Serious. Held: the plan held ``arvalid`` and ``rready`` low while isolated and released the slice without
       waiting.
     - The always-on read port keeps a pending AR valid until accepted, counts outstanding bursts, takes and drops
       their R beats while on hold, and RESET keeps the slice in reset until every count is zero.
     - Murphi model ``read_port.m`` (fails in five steps without the rule, passes with it), and ``+test=power``, which
       repeats the trace
     - Passes: model, bench and the four-state isolation test
   * - DR-18
     - The rail is lost during a result burst. The chain beats stop and the AXI4 write burst is never finished.
     - Serious. Held: the plan's output stage had no way to end a burst without data.
     - The output stage completes the issued burst with ``wstrb`` 0 beats and ``wlast``, drops partial bags and
       fails the descriptors in flight with cause 4.
     - ``+test=power``, rail dropped while the write port applies back-pressure
     - Passes
   * - DR-19
     - POWER_DOWN ends while finished bags still sit in a result buffer, a chain register or the output stage, and
       they are lost.
     - Serious. Held: the plan waited only for outstanding reads and bags in flight.
     - ``drained`` covers work, reads, slots, buffered results, chain data, the output stage and write responses.
       DRAIN waits for it before ISOLATE.
     - ``+test=power``, POWER_DOWN with bags in the buffers and chains
     - Passes
   * - DR-20
     - With the chain busy, the 8-beat result buffer fills after 4 of a bag's 8 reads. The other free read cycles
       of the first row are lost, slots stay in use and the adder stalls at the next bag.
     - Serious. Held: a bag needs 8 free read cycles and a first row gives exactly 8.
     - A 16-beat result buffer, which holds a whole bag. A bag asks for the chain only when all 16 beats are in it.
       At LANES 16, where a bag leaves exactly the 8 free read cycles that its drain needs, the buffer holds two
       bags, so the drain reads a bag while the one before waits for the chain.
     - ``+test=workload`` with both slices of each chain loaded; at LANES 16 ``+test=latency`` with the same bag
       sizes on every slice at eleven round trips
     - Passes; at LANES 16 2.021 cycles a row at every round trip, where the one-bag buffer gave 2.036 to 2.041
       (record 2026-12-27_lanes16_drain)
   * - DR-21
     - A list read error stops a range in the middle of a bag, and the partly pooled bag keeps its slot. After eight
       such errors no slot is free, and ``busy`` never falls, so a POWER_DOWN never ends.
     - Serious. Held: the plan stopped the range but freed nothing.
     - ``ITEM_END`` frees the open slot before the range's token.
     - ``+test=errors``: nine list errors in a row on one slice, then a gather and a POWER_DOWN that reaches ISOLATE
     - Passes

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-22
     - The top's worst setup path at SS, ``axr3_arready`` into ``u_axr3.none_outstanding``, has +14.2 ps. That flop
       resets asynchronously, and a scan mux of 19 to 51 ps ahead of its D pin would leave -6 to -39 ps against a
       port budget that can't move.
     - Serious
     - A mux goes in only where the D pin's placed slack at SS takes it. Otherwise a synchronous clear on a plain
       scan flop where the clock runs during reset, or the flop stays plain, counted and listed.
     - Placed and routed timing of both levels with the muxes in (run 2026-12-25_scan_muxes), ``make
       check-floorplan`` and ``make scan-flush``
     - Passes: every reset flop outside the synchronisers has its mux, 624 in a slice and 733 at the top. A gate of
       +60 ps on the placed slack, read before repair, left 61 flops plain whose routed slack was +34.8 ps or more,
       so both levels now gate at -60 ps. Sign-off slack with all muxes in: slice +25.4 ps, top +19.7 ps
   * - DR-23
     - The top's VDD_AO measured 1.87% (run 2026-12-24_sge_top_signoff). Sign-off's IR limit is one figure for
       every net of a level, so a top limit of 1.8% would fail a rail that meets 2.4% and carries no slice drop.
     - Serious
     - The top's locked limit stays 2.4%. The slice's 0.6% is locked in its own limits, and the stacked script
       holds VDD_SW and VSS at the slice pins to 2.4% in sum.
     - The locked limits of both levels, and ``make stacked-ir`` (``make stacked-ir-bad`` shows it failing on a sum
       over 2.4%)
     - Passes: stacked VDD_SW 1.49% to 1.54% and VSS 1.13% to 1.24% per slice (runs 2026-12-25_sge_top_ir and
       2026-12-25_sge_slice_signoff)
   * - DR-24
     - On the earlier grid the top's VSS drop at ``u_slice3`` is 52.6 mV (7.51%), against a share of 12.6 mV
       (1.8%) at the slice pins, so no split of the budget closes it. VDD_SW on the same strap pairs would show the
       same once it is one net.
     - Serious
     - The grid is redesigned from the drop map: via coverage from M8 to the slices' M7 pins, bump feeds to the
       slice straps, strap width and pitch, and VDD_SW joined into one net. The Power grid document derives it.
     - IR of the top on all three nets, and ``make stacked-ir``
     - Passes: top at the slice pins 1.09% on VDD_SW and 0.81% on VSS against 1.8% (run 2026-12-25_sge_top_ir);
       the slice's M7 pins were made four times as dense for it
   * - DR-25
     - Sign-off counts each slice at its own run's fixed power in every window, so the top bench gives either the
       top alone (60.7%) or the top with fixed slices, and neither is the block's idle figure.
     - Lesser
     - One simulation of the top bench on the top with four slice netlists, both windows from a flat power run that
       reads each copy's parasitics.
     - Idle-power run of the whole block (``make idle-power-block``)
     - Passes: 12.60 mW at idle against 222.1 mW at full gather, 5.7% against 15%, on the layouts with the reset
       flops on the chains (commit 91bf082); the top's own cells draw 99.1% of the idle power and the clock network
       26.1% (run 2026-12-25_idle_power_block; 5.9% on the release layouts)
   * - DR-26
     - The slice's timing views come from its func constraints with ``scan_mode`` 0, so in shift the path from the
       top's ``rst_n`` through the reset muxes into every slice has no arc at the top, and flat timing runs func and
       iso only.
     - Lesser
     - In ``scan_mode`` the slices' reset is held off (``slice_rst_n`` or ``scan_mode``), so no shifting flop can
       reset a slice and no ``rst_n`` path into the slices is left to time in shift. A mux to ``rst_n`` failed the
       reset crossing check, since synthesis added a consensus term through which ``rst_n`` reached the slices in
       the functional mode; a bypass at each synchroniser's output had failed the same way earlier. Every slice flop
       but the synchroniser's stages is on a chain, so capture needs no slice reset.
     - The top's scan flush on the whole block, whose 64 slice chains must keep their data while the power
       controller's flops shift (``make scan-flush-bad`` fails them with the slices on ``u_pwr.slice_rst_n``), and
       the top's sign-off crossings and shift timing
     - Passes: the top's whole sign-off passes crossings and shift timing (run 2026-12-25_sge_top_scan_signoff),
       and the whole block's scan flush and its failing case pass on the routed netlists of commit 9ce036e (run
       2026-12-26_scan_flush_block)
