sge_top: where the last hold cells came from, and the hold repair
=================================================================

The routed top of commit c5a40b5 held 4,943 hold cells, 12.9% of its 38,298 cells (taps and fill left out).
The record of the clock-tree work (runs/2026-12-25_sge_top_clock_hold.rst) ended on the reading that the slices'
registers, some 20 ps before the top's at FF, made the paths from the slices into the top hold-critical.
This record measures where the cells are and why, and changes the top's hold repair (commits afd674e, 34524cb and
9ce036e).
The clock tree is not changed.

Where the 4,943 cells sit
-------------------------

A script kept out of the project walked each chain of hold cells in a routed database, from the cell that drives
it to the pins that it feeds, and sorted the chains by what they feed: in the layout of commit c5a40b5, and in those
of commits 34524cb and 9ce036e after the changes below.

==================================================  ==================  ==================  ==================
Chains, by the pins that they feed                  Commit c5a40b5      Commit 34524cb      Commit 9ce036e
                                                    (cells / pins fed)  (cells / pins fed)  (cells / pins fed)
==================================================  ==================  ==================  ==================
Read-data inputs: from a port buffer, or into a     2,710 / 2,497       1,665 / 1,618       1,665 / 1,618
read port's skid register
Slice outputs into ``u_out``'s input stages         775 / 251           30 / 30             75 / 73
(``u_out.u_*_in``)
Scan chain inputs (SI pins alone)                   711 / 527           259 / 255           545 / 541
Everything else                                     747 / 643           167 / 163           202 / 190
All                                                 4,943               2,121               2,487
==================================================  ==================  ==================  ==================

A pin fed is a gate or register pin at the end of a chain; the chains into the read ports end on the skid
registers' D pins or on the AO32 in front of them.

By step, in commit c5a40b5 (the repair on global routes inserted the cells named up to about hold12300, the repair
on extracted wires those after): 2,445 cells in chains from the repair on global routes alone, 1,494 from the repair
on extracted wires alone, and 1,004 in chains from both. The chains into ``u_out``'s input stages came from the
repair on extracted wires, four to six BUFx2 each.

Why the repair on extracted wires inserted 1,514 cells
------------------------------------------------------

One of the chains into ``u_out.u_west_in`` (``u_slice1/rs_out_data[231]`` to ``u_out.u_west_in.out_data[231]``)
held six BUFx2 in three pairs. Timed with the sign-off run's FF parasitics, the path has +74.8 ps of hold slack, of
which the six buffers give 69.4 ps. On the extracted wires of the detailed-route database, before that repair, the
same path had +16.2 ps, and no end of the whole top was under the 8 ps margin (worst +9.6 ps). After the repair's
own slew repair three ends were under it.

The repair was run again on that database in a scratch session:

====================================================  =========================  ============================
Repair on extracted wires, same detailed database     Hold cells inserted        Routed setup / hold (flow)
====================================================  =========================  ============================
As in the flow of commit c5a40b5                      1,483                      +0.5 / +12.1 ps
Hold repair only at ends under the margin             4                          +3.0 / +9.7 ps
====================================================  =========================  ============================

The router's hold repair pads ends that meet the margin narrowly unless it is told to keep nothing in hand there;
that padding, not the clock tree, put the cells onto the paths from the slices.
The first survey of the earlier record had found 366 such ends short of the margin on the platform's per-layer
estimates; on estimates that follow the extraction rules, on the clock-stage database of commit c5a40b5, only one
end from a slice was short of 8 ps on the global routes.
The earlier reading is therefore corrected: on the router's own extraction the slices' lead of some 20 ps at FF
costs these paths no hold cells. What does bind them at sign-off is the next section's difference between the two
extractions of the top's tree.

What the repair on global routes mends
--------------------------------------

The same survey script as in the earlier record, on the clock-stage database of commit c5a40b5, at FF:

==============================================  =========================  ====================  ==================
Group                                           Ends short of 8 ps         Worst hold (ps)       Shortfall (ns)
==============================================  =========================  ====================  ==================
Input ports to the read ports                   1,757                      -31.1                 31.3
Input ports to ``u_axw``                        47                         -75.7                 1.0
Read ports to ``u_apb``, ``u_regs``, ``u_desc``  about 80                  -21.1                 1.0
Everything else                                 about 130                  -21.0                 0.8
All, on global routes                           2,015                      -75.7                 34.1
==============================================  =========================  ====================  ==================

A read-data input's hold check launches at the reference register's clock arrival, the register nearest the mean,
with the early derate, and captures at the skid register's clock with the late one; OpenSTA credits no common
clock path between a reference pin and a capture register (the report shows 0.0 ps of reconvergence pessimism
there). With 0 ps of minimum input delay, as the specification's budget sets it, each input then needs some 10% of
the clock latency at FF, the 8 ps uncertainty and the flop's hold time in its own path: some 45 ps against the
port buffer's and the AO32's 25 to 35 ps. Every read-data input therefore needs about one delay cell, whatever the
repair does; the clock latency is set by the slices' own (300 to 340 ps at SS from their clock pin).

The repair had strung two or three small cells on each of these ends (1,783 HB1xp67, 554 HB2xp67, 651 HB3xp67 and
368 HB4xp67 in the layout of commit c5a40b5). HB4xp67 gives about 35 ps at FF for 0.102 um2, HB1xp67 about 12 ps
for 0.058 um2 and BUFx2 about 15 ps for 0.073 um2 (the kit's FF Liberty at small loads), so one HB4xp67 mends what
two or three of the others do.

Experiments on the global routes
--------------------------------

Each row is the routing step's first part (global route, setup repair, hold repair at 12 ps, setup repair, global
route again) from the clock-stage database of commit c5a40b5, in a scratch session; hold cells are those after it.

========  ==========================================================  ===========  ================================
Try       Hold repair                                                 Hold cells   Global setup / hold
========  ==========================================================  ===========  ================================
v0b       As in the flow of commit c5a40b5 (eight threads)             3,429        +21.4 / +8.2 ps
v0        As v0b, four threads and without the keep-out above the      1,921        +41.4 / +8.9 ps
          slices
v1        As v0, only at ends under the margin                         1,968        +37.5 / +5.5 ps
v2        As v0b, HB4xp67 alone, only at ends under the margin         2,084        +10.5 / +5.7 ps
v5        As v2, with each single-load input port buffer with over    1,176        +22.6 / +6.9 ps
          100 ps of setup slack and hold under 12 ps made an          (963 port
          HB4xp67 first                                               buffers)
v6        As v5, over 150 ps                                           1,080        +3.5 / +6.4 ps
                                                                      (823)
v7        As v6, each port buffer with under 60 ps of setup slack      1,581        +7.2 / +5.7 ps
          after the change put back                                   (484)
========  ==========================================================  ===========  ================================

v0b against v0 shows how far the padding moves the count between two nearly equal runs (1,500 cells); without the
padding v1, v2 and v4 (as v1, six threads: 2,082) lie within some 120 cells.
v2 went into the flow. Port buffers as delay cells (v5 to v7) save 500 to 1,000 more cells, but an HB4xp67 at a
port net with several loads took global setup to -142 ps until the next repair, and whether sign-off's port buffer
check takes a delay cell for a buffer was not tried; they were left out.

The flow, first step
--------------------

- ``tools/router_hold.tcl`` (commit afd674e): hold repair only at ends under the margin, on global routes and on
  extracted wires, behind two procedures; only the top's routing step sources it.
- ``flow/sge_top/route.tcl`` (commit 34524cb): the hold repair on global routes takes HB4xp67 alone, with the
  ordinary buffers barred for that call; both hold repairs aim only at ends under their margins (12 ps on global
  routes, 8 ps on extracted wires, as before).
- The slice's flow is unchanged.

Sign-off of commit 34524cb, and what the padding had hidden
-----------------------------------------------------------

The whole run ``signoff run signoff/sge_top.toml --record`` on the layout of commit 34524cb (run
2026-12-26_sge_top_hold_signoff) gave SIGNOFF PASS (29 checks), but with hold at +0.1 ps at FF::

    hold/func/FF   0.000113 ns (at least 0), u_slice1/rs_out_data[192] to u_out.u_west_in.skid_data[192]$_DFFE_PP_/D
    figures: ... setup_slack_ns=0.012809 hold_slack_ns=0.000113 ...
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The router's extraction had read the same path at +9.7 ps. Timed on sign-off's own FF parasitics, the launching
slice's clock pin moves by 2 ps (91.5 to 93.6 ps), while the capturing register, deep in the top's tree, moves by
10.5 ps (353.3 to 363.8 ps): sign-off's extraction reads the long clock nets of the top's tree with some 8% more
capacitance (36.4 against 39.7 fF on ``clkbuf_leaf_1_clk``). A path from a slice into the top loses the whole
difference; a read-data input loses little, since its reference register sits in the same tree. On sign-off's
parasitics 101 ends were under 8 ps, 90 of them from the slices into ``u_out``'s input stages. The padding of the
earlier flow had covered these ends by chance.

Two further layouts gave the 1,108 clock pins of ``u_out``'s input stages 10 ps more hold uncertainty in the flow
alone (the SDC is unchanged):

=========  ======================================  ==============  ===========  ===============================
Commit     Extra 10 ps given to                    Hold cells      Share        Flow routed setup / hold
=========  ======================================  ==============  ===========  ===============================
e86a9c0    both hold repairs                       3,029           8.4%         +3.5 / +8.2 ps
9ce036e    the repair on extracted wires alone     2,487           6.9%         +5.5 / +8.6 ps
=========  ======================================  ==============  ===========  ===============================

On the global routes the extra margin took 2,958 cells instead of 2,030, since the estimates read these ends
otherwise than the extraction does, so it stays with the repair on extracted wires, where the difference to
sign-off was measured; there it inserted 391 cells. It also reaches the registers' scan inputs, which is why the
SI chains rose from 259 to 545 cells.

Before and after
----------------

``make gds-top`` from the same clock-stage database; clock figures are ``make clock-report``, one session a corner;
utilisation is ``make measure``.

=================================  ==================  ==================  ==================
Figure                             Commit c5a40b5      Commit 34524cb      Commit 9ce036e
=================================  ==================  ==================  ==================
Hold cells inserted on global      3,423               2,090               2,090
routes
Hold cells inserted on extracted   1,514               25                  391
wires
Hold cells in the routed top       4,943               2,121               2,487
Cells (taps and fill left out)     38,298              35,465              35,816
Hold cells' share                  12.9%               6.0%                6.9%
Utilisation, top region            64.16%              63.29%              63.48%
Routed setup / hold (flow)         +1.0 / +12.1 ps     +3.2 / +8.2 ps      +5.5 / +8.6 ps
Sign-off setup / hold              +10.7 / +9.5 ps     +12.8 / +0.1 ps     +12.5 / +4.2 ps
Router markers, wiring faults      0, 0                0, 0                0, 0
Read ports' registers, SS          559.3 to 572.3 ps   557.5 to 569.9 ps   558.1 to 569.3 ps
Other top registers, SS            578.5 to 605.1 ps   576.1 to 603.6 ps   575.4 to 604.3 ps
Slices' registers, SS              552.3 to 564.7 ps   552.2 to 563.7 ps   552.3 to 565.0 ps
Read ports' registers, FF          329.9 to 343.3 ps   328.5 to 339.5 ps   328.8 to 339.8 ps
Other top registers, FF            338.3 to 356.8 ps   337.1 to 355.6 ps   337.0 to 356.0 ps
Slices' registers, FF              314.6 to 336.5 ps   314.6 to 336.0 ps   314.7 to 337.0 ps
=================================  ==================  ==================  ==================

The sign-off figures are whole runs: run 2026-12-25_sge_top_final_signoff (commit c5a40b5), run
2026-12-26_sge_top_hold_signoff (commit 34524cb) and run 2026-12-26_sge_top_final_signoff (commit 9ce036e).
``bash .ci/run`` on a clean clone of commit 34524cb with an empty HOME passed 30 of 30 stages in 81 min and rebuilt
the top's GDS that run 2026-12-26_sge_top_hold_signoff judged, byte for byte.

What is left
------------

- Some 1,650 hold cells, one HB4xp67 on nearly every read-data input, remain: the specification's input budget
  (0 ps minimum delay from the mean arrival) with the 5% derates on a latency that the slices' own tree sets calls
  for them. A lower latency at the top (a faster tree to the slices' pins) or read-port registers clocked further
  ahead of the mean (sign-off allows 45 ps; they lead by 10 to 22 ps at SS) would take part of them; neither was
  tried.
- The router's extraction reads the top's clock tree faster than sign-off's does; the flow makes up for it at the
  one group of ends where it was seen to bind, with a margin measured on one layout, not by matching the two
  extractions.
