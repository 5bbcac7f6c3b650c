# Mahimahi-SGE

Mahimahi-SGE is a sparse embedding gather-and-pool engine for the tensor cores of a recommendation and graph
accelerator.
Software queues descriptors over APB.
Each descriptor names an embedding table, a CSR offset list and an LEB128 index list.
Four identical slices fetch the lists, gather the BF16 rows over their own AXI4 read ports, widen them to FP32 and
sum each bag in index order.
The pooled bags leave over one AXI4 write port.
The slices sit on a switched supply (VDD_SW) that the board cuts between batches, and the top stays on VDD_AO and
clamps every slice output.
The target is ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C), as four hardened `sge_slice` partitions and an `sge_top`.
The plan, which is the specification with its floorplan and clocking, is [doc/plan.rst](doc/plan.rst).

![The top level after routing](doc/images/sge_top_routed.png)

**Both levels are signed off.** At commit 01f3b2e, `signoff run signoff/sge_slice.toml --record` gave SIGNOFF
PASS on the slice's layout of commit c5a40b5 (28 checks passed, lock included, run
2026-12-26_sge_slice_bench_signoff; the slice's layout is unchanged since), and `signoff run signoff/sge_top.toml
--record` gave SIGNOFF PASS on the top's layout of commit 9ce036e (29 checks, run 2026-12-26_sge_top_bench_signoff),
with nothing in `signoff/pending`. Commits after 9ce036e change the benches, the scan flush, a measurement script,
documents, records and one comment in `flow/sge_top/setup.tcl`, not the layouts; CI rebuilt both GDS files from
commit 01f3b2e byte for byte. Every flop but the synchronisers' stages is on a scan chain, the top holds 2,487 hold cells (6.9% of
its cells) instead of 4,943 (12.9%) and 7,546 (18.3%), and every mutant survivor left is one that the plan argues
changes no output.
Both runs used the working tree's build. Release 1.1 (commit e18b02b, see below) is `make signoff` from a fresh
clone with an empty build folder: it rebuilt both GDS files byte for byte, and both levels gave SIGNOFF PASS there
with the same figures, and every one of the project's own checks passed (13 of 13 steps,
[record](runs/2026-12-26_release_1_1.rst)).
CI (`bash .ci/run` on a clean clone of commit 01f3b2e with an empty HOME) passed all 30 stages in 70 min beside the
slice's sign-off run, and rebuilt both GDS files that the two sign-off runs judged, byte for byte; a clean clone of
commit f7d34c4 (records and documents since) passed all 30 again in 66 min with the same GDS bytes. Since commit
9559565 CI runs its stages in phases of side-by-side lanes: a clean clone of that commit passed all 32 stages in
32 min, beside a sign-off run, and a clean clone of commit 42a2853 in 29 min on an idle machine, both with the
same GDS bytes ([record](runs/2026-12-26_ci_lanes.rst)).
Open engineering items, none of them a sign-off check, are listed under "Open".

## Targets and results

Each figure names the run and the commit that gave it.
Run records are in `runs/`; `runs/runs.csv` lists every layout run and `runs/signoff.csv` the figures of the whole
sign-off runs (`signoff run --record`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, sge_slice | 909 ps, slack not negative | setup +25.4 ps, hold +11.3 ps, every mode and corner | run 2026-12-26_sge_slice_bench_signoff (layout of commit c5a40b5, equal to that of fcb74f9) |
| Core clock, slow corner, sge_top | 909 ps, slack not negative | setup +12.5 ps (SS), hold +4.2 ps (FF), 72 of 72 items | run 2026-12-26_sge_top_bench_signoff (layouts of commit 9ce036e) |
| Die area, sge_slice | at most 34,865 um2 | 32,897 um2 (124.200 x 264.870 um) | run 2026-12-26_sge_slice_bench_signoff (goals) |
| Die area, sge_top | at most 163,003 um2 | 155,160 um2 (557.064 x 278.532 um) | run 2026-12-26_sge_top_bench_signoff (goals) |
| Block throughput (goal row_rate_vs_plan) | at most 1.02 | 0.985 (3.94 cycles per row at LANES 8) in row bursts returned, which run ahead of pooling while the request tables fill. Pooling itself is bounded at 4.00 cycles a row (1.00) | `+test=workload` of sge_top_tb, bench check of CI |
| Slice throughput | 16 cycles per row at LANES 8 | 16.01 | run 2026-12-26_sge_slice_bench_signoff (bench_cycles_per_row) |
| Cells per slice | about 70,000 | 69,943 synthesised, 83,510 standard cells routed | run 2026-12-25_sge_slice_final_signoff (synth_cells), `make measure` |
| Cells at the top | about 30,000 | 26,209 synthesised, 35,816 standard cells routed (2,487 of them hold cells) | run 2026-12-26_sge_top_final_signoff (synth_cells), `make measure` and `make clock-report` on the layouts of commit 9ce036e |
| Utilisation, slice | at least 63% | 66.93% | `make measure` on the slice's layout of commit c5a40b5 (unchanged since) |
| Utilisation, top region | at least 62% | 63.48% (the region includes the outer columns) | `make measure` on the layouts of commit 9ce036e |
| Outline ratio | 2:1 | 2.0000:1 | `make measure` on the layouts of commit 9ce036e |
| Plain channels | at most 12 um, no cells | 11.976 um each, no cells | `make measure` on the layouts of commit 9ce036e |
| SLVT share, all levels | at most 35% of cells | 1.67% (6,182 of 369,856 standard cells) | `make measure` on the layouts of commit 9ce036e |
| Flat timing, top with four slices (func, iso, shift) | slack not negative | func and iso SS setup +10.3 ps, FF hold +10.3 ps; shift SS hold +31.7 ps, FF +10.3 ps; no failing endpoint; budgets from the top's own registers | `make flat-timing` on the layouts of commit 9ce036e |
| IR drop, slice (own share) | 0.6% | VDD_SW 0.46%, VSS 0.44% | run 2026-12-26_sge_slice_bench_signoff |
| IR drop, top | 2.4% | VDD_AO 0.75%, VDD_SW 1.09%, VSS 0.83% | run 2026-12-26_sge_top_bench_signoff |
| Stacked IR drop per rail and slice | 2.4% | VDD_SW 1.50% to 1.55%, VSS 1.13% to 1.26% | `make stacked-ir` on runs 2026-12-25_sge_slice_final_signoff and 2026-12-26_sge_top_final_signoff |
| Coverage, both levels | 90% of lines and branches | pass (sign-off coverage check) | runs 2026-12-26_sge_slice_bench_signoff and 2026-12-26_sge_top_bench_signoff; CI |
| Mutants, slice | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | run 2026-12-26_sge_slice_bench_signoff ([record](runs/2026-12-26_mutants.rst) for the survivors) |
| Mutants, top | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | run 2026-12-26_sge_top_bench_signoff ([record](runs/2026-12-26_mutants.rst) for the survivors) |
| Every crossing matches a clamp in the UPF | all | final top netlist: 912 clamped bits, 0 failures; fails with one clamp taken out | `make clamps-netlist NETLIST_STAGE=final` on the layouts of commit 9ce036e; `clamps-netlist-bad` in CI |
| Four-state isolation test | every top register and output known | pass on the final top netlist from 4 seeds | `make iso-netlist NETLIST_STAGE=final` on the layouts of commit 9ce036e |
| Idle standard-cell power | at most 15% of full gather | whole block 5.7% (12.56 mW against 222.2 mW) | `make idle-power-block` on the layouts of commit 9ce036e ([record](runs/2026-12-26_sge_top_final_signoff.rst); method in [record](runs/2026-12-25_idle_power_block.rst)) |
| Scan chains | 16 a slice of at most 1,400 flops, within 2%; every flop but synchroniser stages | slice 15 of 1,245 and 1 of 1,235; top 8 clk chains of 948 and 1 pclk chain of 81; off the chains only the synchronisers' stages, 2 a slice and 12 at the top | `make check-floorplan`, `make scan-flush NETLIST_STAGE=final` on the layouts of commit 9ce036e ([record](runs/2026-12-25_scan_muxes.rst)) |
| Test points (SCOAP) | where the measures call for them | none called for: clamp enables CC1 2 to 5, root clock-gate enables 2, no flop off the chains at 100 or more | `make scoap` on the synthesised netlists and the placed mux lists ([doc/testability.rst](doc/testability.rst)) |
| Slew, capacitance and fanout, sge_top | Liberty's and the SDC's | pass, 19 of 19 items | run 2026-12-26_sge_top_bench_signoff |


LANES is 8: the plan sets it to the value whose slice synthesis comes nearest 70,000 cells.

## Sign-off of the top

The whole run at commit 01f3b2e on the layouts of commit 9ce036e
([record](runs/2026-12-26_sge_top_bench_signoff.rst); the same figures as run 2026-12-26_sge_top_final_signoff,
[record](runs/2026-12-26_sge_top_final_signoff.rst), before the bench changes):

```
PASS  electrical   19 of 19 items passed
PASS  slack        72 of 72 items passed
PASS  crossings    11 of 11 items passed
PASS  ir           3 of 3 items passed
PASS  clocks       24 of 24 items passed
PASS  drc          3 of 3 items passed
PASS  levels       1 of 1 items passed
figures: ... power_mw=460.54 period_ns=0.909 setup_slack_ns=0.012533 hold_slack_ns=0.004245 ...
SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

Worst slack: setup +12.5 ps at SS (`axr3_arready` into `u_axr3.outstanding[1]`, a read-port input within its port
budget), hold +4.2 ps at FF (`axr1_rid[4]` into `u_axr1.u_r_slice`), 72 of 72 timing items. Port registers lie
within 21.0 ps of the mean clock arrival at SS (at most 45.45 ps). IR drop of the top's own grid: VDD_AO 0.75%,
VDD_SW 1.09%, VSS 0.83%.
How the clock and hold work got there is in
[runs/2026-12-25_sge_top_clock_hold.rst](runs/2026-12-25_sge_top_clock_hold.rst) and
[runs/2026-12-26_sge_top_hold_repair.rst](runs/2026-12-26_sge_top_hold_repair.rst), the scan change in
[runs/2026-12-25_scan_muxes.rst](runs/2026-12-25_scan_muxes.rst), and the rest of the layout in
[runs/2026-12-25_closure.rst](runs/2026-12-25_closure.rst).

## Power

- sge_slice, `+test=workload` at TT: 105.8 mW, of which 54.3 mW are the 14 SRAMs at the specification's figures
  (run 2026-12-25_sge_slice_final_signoff).
- sge_top with four slices at their own run's power: 460.5 mW (run 2026-12-26_sge_top_final_signoff).
- Idle power of the whole block, top and four slices in one netlist run (`make idle-power-block` on the layouts of
  commit 9ce036e): 12.56 mW at idle against 222.2 mW at full gather, 5.7% against 15%. At idle the slices are gated
  off and the top's own cells draw 99.1% of the power, the clock network 28.5%
  ([record](runs/2026-12-26_sge_top_final_signoff.rst); the method in
  [runs/2026-12-25_idle_power_block.rst](runs/2026-12-25_idle_power_block.rst)). The top's own cells idle at 53.3%
  of their own full-gather power in the same run (12.45 against 23.36 mW, DR-15).

## Hand-off

`make handoff` builds, for each level from its final database, into `build/handoff/LEVEL/`: the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners, the routed netlist, SPEF at each corner, the SDC of each
mode with its included files inlined, and `MANIFEST.txt` with each file's sha256, the commit and the layout run.
None of them is committed. Chip integration is described in [doc/integration.rst](doc/integration.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), and the power grid in
[doc/power_grid.rst](doc/power_grid.rst).

## Release 1.1

Release 1.1 rests on commit e18b02b and on its `make signoff` run from a fresh clone with an empty build folder, an
empty HOME and the lock beside it, recorded in [runs/2026-12-26_release_1_1.rst](runs/2026-12-26_release_1_1.rst):
13 of 13 steps passed in 4 h 20 min. Both levels give SIGNOFF PASS with their lock checks (slice 28 checks, top 29),
on GDS files byte for byte those of runs 2026-12-26_sge_slice_bench_signoff and 2026-12-26_sge_top_bench_signoff,
and the scan flush, clamp check, isolation test, flat timing, stacked IR, the whole block's idle power (5.7%), the
layout measurements and the four-state reset test pass on the final netlists and layouts. The hand-off views of
both levels came from this run's layouts (`make handoff`). The commits after it change CI's schedule and stamps,
the README and records, and no design, bench, constraint, layout script or sign-off configuration.

## Release 1.0

Release 1.0 rests on commit 09d5703 and on its `make signoff` run from a fresh clone with an empty build folder,
recorded in [runs/2026-12-25_release.rst](runs/2026-12-25_release.rst).
Both levels give SIGNOFF PASS there: the slice in the run's own order, and the top in a second run in the same
clone, because that commit ran the top first and its `levels` check then had no slice run to read (fixed in commit
569ee11).
The run's own summary reads "11 passed, 2 failed": the top's first run (the `levels` check above) and the per-level
idle-power step, which judged each level alone (the slice idles with its clock on, since its gate is in the top);
the target, the whole block's idle power, is 5.9% on the same layouts, and `make signoff` now runs that step instead
(commit 6bec206). Every other step passed: scan flush, clamp check, isolation test, flat timing, stacked IR, layout
measurements and the four-state reset test.
The hand-off views of both levels came from this run's layouts (`make handoff`).

After the release, the scan work changed both netlists: every reset flop outside the synchronisers joins a chain
through a scan mux, the chains hold up to 1,400 flops, and the slices' reset is held off in `scan_mode` (an RTL
change at the top, see "RTL freeze"). Then the top's clock stage, repair estimates and outline changed to cut its
hold cells (record 2026-12-25_sge_top_clock_hold), and then its hold repair (record
2026-12-26_sge_top_hold_repair). Both levels were laid out again and signed off on the final layouts in the working
tree (runs 2026-12-25_sge_slice_final_signoff and 2026-12-26_sge_top_final_signoff), and the project's own checks
ran on them. The benches then gained the trains and symmetry runs, and both levels were signed off again on the same
layouts (runs 2026-12-26_sge_slice_bench_signoff and 2026-12-26_sge_top_bench_signoff). Release 1.1 is these layouts, rebuilt and signed off from a fresh clone.

## Building

The tools are the installed synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator 5, OpenSTA (`sta`), KLayout's Python module, Python 3 with pytest,
and `signoff`, the project's sign-off command.
`signoff` judges what the project builds and is configured in `signoff/`.
The Murphi protocol models need the Debian package rumur.

| Command | What it does |
|---|---|
| `make test` | What CI runs, in the phases and side-by-side lanes of `TEST_SCHEDULE` in the Makefile (`make stages-bad`: the runner's failing cases): the memories' views, model tests, both benches, coverage and mutants of both levels, `--early` on both synthesised and both placed levels, both levels through detailed routing and GDS, the routed check (router markers, wiring faults, slack against the pending list) and its failing cases, equivalence of both routed levels and the placed top, the layout measurements, and the clamp check, isolation test, scan flush and reset test on the routed netlists, each project check with its failing cases |
| `make bench`, `make mutants` | Both benches on the RTL; coverage and mutants of both levels |
| `make synth-slice`, `make synth-top` | Synthesis at the slow corner |
| `make place-slice`, `make place-top` | Outline, floorplan, grid, scan, placement |
| `make gds-slice`, `make gds-top` | Clock tree, routing, finish and GDS; the slice's timing views, one session a corner |
| `make routed-check`, `make clock-report` | Router markers, wiring faults and slack of both routed levels against the pending list; the top's clock insertion and skew by group |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels in `build/handoff/LEVEL/`, with a manifest |
| `make signoff`, `make signoff-dry` | Both levels from a clean checkout to GDS, both whole sign-off runs and the project's own checks, one summary; the dry run lists the steps |
| `make reset-test`, `make reset-test-bad` | Four-state reset test of both levels on the RTL and a netlist; its failing case |
| `make scoap`, `make scoap-bad` | SCOAP testability measures of the synthesised netlists; the failing cases |
| `make routed-pictures` | Pictures of the routed levels |
| `make equiv-slice`, `make equiv-top` | Equivalence of each level's netlist with the RTL (`NETLIST_STAGE=final` for the routed ones) |
| `make scan-flush`, `make scan-flush-bad` | Scan flush of the slice and of the whole block (the top with the slice's netlist in all four slices), where the slices' own 64 chains must keep their data while the top's chains shift the power controller's flops with ones and zeros; the failing cases (cut chains, slices reset from the power controller) ([record](runs/2026-12-26_scan_flush_block.rst)) |
| `make check-floorplan`, `make check-floorplan-bad` | The placed levels against the floorplan and scan targets (chains, members through the scan muxes, flops off the chains by reason); the failing cases |
| `make clamps-netlist`, `make clamps-netlist-bad`, `make iso-netlist` | Clamp check, its dropped-clamp case, and the isolation test on the top's netlist |
| `make measure`, `make measure-bad` | Utilisation, channels, outline, SLVT share from the final layouts; the failing cases |
| `make flat-timing`, `make flat-timing-bad` | Flat timing of the top with its four slices; the failing cases |
| `make power-sources` | The top's bump feeds for sign-off (writes `signoff/sge_top.power.toml`) |
| `make stacked-ir`, `make stacked-ir-bad` | Stacked IR drop per rail from both levels' sign-off runs; the failing cases |
| `make idle-power` | Idle and full-gather standard-cell power of each level alone, a diagnostic: a slice alone keeps its clock at idle, since its gate is in the top |
| `make idle-power-block`, `make idle-power-block-bad` | Idle and full-gather standard-cell power of the whole block from one netlist run; the failing cases |
| `make model` | Murphi models of the read-port protocol and the reassembly banks (outside CI) |

Build products go to `build/`, which is best made a link to a folder outside the checkout.
One command rebuilds every layout and runs every check from committed files: `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `sge_pkg` holds the sizes and types |
| `tb/` | sge_top_tb and sge_slice_tb, their AXI4 and APB models, generated vectors, SRAM models, unit benches, the isolation and scan benches |
| `model/` | The bit-exact Python reference model and its tests; Murphi models |
| `doc/` | The plan (specification, floorplan and clocking), interface, integration notes, design review, floorplan, power intent and grid, pictures |
| `constraints/` | SDC by level and mode |
| `flow/` | The layout scripts per level and the shared stage library |
| `upf/` | Power intent |
| `signoff/` | Sign-off configurations, the locked limits, the generated bump feeds and the pending list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `mk/` | Make includes of the project's own measurements, flat timing and power scripts |
| `scripts/` | The project's own checks, measurements and pictures |
| `tests/cases/` | Bad and good inputs on which the project's own checks are seen to fail and pass |
| `runs/` | Records of the layout and sign-off runs |

## Closed

- The plan (the specification with floorplan, clocking and derived sizes), the interface with the outcome of
  requests that meet on one resource, integration notes, and the review table DR-1 to DR-26 in `doc/`.
- RTL of every unit at full size: 59 SRAMs (14 per slice, 3 at the top), LANES 8.
- Gate-level runs from random starts: the reset synchronisers are the kit's set/reset flops, so a reset held from
  power-on acts at once in simulation as in silicon; sign-off's gatesim passes at both levels.
- Both levels: SIGNOFF PASS on the layouts with every flop but the synchronisers' stages on a chain, nothing
  waived, and earlier in the release run (commit 09d5703). The slice's IR is 0.46% against 0.6%; the top's grid
  keeps VDD_SW one net on the die, a bump on every site, every rail within its limit at the top and stacked with the
  slice's, no router marker, the clamps kept through the layout flow, and the outer slices' tied inputs on tie cells
  beside them.
- **Scan completeness (DR-22)**: 624 reset flops in each slice and 733 at the top join the chains through an
  `AO22x1` scan mux, and the 86 slice flops that copied a neighbour are scan flops on chains of up to 1,400. Only
  the synchronisers' stages are off the chains. The muxes cost no timing target: both levels pass sign-off's slack
  check with them in ([record](runs/2026-12-25_scan_muxes.rst)).
- **Scan-mode reset (DR-26)**: the slices' reset is held off in `scan_mode`, so the power controller's flops, now on
  the top's chains, can't reset a slice. The top's scan flush runs on the whole block: it shifts the power
  controller's flops with ones and zeros while the four slices' own chains keep their data, and fails on the slice
  chains alone when the slices take their reset from the power controller (`make scan-flush-bad`).
- **Test points**: with the reset flops on the chains the SCOAP figures call for none (clamp enables CC1 2 to 5,
  root clock-gate enables 2, against 436 to 439 and 408 before; [doc/testability.rst](doc/testability.rst)).
- Flat timing of the final layouts in func, iso and shift at SS and FF, with the port budgets from the top's own
  registers, and the whole block's idle power.
- Layout figures from the final layouts, each script seen to fail on bad inputs; CI routes both levels, checks
  them against the pending list and proves both routed levels and the placed top equal to the RTL.
- **Equivalence of the routed top**: the project's own proof passes in 38 s in two steps, the RTL against the
  netlist with the read ports' three clock-gate copies folded into their gate, then that netlist against the routed
  one, which fails if a copy lacks its gate's inputs (run 2026-12-25_sge_top_equiv). The copies, not the hold
  cells, had left the one-step proof undecided after 752 s; no buffer is taken out.
- Clamp check and four-state isolation test on the routed top, scan flush and four-state reset test on the routed
  netlists of both levels, each with its failing case.
- SCOAP measures of the places the plan names, with the placed levels' scan muxes
  ([doc/testability.rst](doc/testability.rst)).
- **Hold share at the top**: 2,487 hold cells, 6.9% of the top's 35,816 cells, against 4,943 (12.9%) and 7,546
  (18.3%) before. The repair times on estimates that follow the extraction rules, the read ports' registers are
  clocked a tree level early (held within 30 ps of the mean arrival on the estimates, against sign-off's 45 ps for
  port registers), the strip is sized at the 62% target with the die rounded up
  ([record](runs/2026-12-25_sge_top_clock_hold.rst)), and hold repair takes the kit's largest delay cell and aims
  only at ends under its margin: the router's padding of ends that met the margin narrowly had put 1,514 cells on
  the extracted wires, up to six on paths that sign-off read at +74.8 ps
  ([record](runs/2026-12-26_sge_top_hold_repair.rst)). Without the padding, sign-off read hold at +0.1 ps on the
  paths from the slices into `u_out`'s input stages (run 2026-12-26_sge_top_hold_signoff), since its extraction
  puts the top's tree 10 ps later there at FF than the router's does; the repair on extracted wires now gives
  those registers 10 ps more margin. About 1,650 of the cells left sit on the read-data inputs, one a pin: their
  budget, 0 ps from the mean clock arrival with the 5% derates on both clock paths, calls for them.
- **Mutant survivors**: slice 28 of 30 and 18 of 20, top 30 of 30 and 19 of 20 (runs
  2026-12-26_sge_slice_bench_signoff and 2026-12-26_sge_top_bench_signoff). Slice survivor 0, an R flow control
  that leaves the bank-0 beat in return stage 1 out of its count, overflows bank 0's write buffer in the slice
  bench's trains run (plan, section Slice testbench); top survivors 21 (`u_slice0` on the falling edge) and 106
  (another order of list reads in `u_slice2`) fail the top bench's symmetry run, which gives the four slices the
  same work and compares their read ports (plan, section Symmetry run). The five left (slice 9, 29, 98, 107 and
  top 96) are argued in the plan's section Equivalent mutants to change no output; sign-off's own proof did not
  decide them in its time ([record](runs/2026-12-26_mutants.rst)).
- **Layout reproducibility**: the GDS carries no timestamps, so a rebuild from a clean checkout gives the GDS that
  sign-off judged; the layout scripts reach the router's own commands only through `tools/router_hooks.tcl` and,
  for the top's hold repair, `tools/router_hold.tcl`.

## Open

Each item says what was seen and what is known of its cause. No sign-off check is open: `signoff/pending` is
empty.

- **Clock tree and hold**: the top's tree is balanced against the slices' own latency, some 550 to 605 ps at SS
  (`make clock-report` on the layouts of commit 9ce036e, one session a corner). 2,487 hold cells remain (6.9% of the
  top's cells), some 1,650 of them one HB4xp67 on each read-data input
  ([record](runs/2026-12-26_sge_top_hold_repair.rst)). Those 1,650 follow from the read-data inputs' budget of
  0 ps minimum input delay: each input's hold counts the 5% derates on both sides of the clock latency, the 8 ps
  uncertainty and the flop's hold time, some 45 ps at FF against the port buffer's and the AO32's 25 to 35 ps. A
  faster tree to the slices' pins was not tried, and by these figures would not remove them: the slices' clock pins
  sit at some 92 ps at FF and their registers at 315 to 337 ps, so with no tree at all above the pins the latency
  would still be some 230 ps and each input would still need some 35 ps (a reasoning on the figures of the two
  records and `make clock-report`, not a run). Read ports
  clocked further ahead of the mean (they lead it by 10 to 22 ps at SS, against sign-off's 45 ps) were not tried
  either; that meets a limit of its own, since the read ports' registers also take `arready`, and the worst setup path at
  sign-off (+12.5 ps) is `axr3_arready` into `u_axr3.outstanding[1]`, which each picosecond of extra lead would cut; input
  port buffers made delay cells would save 500 to 1,000 more cells on the global routes, but broke setup on ports
  with several loads until the next repair, and were left out. The paths from the slices into the top are
  hold-critical at sign-off not through the tree as built (on the router's estimates one such end fell short, and
  the cells that sat there came from the router's padding) but because the router's extraction reads the top's
  clock tree some 10 ps faster at FF than sign-off's does. The flow makes up for it with a margin at that one group
  of ends, measured on one layout; the two extractions were not matched, and the worst hold at sign-off is +4.2 ps.
  Net by net, sign-off reads most nets 5 to 15% lighter than the router, but the top's ten largest clock nets 3 to
  11% heavier ([record](runs/2026-12-26_extraction_compare.rst)).
- **Idle power of the top's own cells (DR-15)**: the whole block meets the target, but the top's own registers keep
  their clock at idle, so the top's own cells idle at 53.3% of their own full-gather power (12.45 against
  23.36 mW, `make idle-power-block` on the layouts of commit 9ce036e). The whole block's run takes about an hour and is not in CI (its failing cases are).
- **Random starts in the RTL bench**: from Verilator's random start with seed 1 (`+verilator+rand+reset+2`) the
  top bench stops at 1 ns on the RTL's assertion `a_no_overflow` in `u_slice3`: the write buffer's count starts at
  5, and the assertion fires at the instant `rst_n` first falls, with no clock edge before it, so the simulator
  judges it as the reset asserts, before its disable acts; on the RTL as sign-off's mutant check reads it,
  seed 2 reports `arvalid not 0 in reset`, since the simulator models an asynchronous reset by its falling edge and
  a synchroniser that starts at 0 gives none. Both fail the bench of commit e34a1f9 the same way; sign-off's
  gate-level runs (three random starts and all ones) pass ([record](runs/2026-12-26_mutants.rst)).
- **Mutant tests that rest on timing**: the trains run reaches the write buffer's limit only with the rows paced
  against the reader's 16 cycles a row, and the symmetry run catches survivor 106 only with the first 24 bags of
  each range at 16 rows; a change of the slice's timing may call for new spacing.
- **Scan muxes rebuilt by repair**: timing repair rebuilt some scan muxes under other names in the routed
  netlists, 8 of 624 in the slice and 13 of 733 at the top (one, in an earlier layout, as an `AO21` and an
  `AOI22`).
  They still shift, and the flush traces chains through each cell's logic, but the muxes are not held as
  dont_touch.
- **Scan limits of the checks**: the SCOAP figures come from the synthesised netlists and leave out the muxes' own
  gates. No ATPG has been run. In the flush's failing case the slices already reset before the top's chains start
  shifting, so that case alone does not show a reset that comes only while the top shifts
  ([record](runs/2026-12-26_scan_flush_block.rst)).
- **Slice reset in capture**: the plan took the slices' reset from `rst_n` in `scan_mode`, so a tester could pulse
  it in capture. That mux failed sign-off's reset crossing check (synthesis added a consensus term), so the slices'
  reset is held off in `scan_mode` instead; a capture can't reset a slice.
- **Release run time**: `make signoff` runs its steps one after the other and took 4 h 20 min for Release 1.1;
  the project's checks (flat timing 46 min, the whole block's idle power 56 min) could run beside the sign-off
  runs, but that was not tried.

## RTL freeze

The RTL was frozen at commit e34d3a8 ("Top: eight scan chains in the clk domain").
Two changes followed, each with its reason. The reset synchronisers became the kit's set/reset flops instantiated
in RTL (`rtl/sge_reset_sync.sv`, commits 7700a0d and 227848c), because the top's gate-level runs from random starts
failed on slice assertions, which sign-off's gatesim check showed (see the closure record). A `scan_mode` bypass at
the synchronisers' outputs went in with it and came out again in 227848c.
The slices' reset at the top is held off in `scan_mode` (`slice_port_rst_n` in `rtl/sge_top.sv`, commit 9b703ec),
because the power controller's flops joined the chains and would otherwise reset a slice in shift (DR-26). Its
first form, a mux to `rst_n` (commit 8ba8d0e), failed sign-off's reset crossing check.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

