Top bench: the symmetry run against survivors 21 and 106
========================================================

The top's final sign-off (run 2026-12-26_sge_top_final_signoff) left two survivors that change what the pins show
but break no rule of the specification (record 2026-12-25_mutants).
Survivor 21 clocks ``u_slice0`` on the falling edge of ``clk``, and survivor 106 toggles ``last_index`` at each list
AR in ``u_slice2``'s fetch.
An earlier bench check that each slice's outputs change only at rising edges of ``clk`` caught 21 in the project's
own RTL runs, but sign-off's mutant and gate-level runs build the bench on a flattened design with no slice scope,
where its reads of the slices' pins don't build, so it never landed.
The symmetry run looks only at the top's pins: it gives the four slices the same work and requires the four read
ports to show the same reads (plan, section Symmetry run).

A range of 8 bags reads its whole offset list in one burst, so its walker never has an offset read left to weigh
against an index read, and survivor 106 can't show.
The ranges are therefore 128 bags long, and read their offsets in bursts of 8, 8 and 1 beats.
With bags of 4 to 8 rows throughout, the index reads always fitted the list FIFO before the second 8-beat offset
read did, so the walker never had both ready at once, and survivor 106 passed the run.
With the first 24 bags at 16 rows, the next index read and the second offset read both need the whole 8-beat FIFO,
and design and mutant part at read 31.
Twelve such bags were not enough.

Method
------

The bench of commit c6221d4 was built on the mutant netlist that the final sign-off wrote, with the Verilator
command lines that sign-off keeps beside its mutant runs and the ``rtl/`` and ``tb/`` of that commit, and run from
the project's root as
``bench +verilator+seed+1 +verilator+rand+reset+1 +test=symmetry +period_ns=0.909 +signoff_mutant=N``.

Survivor 21, where port 0's first index read comes one cycle early, since each round trip of ``u_slice0`` through
its read port is half a cycle shorter on the AR side and half a cycle on the R side::

    BENCH FAIL symmetry, cycle 20061, 18256.3 ns: symmetry: read 1 on port 1: index list read, id 40, arlen 0, base + 0, cycle +68; on port 0: index list read, id 40, arlen 0, base + 0, cycle +67
    BENCH FAIL symmetry, cycle 20061, 18256.3 ns: symmetry: read 1 on port 2: index list read, id 40, arlen 0, base + 0, cycle +68; on port 0: index list read, id 40, arlen 0, base + 0, cycle +67
    BENCH FAIL symmetry, cycle 20061, 18256.3 ns: symmetry: read 1 on port 3: index list read, id 40, arlen 0, base + 0, cycle +68; on port 0: index list read, id 40, arlen 0, base + 0, cycle +67
    symmetry: 1209 reads on port 0, the last 17602 cycles after the first
    BENCH FAIL 3 failures

Survivor 106, where ``u_slice2`` takes a second index read where the others turn to the offsets::

    BENCH FAIL symmetry, cycle 20061, 18256.3 ns: symmetry: 1210 reads on port 2, 1209 on port 0
    BENCH FAIL symmetry, cycle 20061, 18256.3 ns: symmetry: read 31 on port 2: index list read, id 40, arlen 7, base + 100, cycle +189; on port 0: offset list read, id 40, arlen 7, base + 100, cycle +189
    BENCH FAIL 2 failures

No mutant::

    symmetry: 1209 reads on port 0, the last 17605 cycles after the first
    BENCH PASS

Results
-------

==============  ==============================  ==========================================================
Mutant          Final sign-off                  Symmetry run on the mutant netlist
==============  ==============================  ==========================================================
21              Survived every run              Fails on ports 1 to 3 against port 0, at read 1
106             Survived every run              Fails on port 2, at read 31 and in the read count
None            Every run passes                Passes, and so do the other 10 runs (12.8 s for all 11)
==============  ==============================  ==========================================================

On the RTL the run passes in Verilator and in the simulator (``BENCHES=sge_top_tb bash tools/run_bench.sh``, all 22
runs), from all zeros, from all ones and from random starts with seeds 2 to 8.
It took 0.9 to 1.9 s in Verilator and 1.7 to 2.1 s in the simulator on a shared machine, and the whole top bench
12.0 to 12.7 s in Verilator.

Not checked here: sign-off's mutant check itself, whose counts in the README are still those of the final sign-off,
and sign-off's gate-level runs of the new run on the synthesised and final netlists.
Two random starts fail the workload, bags and symmetry runs alike, and fail the workload run the same way on the
bench before this change: seed 1 on the RTL stops at 1 ns, before any reset, on the assertion ``a_no_overflow`` in
``u_slice3.u_table.u_reasm.u_bank0``, and seed 2 on the mutant netlist reports ``arvalid not 0 in reset`` in the
first cycle of reset.
No run of the simulator started from a random state.
