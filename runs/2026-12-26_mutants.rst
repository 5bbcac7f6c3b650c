Mutant survivors caught: slice 0, top 21 and top 106
====================================================

The final sign-off runs of the previous layouts left three survivors with neither a killing test nor an argument
that they change no output (record 2026-12-25_mutants): slice 0, top 21 and top 106.
Two new bench runs catch all three.
The RTL and the layouts are unchanged, and the draw is the same, since it comes from the RTL's text.

Slice survivor 0: the trains run
--------------------------------

Survivor 0 leaves the bank-0 beat in return stage 1 out of ``need0``, the count behind ``rready``.
A small exhaustive model of bank 0's write buffer and the R flow control (reads of bank 0 never in two cycles in a
row, pushes two cycles after each accepted even beat) shows the design at most at 4 beats and the mutant
overflowing when even beats arrive back to back while bank 0 is read every second or third cycle.
With reads four or more cycles apart the mutant stays within the buffer too.
In the RTL the adder takes a row beat every other cycle, so a busy reader reads bank 0 once in four cycles, which is
why random and even-beats-first orders never overflowed it.
The faster reads happen only when the reader restarts on a row that has just completed: with its tag queue empty it
reads beats 0 to 3 back to back, three reads of bank 0 in six cycles.

The trains run (plan, section Slice testbench) holds row bursts until 32 are due, returns beat 0 of each, then
beat 1 and so on, and paces the last beats of the train before so that its rows complete 18 to 21 cycles apart.
In the mutated RTL the write buffer then overflows, with the RTL's own assertion::

    %Error: sge_reasm_bank.sv:101: Assertion failed in ...u_bank0.a_no_overflow: write buffer overflow

and as sign-off simulates the mutant (no assertions), on the pooled data::

    BENCH FAIL trains, cycle 2233, 2033.5 ns: range 0 bag 5 element 32: c730acae, model c7250cb6
    BENCH FAIL trains, cycle 38487, 35024.6 ns: trains: 0 of 2 tokens

Across 40 seeds of the mutated RTL the first overflow came 604 to 3,962 cycles into the run.
On the design the buffer reaches 4 beats and never more.
The run also fails if no run of even beats was as long as a train, so a change of the memory model that loses the
order shows.

Top survivors 21 and 106: the symmetry run
------------------------------------------

Record 2026-12-26_symmetry_run gives the run and its failures on the two mutants: ``u_slice0`` clocked on the
falling edge shortens each of its round trips by a cycle, and ``last_index`` toggled in ``u_slice2``'s fetch takes
an index read where the other slices take an offset read.

Sign-off's counts
-----------------

=========  ==============================  ==============================  =====================================
Level      Bar                             Before                          After
=========  ==============================  ==============================  =====================================
sge_slice  26 of 30, 14 of 20              27 of 30, 18 of 20              28 of 30, 18 of 20
sge_top    26 of 30, 14 of 20              29 of 30, 18 of 20              30 of 30, 19 of 20
=========  ==============================  ==============================  =====================================

Before: runs 2026-12-25_sge_slice_final_signoff and 2026-12-26_sge_top_final_signoff.
After: runs 2026-12-26_sge_slice_bench_signoff and 2026-12-26_sge_top_bench_signoff at commit 01f3b2e, and the same
counts in the CI run of that commit.
The survivors left are slice 9, 29, 98 and 107 and top 96, each argued in the plan's section Equivalent mutants to
change no output; sign-off's own proof did not decide them within its time, so they count as survivors.

Weaknesses seen on the way
--------------------------

- The trains run's kill rests on timing: the rows' pace against the reader's 16 cycles a row.
  If the adder or reader timing changes, the run may need new spacing to reach the buffer's limit.
- The symmetry run needs the first 24 bags of each range at 16 rows; with bags of 4 to 8 rows throughout, survivor
  106 passed it.
- From Verilator's random start with seed 1 (``+verilator+rand+reset+2``), the RTL bench stops at 1 ns on
  ``a_no_overflow`` in ``u_slice3``. A waveform of the first 3 ns shows bank 0's count starting at 5 with a push
  pending, no edge of the slice's clock, and the failure at the instant ``rst_n`` first falls: the simulator judges
  the property as the reset asserts, before its disable acts.
  On the mutant build (the RTL as sign-off reads it) seed 2 reports ``arvalid not 0 in reset`` in the first reset:
  the simulator models an asynchronous reset by its falling edge, and a synchroniser that starts at 0 gives none.
  Both fail the workload run of the bench before these changes as well; sign-off's gate-level runs (three random
  starts and all ones) pass.
