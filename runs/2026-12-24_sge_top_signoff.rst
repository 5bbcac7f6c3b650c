sge_top whole sign-off
======================

Command: ``signoff run signoff/sge_top.toml -j 8 --record``, started at commit 73402ba on the routed top of
commit 556af03, the signed-off slice (run 2026-12-24_sge_slice_signoff) and the bump feeds of commit 5db875f.
It took 68 min 38 s, 34 min of them in ``drc``.
It wrote the top's rows of ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL sge_top (not signed off): 22 passed; failed: gatesim, macros, ir, lvs, electrical;
    open: grid, routing; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_cycles_per_row=3.94 bench_lanes=8 synth_cells=26264 die_area_um2=1.5324e+05
    core_area_um2=1.4964e+05 cell_area_um2=5331.3 wire_length_um=3.7162e+05 power_mw=462.98 period_ns=0.909
    setup_slack_ns=0.014241 hold_slack_ns=0.004183 timed_endpoints=53805 exceptions=15 excepted_endpoints=504

The rows of ``signoff/pending`` for gatesim, macros, ir, lvs and electrical were written while this run was
going, after it had read the list; so those five checks stand as failed here, and grid and routing as open.
A later run of the seven checks alone, ``signoff run signoff/sge_top.toml --only
macros,electrical,ir,lvs,gatesim,grid,routing`` at commit 4f021bf on the same layout, read the whole list and
ended ``SIGNOFF PARTIAL``: each of the seven open, with no failure outside the listed items.

Failing items by class
----------------------

========== ===================== ==========================================================================
Class      Item                  What failed
========== ===================== ==========================================================================
Layout     routing: rules and    5 router markers above u_slice3 and at x 359 um: 4 shorts on M2, 1 cut
           shorts; lvs: shorts   spacing on V3 (the same 4 shorts in lvs)
Supply     grid: connected,      VDD_SW is four islands, one a slice, each fed by its own bumps; u_slice1 to
           macros: supply, lvs:  u_slice3's VDD_SW pins do not reach u_slice0's grid; ir does not analyse
           opens, ir: VDD_SW     VDD_SW
IR drop    ir: drop/VSS          7.51% (52.6 mV) at u_slice3 (492.4 um, 134.6 um), limit 2.4%
Electrical electrical: slew      240 slice input pins (272 at FF) over 320 ps, worst u_slice0/rs_in_data[247]
                                 at 399 ps: unused chain inputs on shared tie cells
Function   gatesim               every run fails from some random start: assertions in the slices, which the
                                 top's gate runs simulate as RTL (sge_walker_fetch line 337, sge_pool_result
                                 line 140); the runs from all ones pass
========== ===================== ==========================================================================

Passed
------

lock, placement, size, structure, design, equiv, parasitics, corners, slack (72 of 72), crossings, bench (14 of
14), rtl, coverage, power (463.0 mW: four slices at 106.2 mW each, the top's SRAMs and its cells), exceptions,
clocks (24 of 24), constrained, sdc, mutants, drc, levels, goals.

Worst slack
-----------

========== ======== ========= ===================================================================================
Check      Mode     Corner    Slack and path
========== ======== ========= ===================================================================================
Setup      func     SS        +14.2 ps, ``axr3_arready`` to ``u_axr3.none_outstanding``
Hold       func     SS        +12.1 ps, ``axr1_rlast`` to ``u_axr1.outstanding[7]``
Setup      func     FF        +209.9 ps, ``axw_wready`` to ``u_axw.u_w.out_data[138]``
Hold       func     FF        +4.2 ps, ``u_desc.ram_wdata[0]`` to ``u_desc.u_desc_ram`` pin ``wd_in[0]``
Setup      iso      SS        +14.2 ps, as in func
Hold       iso      FF        +4.2 ps, as in func
Setup      shift    SS        +4346 ps, ``apb_psel`` to ``u_apb.held_wdata[0]``
Hold       shift    FF        +4.2 ps, as in func
========== ======== ========= ===================================================================================

Stacked IR drop
---------------

``make stacked-ir`` on this run and the slice's: VSS 6.87% to 7.99% per slice (the top's 44.7 to 52.6 mV at the
slice pins plus the slice's own 3.36 mV), against 2.4%. VDD_SW has no file: the check did not analyse it.
