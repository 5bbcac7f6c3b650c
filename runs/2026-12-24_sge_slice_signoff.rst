sge_slice whole sign-off
========================

Command: ``signoff run signoff/sge_slice.toml -j 6 --record``, at commit 0827043, on the layout of
``make gds-slice`` from the flow of commit f22575f.
It took 50 min 23 s.
It wrote the slice's rows of ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS sge_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_cycles_per_row=16.01 bench_lanes=8 synth_cells=70101 die_area_um2=32897 core_area_um2=32175
    cell_area_um2=13153 wire_length_um=5.3246e+05 power_mw=106.24 period_ns=0.909 setup_slack_ns=0.03635
    hold_slack_ns=0.011126 timed_endpoints=84170 exceptions=4 excepted_endpoints=0

No item failed.

Worst paths
-----------

========== ======== ========= ===================================================================================
Check      Mode     Corner    Slack and path
========== ======== ========= ===================================================================================
Setup      func     SS        +36.4 ps, ``u_adder.g_lane[4].u_add.stage2_addend[0]`` to ``stage3_total[27]``
Hold       func     SS        +30.8 ps, ``u_adder.stage_delay_first[1]`` to ``u_adder.read_data_q[3][16]/SI``
Hold       func     FF        +11.1 ps, ``u_r_slice.skid_data[213]`` to ``u_r_slice.skid_data[214]/SI``
Setup      shift    SS        +4590 ps, ``rs_in_data[229]`` to ``u_chain.u_result_in.out_data[229]``
Hold       shift    FF        +11.1 ps, as in func
========== ======== ========= ===================================================================================

Power and IR drop
-----------------

- Power on ``+test=workload`` at TT: 106.2 mW, of which the 14 SRAMs count 54 mW by the specification's figures.
- IR drop: VDD_SW 0.462% (3.24 mV), VSS 0.480% (3.36 mV), against 2.4%.

Earlier whole runs on this layout
---------------------------------

The first whole run stopped on the netlist reader: each memory's clock buffer had the name of its net.
The second failed ``gatesim`` and ``power``: in the netlist, registers behind clock gates that synthesis inferred
took the bench's inputs of the next cycle. The benches now drive their inputs 0.1 ns after the clock edge.
It also failed ``structure`` on two unread inputs, ``axr_rlast`` and ``scan_mode``, now listed with their reasons.
