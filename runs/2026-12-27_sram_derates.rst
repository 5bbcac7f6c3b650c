SRAM derates on the kit's own corner spread, and a new layout of both levels
============================================================================

The four SRAM views (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64``, ``fakeregfile_64x64``) have a
typical view only, and every corner reads it.
Until commit 4043ecd the margins derated them by 1.10 late and 0.90 early, which turned their 218 ps read arc into
240 ps at SS, and left their 50 ps setup and hold times at the typical value in both corners.
The kit's own standard cells spread much further than that between corners, so the SRAM paths were timed
optimistically at SS and at FF.

Basis of the derates
--------------------

``make sram-derates`` runs ``scripts/corner_ratios.py`` over the cells of both routed netlists (241 masters of the
LVT, RVT and SLVT libraries that the flow reads) and compares every delay table point at SS and FF with the same
point at TT.
We count only the points where the TT delay is at least half the input slew.
At the other points the delay is mostly the input ramp, and near zero or negative at the 160 and 320 ps slews, so
their ratios run from -1,228 to +1,007 and say nothing about the cell.
On the layouts of the current main and on the new ones alike:

::

    SS/TT delay, every point: 423528 points, median 1.401
    SS/TT delay: 317840 points, smallest 1.183 (...), median 1.419, largest 1.643 (FAx1_ASAP7_75t_R SN from CON
        combinational cell_rise, 5 ps, 46.08 fF, 271.8 ps at TT)
    FF/TT delay: 317840 points, smallest 0.569 (DFFASRHQNx1_ASAP7_75t_R QN from RESETN preset cell_rise, 5 ps,
        0.72 fF, 61.4 ps at TT), median 0.749, largest 0.891 (...)
    BUFx2_ASAP7_75t_R rise at 20 ps and 11.52 fF: TT 43.0 ps, SS 63.5 ps, FF 31.3 ps
    basis: SS 1.643, FF 0.569; with 5% variation late 1.73, early 0.54

Keeping only the points at input slews up to 40 ps gives the same two extremes.
The flops' own setup and hold tables scale by a median of 1.36 to 1.44 at SS and 0.79 to 0.81 at FF, so a check
grows and shrinks with the delays.
Their extremes (-0.45 to 3.8) sit at checks of 5 to 8 ps, where a ratio is noise, and were not used.

The margins now give the SRAMs:

=====================================  ===========  =============================================
Derate on ``[get_lib_cells */fake*]``  Value        Reason
=====================================  ===========  =============================================
``-late -cell_delay``                  1.73         1.643 at SS, with the 5% variation on top
``-early -cell_delay``                 0.54         0.569 at FF, with the 5% variation on top
``-late -cell_check`` (setup)          1.73         The setup time grows as the SS delays do
``-early -cell_check`` (hold)          1.73         The hold time grows as the SS delays do
=====================================  ===========  =============================================

OpenSTA scales a hold check by the early ``-cell_check`` derate, so only a value above 1 makes it harder.
We checked that in sta before writing it: on one ``addr_in`` pin an early check derate of 2.0 took the library hold
time from 50.0 to 100.0 ps, and a late one of 3.0 the setup time from 50.0 to 150.0 ps.
Sign-off and the flow read one SDC for every corner, so each corner gets both ends at once.
That is conservative at each: the hold checks at SS take the read arc at 0.54 of typical, the setup checks at FF
take it at 1.73, and the hold time is 86.5 ps at FF as well.
``make sram-derates`` fails if the margins fall below the basis, and ``make sram-derates-bad`` sees the old
delay-only derates fail on all four lines.

The timer takes them as written at both corners, for example in the slice's worst paths of the new layout
(``build/reports/sram_paths/layout_new/sge_slice.FF/paths.txt``):

::

    25.0   17.8  377.1  616.9 v u_table.u_reasm.u_reasm_ram0.g_256x128.u_macro/rd_out[99] (fakeram_256x128)
     1.2    7.3  117.7  323.5 v u_adder.u_acc_ram7.u_macro/rdata_out[0] (fakeregfile_64x64)
                -86.5 1015.8   library setup time
                 86.5  303.6   library hold time

The read arc is 218 ps in the view (``report_dcalc`` reads ``Table value = 0.218``), so 377.1 is 1.73 and 117.7 is
0.54 of it, and both checks are 1.73 times 50 ps.
The SS report shows the same four values.

SRAM paths on the layouts of main
---------------------------------

``make sram-paths`` times the paths from the SRAMs' clock pins (launched) and into their other inputs (captured),
one sta session a level and corner, on ``final.v`` and ``final.spef`` with the functional SDC and propagated
clocks.
On a build of the current main, commit 081a7c8 (``SRAM_LAYOUT`` and ``SRAM_VIEWS`` set to that build, and for the
old figures ``SRAM_MARGINS`` set to that commit's margins), in ps, with the failing ends:

=========  ======  ========  =====  ===========  ==================  ===================
Level      Corner  Paths     Check  Old derates  New derates         New layout
=========  ======  ========  =====  ===========  ==================  ===================
sge_slice  SS      launched  setup  +488.1       +350.7              +329.7
sge_slice  SS      launched  hold   +156.1       +77.6               +69.9
sge_slice  SS      captured  setup  +92.8        +56.3               +117.3
sge_slice  SS      captured  hold   +87.3        +50.8               +127.1
sge_slice  FF      launched  setup  +546.1       +408.8              +402.1
sge_slice  FF      launched  hold   +162.2       +83.7               +78.7
sge_slice  FF      captured  setup  +475.6       +439.1              +467.2
sge_slice  FF      captured  hold   +15.0        -21.5 (1,024 ends)  +16.4
sge_top    SS      launched  setup  +160.1       +22.7               +140.2
sge_top    SS      launched  hold   +170.2       +91.7               +70.3
sge_top    SS      captured  setup  +85.3        +48.8               +76.0
sge_top    SS      captured  hold   +59.3        +22.8               +107.5
sge_top    FF      launched  setup  +417.0       +279.7              +306.4
sge_top    FF      launched  hold   +182.4       +104.0              +68.4
sge_top    FF      captured  setup  +450.4       +413.9              +425.5
sge_top    FF      captured  hold   +10.3        -26.2 (87 ends)     +10.0
=========  ======  ========  =====  ===========  ==================  ===================

The slice has 1,024 launched and 1,834 captured ends, the top 568 and 350.
On the old layouts only hold into the SRAMs at FF fails under the new derates, because the 50 ps hold time becomes
86.5 ps.
The worst end in the slice is ``wd_in[112]`` of ``u_table.u_reasm.u_reasm_ram3``, and at the top ``wd_in[47]`` of
``u_desc.u_desc_ram``.
Setup meets everywhere, the tightest being the top's stage memory read into ``u_out.fifo_data`` at SS (+22.7 ps).
There ``make sram-paths`` fails after writing its table, with ``1111 failing SRAM path ends``, and on the new layout
it passes.

The new layout
--------------

Both levels were laid out again at commit 4043ecd with ``make gds-top PNR_THREADS=4 SYNTH_THREADS=4``, which took
about 20 minutes from synthesis to the top's GDS.
Nothing in the flow was changed: the repair reads the same SDC, so the hold repair on global routes and on extracted
wires padded the SRAM inputs to the larger check by itself.
Every SRAM path then meets at both corners (last column above).

For a like-for-like reference we also laid out the old margins (those of commit 081a7c8) in the same way, with the
same thread count, and put the new layout back afterwards.
That run gave the top's GDS of main's build byte for byte, and for the slice the README's sign-off figures
(+25.4 and +11.3 ps), although its GDS differs from the slice of main's build (whose router reads +71.1 ps of setup
against +21.2 ps here).
Its SRAM paths under the old margins give the top's figures of the table above, and in the slice a worst path of
+17.9 ps against +15.0 ps on main's build.

=================================================  ===============================  ===============================
Figure, same flow and threads                      Old SRAM derates                 New SRAM derates (4043ecd)
=================================================  ===============================  ===============================
Slice, sign-off slack check                        setup +25.4, hold +11.3 ps       setup +71.0, hold +11.6 ps
Top, sign-off slack check                          setup +12.5, hold +4.2 ps        setup +5.4, hold +0.5 ps
Slice, hold cells in ``final.v``                   5,856                            9,194
Top, hold cells in ``final.v``                     2,487                            2,041
Slice, routed cell area (router's report)          13,321.7 um2                     13,607.7 um2
Top, routed cell area (router's report)            5,539.8 um2                      5,485.9 um2
Slice, worst SRAM path (``make sram-paths``)       +17.9 ps, captured hold at FF    +16.4 ps, captured hold at FF
Top, worst SRAM path (``make sram-paths``)         +10.3 ps, captured hold at FF    +10.0 ps, captured hold at FF
=================================================  ===============================  ===============================

The sign-off figures come from ``signoff run signoff/sge_slice.toml --only slack -j 4 --out build/checks/NAME``
and the top's run of the same form: 48 of 48 items (496 s) and 72 of 72 items (230 s) with the new derates, and
48 of 48 for the slice with the old ones.
The top's figures with the old derates are those of the README, since its GDS is the same.
Sign-off prints for both levels that paths which touch the SRAMs are estimates on typical-only views.

::

    PASS  slack        72 of 72 items passed, 230 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    figures: period_ns=0.909 setup_slack_ns=0.005427 hold_slack_ns=0.000502

The slice's extra 3,338 hold cells (286 um2, about 2.1% of its cell area) went mostly in front of the SRAMs.
Traced forward in ``final.v`` through hold cells and at most two other gates, 5,289 of the 9,194 hold cells reach an
SRAM input, against 2,505 of 5,856 with the old derates, and 3,903 reach only flops, against 3,349.
At the top the same trace gives 312 cells in front of its three SRAMs against 52, and 1,620 in front of flops
against 2,430, most of which are the read-data inputs' cells.
The trace was a throwaway script and is not in the project.

The top's worst paths at sign-off touch no SRAM.
Its setup end is ``u_apb.bus_addr[3]`` into ``u_regs.bus_rdata[28]`` (+5.4 ps at SS) and its hold end is the
read-data input ``axr1_rdata[209]`` into ``u_axr1.u_r_slice`` (+0.5 ps at FF).
Both still meet, but with 7.1 and 3.7 ps less than before.
Since the old derates reproduce the old top exactly, the change comes from the new derates, through a different
synthesis of both levels, a new slice view and a new repair, and not from any SRAM path.
We did not try to win that margin back, because no flow setting was needed to close the SRAM paths.

Flat timing and the SDC check
-----------------------------

``make flat-timing`` on the new layouts (the top with its four slices, one session a mode and corner) passes with
no failing end, though with less margin than the README's figures of main:

=====  ===============================  ===============================
Mode   README (main)                    Commit 4043ecd
=====  ===============================  ===============================
func   SS setup +10.3, FF hold +10.3    SS setup +4.0, FF hold +3.2
iso    SS setup +10.3, FF hold +10.3    SS setup +9.4, FF hold +3.2
shift  SS hold +31.7, FF hold +10.3     SS hold +27.3, FF hold +8.9
=====  ===============================  ===============================

The worst setup path runs from ``u_pwr.axr_hold`` into ``u_slice0/u_ar_slice.out_data[41]`` and the worst hold end is
the read-data input ``axr3_rdata[83]``, neither through an SRAM.
``signoff run signoff/sge_slice.toml --only sdc -j 4 --out build/checks/slice_sdc`` passes 20 of 20 items with the
new derates (1,514 s).

What was not run
----------------

Of sign-off only the slack check (both levels) and the SDC check (the slice) were run on the new layout.
The whole sign-off, the top's SDC check, the hand-off views, the idle power, the IR drop and the project's other
layout checks were not run on it.
The SRAMs' power comes from the specification's figures and was not changed.
