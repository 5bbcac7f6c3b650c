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

**Both levels are signed off.** `signoff run signoff/sge_slice.toml --record` gave SIGNOFF PASS on the slice's
layout of commit 4aaa3d3 (28 checks, lock included, run 2026-12-27_sge_slice_signoff at commit 46792df), and
`signoff run signoff/sge_top.toml --record` gave SIGNOFF PASS on the top's layout of commit 46792df with that slice
(29 checks, lock and levels included, run 2026-12-27_sge_top_signoff at commit 51aec12), with nothing in
`signoff/pending`.
Both runs used the working tree's build.
These layouts carry the STATUS snapshot, the index walker that fetches the next range's lists while the current
range issues, the channel columns' supply bumps on VDD_AO and the SRAM derates on the kit's own corner spread, and
their hand-off SDCs stand alone.
CI (`bash .ci/run` on a clean clone of commit 1a74b02 with an empty HOME) rebuilt both GDS files byte for byte
(sha256 `4f7faef7...` for the slice, `b23c0990...` for the top) and passed 33 of its 35 stages in 23 min; the scan
flush and its failing cases failed there on a limit of the chain trace, mended in commit 16e74db.
Clean clones of commits 1a6d204 and 07c9c29 passed all 35 stages in 22 and 21 min with an empty HOME and the same
GDS bytes; the commits after 1a6d204 change records, documents, pictures and generated summaries only.
Figures that time a path through an SRAM or count SRAM power rest on the SRAMs' typical-only views, derated as the
plan's Clocks and modes section gives, and are estimates.
Open engineering items, none of them a sign-off check, are listed under "Open".

## Targets and results

Each figure names the run and the commit that gave it.
Run records are in `runs/`; `runs/runs.csv` lists layout runs and `runs/signoff.csv` the figures of the whole
sign-off runs (`signoff run --record`).
Figures marked (est.) rest on the SRAMs' typical-only views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, sge_slice | 909 ps, slack not negative | setup +41.6 ps, hold +11.2 ps, every mode and corner (est.) | run 2026-12-27_sge_slice_signoff (layout of commit 4aaa3d3) |
| Core clock, slow corner, sge_top | 909 ps, slack not negative | setup +15.4 ps (SS), hold +5.4 ps (FF), 72 of 72 items (est.) | run 2026-12-27_sge_top_signoff (layouts of commit 46792df) |
| SRAM-launched and SRAM-captured paths, SS and FF | slack not negative | slice: launched setup +316.2 ps (SS), hold +75.6 ps (SS); captured setup +147.2 ps (SS), hold +15.5 ps (FF); top: launched setup +137.1 ps (SS), hold +100.5 ps (FF); captured setup +91.1 ps (SS), hold +8.8 ps (FF) (est.) | `make sram-paths` on the layouts of commit 46792df ([record](runs/2026-12-27_sram_derates.rst) for the method and the earlier layouts) |
| Die area, sge_slice | at most 34,865 um2 | 33,045 um2 (124.632 x 265.140 um) | run 2026-12-27_sge_slice_signoff (goals) |
| Die area, sge_top | at most 163,003 um2 | 155,880 um2 (558.360 x 279.180 um) | run 2026-12-27_sge_top_signoff (goals) |
| Block throughput (goal row_rate_vs_plan) | at most 1.02 | 0.985 (3.94 cycles per row at LANES 8) in row bursts returned, which run ahead of pooling while the request tables fill; pooling itself is bounded at 4.00 cycles a row (1.00) | `+test=workload` of sge_top_tb, run 2026-12-27_sge_top_signoff |
| Block rate across range boundaries | 4.08 cycles a row at LANES 8 | 4.00, the workload in three 256-bag descriptors at a round trip of 800 cycles (4.45 before the walker's change) | `+test=latency` of sge_top_tb, run 2026-12-27_sge_top_signoff ([record](runs/2026-12-27_range_lookahead.rst)) |
| Slice throughput | 16 cycles per row at LANES 8 | 16.00; 16.00 across twelve one-bag ranges of 256 rows at a round trip of 400 cycles (goal 16.32, 16.80 before) | run 2026-12-27_sge_slice_signoff (bench_cycles_per_row, `+test=ranges`) |
| STATUS, one state per read | every read | pass: 44 reads through dispatches from idle, none with `inflight` and `drained` together (`00030303` before) | `+test=status` of sge_top_tb, run 2026-12-27_sge_top_signoff |
| Cells per slice | about 70,000 | 70,764 synthesised, 87,699 standard cells routed | run 2026-12-27_sge_slice_signoff (synth_cells), `make measure` |
| Cells at the top | about 30,000 | 26,268 synthesised, 35,928 standard cells routed (2,382 of them hold cells) | run 2026-12-27_sge_top_signoff (synth_cells), `make measure` and `make clock-report` on the layouts of commit 46792df |
| Utilisation, slice | at least 63% | 67.60% | `make measure` on the layouts of commit 46792df |
| Utilisation, top region | at least 62% | 62.71% (the region includes the outer columns) | `make measure` on the layouts of commit 46792df |
| Outline ratio | 2:1 | 2.0000:1 | `make measure` on the layouts of commit 46792df |
| Plain channels | at most 12 um, no cells | 11.976 um each, no cells | `make measure` on the layouts of commit 46792df |
| SLVT share, all levels | at most 35% of cells | 2.38% (9,221 of 386,724 standard cells) | `make measure` on the layouts of commit 46792df |
| Flat timing, top with four slices (func, iso, shift) | slack not negative | func and iso SS setup +14.6 ps, FF hold +8.7 ps; shift SS hold +25.4 ps, FF +8.7 ps; no failing endpoint; budgets from the top's own registers (est.) | `make flat-timing` on the layouts of commit 46792df |
| IR drop, slice (own share) | 0.6% | VDD_SW 0.45%, VSS 0.38% (est.) | run 2026-12-27_sge_slice_signoff |
| IR drop, top | 2.4% | VDD_AO 1.11%, VDD_SW 1.14%, VSS 0.81% (est.) | run 2026-12-27_sge_top_signoff |
| Stacked IR drop per rail and slice | 2.4% | VDD_SW 1.58% to 1.59%, VSS 1.09% to 1.19% (est.) | `make stacked-ir` on runs 2026-12-27_sge_slice_signoff and 2026-12-27_sge_top_signoff |
| Supply bumps | VDD_SW with VSS over the slices, VDD_AO with VSS elsewhere | 13 VDD_AO (north row, spine, both channel columns), 20 VDD_SW, 33 VSS | `make power-sources` on the layouts of commit 46792df ([doc/power_grid.rst](doc/power_grid.rst)) |
| Coverage, both levels | 90% of lines and branches | pass (sign-off coverage check) | runs 2026-12-27_sge_slice_signoff and 2026-12-27_sge_top_signoff |
| Mutants, slice | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | run 2026-12-27_sge_slice_signoff |
| Mutants, top | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | run 2026-12-27_sge_top_signoff |
| Every crossing matches a clamp in the UPF | all | final top netlist: 912 clamped bits, 0 failures; fails with one clamp taken out | `make clamps-netlist NETLIST_STAGE=final` on the layouts of commit 46792df; `clamps-netlist-bad` in CI |
| Four-state isolation test | every top register and output known | pass on the final top netlist from 4 seeds | `make iso-netlist NETLIST_STAGE=final` on the layouts of commit 46792df |
| Idle standard-cell power | at most 15% of full gather | whole block 5.6% (12.46 mW against 224.2 mW) | `make idle-power-block` on the layouts of commit 46792df (method in [record](runs/2026-12-25_idle_power_block.rst)) |
| Scan chains | 16 a slice of at most 1,400 flops, within 2%; every flop but synchroniser stages | slice 16 of 1,249 to 1,251; top 8 clk chains of 946 to 949 and 1 pclk chain of 81; off the chains only the synchronisers' stages, 2 a slice and 12 at the top | `make check-floorplan`, `make scan-flush NETLIST_STAGE=final` on the layouts of commit 46792df |
| Test points (SCOAP) | where the measures call for them | none called for: no point at or over 100 behind a flop off the chains, a clamp enable or a root clock gate | `make scoap` on the synthesised netlists and placed mux lists of commit 46792df ([doc/testability.rst](doc/testability.rst)) |
| Slew, capacitance and fanout, sge_top | Liberty's and the SDC's | pass, 19 of 19 items | run 2026-12-27_sge_top_signoff |

LANES is 8: the plan sets it to the value whose slice synthesis comes nearest 70,000 cells.

## Sign-off of the top

The whole run at commit 51aec12 on the layouts of commit 46792df
([record](runs/2026-12-27_sge_top_signoff.rst)):

```
PASS  electrical   19 of 19 items passed, 376 s
PASS  slack        72 of 72 items passed, 382 s
        note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
PASS  crossings    11 of 11 items passed, 388 s
PASS  ir           3 of 3 items passed, 783 s
PASS  clocks       24 of 24 items passed, 1062 s
PASS  mutants      2 of 2 items passed, 1895 s
PASS  drc          3 of 3 items passed, 2213 s
PASS  levels       1 of 1 items passed, 0 s
figures: ... power_mw=464.1 period_ns=0.909 setup_slack_ns=0.015405 hold_slack_ns=0.005354 ... row_rate_vs_plan=0.985
SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

Worst slack: setup +15.4 ps at SS (`u_out.fill` into `u_out.aw_event_trk[0]`), hold +5.4 ps at FF (`axr1_rid[0]`
into `u_axr1.u_r_slice`, a read-port input within its port budget), 72 of 72 timing items. Port registers lie
within 26.9 ps of the mean clock arrival at SS (at most 45.45 ps). The slice's run
([record](runs/2026-12-27_sge_slice_signoff.rst)) reads its worst setup at +41.6 ps on the walker's index start
address and its worst hold at +11.2 ps on a scan input.

## Power

- sge_slice, `+test=workload` at TT: 106.7 mW (est.), with its 14 SRAMs at the specification's figures (run
  2026-12-27_sge_slice_signoff).
- sge_top with four slices at their own run's power: 464.1 mW (est., run 2026-12-27_sge_top_signoff).
- Idle power of the whole block, top and four slices in one netlist run (`make idle-power-block` on the layouts of
  commit 46792df): 12.46 mW at idle against 224.2 mW at full gather, 5.6% against 15%. At idle the slices are gated
  off and the top's own cells draw 98.9% of the power, the clock network 26.9%. The top's own cells idle at 53.4% of
  their own full-gather power (12.32 against 23.07 mW, DR-15).

## Hand-off

`make handoff` builds, for each level from its final database, into `build/handoff/LEVEL/`: the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners, the routed netlist, SPEF at each corner, an SDC for each
mode and corner with its included files inlined and its port budgets' reference registers named (sourcing nothing
outside the hand-off, checked by `scripts/check_handoff_sdc.py`), and `MANIFEST.txt` with each file's sha256, the
commit, the layout run and each reference register's clock latency. None of them is committed. At commit 7bef9e4
on the layouts of commit 46792df it gave 6 slice and 9 top SDC files, each standing alone, and a clock latency of
520.4, 369.6 and 283.4 ps for `clk` and 149.6, 102.8 and 76.3 ps for `pclk` at SS, TT and FF, which the chip's
tree must meet at the AXI4 and APB partners. Chip integration is described in
[doc/integration.rst](doc/integration.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and
the power grid in [doc/power_grid.rst](doc/power_grid.rst).

## Releases

Release 1.1 (commit e18b02b, [record](runs/2026-12-26_release_1_1.rst)) and Release 1.0 (commit 09d5703,
[record](runs/2026-12-25_release.rst)) are `make signoff` runs from a fresh clone with an empty build folder, on
earlier layouts. The layouts of commit 46792df have not had such a run: they were signed off in the working tree's
build, and CI's clean clone rebuilt their GDS byte for byte.

## Building

The tools are the installed synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator 5, OpenSTA (`sta`), KLayout's Python module, Python 3 with pytest,
and `signoff`, the project's sign-off command.
`signoff` judges what the project builds and is configured in `signoff/`.
The Murphi protocol models need the Debian package rumur.

| Command | What it does |
|---|---|
| `make test` | What CI runs, in the phases and side-by-side lanes of `TEST_SCHEDULE` in the Makefile (`make stages-bad`: the runner's failing cases): the memories' views, model tests, both benches, both benches at LANES 16, coverage and mutants of both levels, `--early` on both synthesised and both placed levels, both levels through detailed routing and GDS, the routed check (router markers, wiring faults, slack against the pending list) and its failing cases, equivalence of both routed levels and the placed top, the layout measurements, the clamp check, isolation test, scan flush and reset test on the routed netlists, the SRAM derates against the kit's spread, and each project check's failing cases (36 stages) |
| `make bench`, `make mutants` | Both benches on the RTL; coverage and mutants of both levels |
| `make bench-lanes16` | Both benches built at LANES 16 in both simulators: the rates across range boundaries, then every other run but the symmetry run |
| `make synth-slice`, `make synth-top` | Synthesis at the slow corner |
| `make place-slice`, `make place-top` | Outline, floorplan, grid, scan, placement |
| `make gds-slice`, `make gds-top` | Clock tree, routing, finish and GDS; the slice's timing views, one session a corner |
| `make routed-check`, `make clock-report` | Router markers, wiring faults and slack of both routed levels against the pending list; the top's clock insertion and skew by group |
| `make handoff`, `make handoff-sdc-bad` | GDS, LEF, Liberty and SPEF per corner, netlist, and an SDC per mode and corner that names its reference registers and sources nothing outside the hand-off, for both levels in `build/handoff/LEVEL/`, with a manifest; the SDC check's failing cases |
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
| `make sram-derates`, `make sram-derates-bad`, `make sram-paths` | The kit's TT-to-SS and TT-to-FF spread over the routed levels' cells, held against the SRAM derates of the constraints, and its failing case; the slack of SRAM-launched and SRAM-captured paths of each level at SS and FF |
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
- Both levels: SIGNOFF PASS on the layouts of commit 46792df with every flop but the synchronisers' stages on a
  chain, nothing waived. The top's grid keeps VDD_SW one net on the die, a bump on every site, every rail within its
  limit at the top and stacked with the slice's, no router marker, and the clamps kept through the layout flow.
- **STATUS snapshot**: `inflight` and `slice_busy` are taken a cycle late, in step with `drained` and
  `queue_count`, and `slice_busy` reads 0 from the first cycle the clamps close (commit 0f8cc24). The top bench's
  status run reads STATUS back to back through dispatches from idle and checks each read as one state of the block;
  it read `00030303` on the RTL before (record
  [2026-12-27_status_and_boundary_tests](runs/2026-12-27_status_and_boundary_tests.rst)).
- **Range boundaries**: the walker fetches the next range's lists once the current range's lists are in, while the
  decoder still issues the current range's items, and the row reads stay in range order (commit 2a677e2). The first
  twelve ranges of the slice bench's ranges run and the top bench's first 256-bag set fail on the RTL before and pass
  now, at LANES 8 up to a round trip of 952 cycles and at LANES 16 at 100 and 400 (the slice) and 50 to 440 (the
  top); at 440 the slice's first set reads a row every 8.18 cycles against 8.16
  ([record](runs/2026-12-27_range_lookahead.rst)).
- **Channel bumps on VDD_AO**: the supply sites over the two plain channels are VDD_AO on full-height VDD_AO M9
  straps, with VDD_SW crossing the channels without a via, as the requirements and the plan give them.
- **SRAM derates**: every corner scales the SRAMs' delays by 1.73 late and 0.54 early and their setup and hold
  times by 1.73, the kit's widest TT-to-SS and TT-to-FF spread over the routed levels' cells with the 5% on top
  (`make sram-derates`, which fails on the earlier 10% derate), and every SRAM path meets at SS and FF
  ([record](runs/2026-12-27_sram_derates.rst)).
- **Hand-off SDCs**: one per mode and corner, naming the resolved reference registers and sourcing nothing outside
  the hand-off; `make handoff-sdc-bad` shows the check failing on the earlier form.
- **Read ports above the mirrored slices**: their ports run east to west, so each lies above its slice pin; in the
  unmirrored order every read-data bit of `u_slice2` crossed the others over the north strip and global routing
  overflowed there on the new outline.
- Gate-level runs from random starts: the reset synchronisers are the kit's set/reset flops, so a reset held from
  power-on acts at once in simulation as in silicon; sign-off's gatesim passes at both levels.
- **Scan completeness (DR-22)** and **scan-mode reset (DR-26)**: 662 reset flops in each slice and 738 at the top
  join the chains through a scan mux, only the synchronisers' stages are off the chains, and the slices' reset is
  held off in `scan_mode`. The top's scan flush runs on the whole block, and since commit 16e74db its chain trace
  simulates each bit's whole cone, so it follows a scan mux that repair rebuilt with two paths from the previous
  member (42 of the top's 738 muxes were rebuilt under other names). `make scan-flush-bad` still fails the cut
  chains and the slices reset from the power controller.
- **Test points**: the SCOAP figures call for none ([doc/testability.rst](doc/testability.rst)).
- Flat timing of the final layouts in func, iso and shift at SS and FF, with the port budgets from the top's own
  registers, and the whole block's idle power.
- Layout figures from the final layouts, each script seen to fail on bad inputs; CI routes both levels, checks
  them against the pending list and proves both routed levels and the placed top equal to the RTL.
- Clamp check and four-state isolation test on the routed top, scan flush and four-state reset test on the routed
  netlists of both levels, each with its failing case.
- **Mutant survivors**: slice 29 of 30 and 18 of 20, top 30 of 30 and 17 of 20. The six left (slice 11, 99 and 109,
  top 97, 98 and 109) are argued in the plan's section Equivalent mutants to change no output; sign-off's own proof
  did not decide them in its time.
- **Layout reproducibility**: the GDS carries no timestamps, so a rebuild from a clean checkout gives the GDS that
  sign-off judged; the layout scripts reach the router's own commands only through `tools/router_hooks.tcl` and,
  for the top's hold repair, `tools/router_hold.tcl`.

## Open

Each item says what was seen and what is known of its cause. No sign-off check is open: `signoff/pending` is
empty.

- **Short ranges**: the walker fetches one range ahead, so a range whose items issue in less than about two list
  round trips still waits at its end. At LANES 8, 48 ranges of one 16-row bag give a row every 15.92 cycles at a
  round trip of 100 cycles, 28.49 at 200 and 53.65 at 400 (61 before), against 16
  ([record](runs/2026-12-27_range_lookahead.rst)). The top bench's latency run now queues descriptors of four 48-row
  bags, one a slice, at a round trip of 400 cycles, and fails on this RTL at 18.53 to 18.66 cycles a row against
  16.32, so sign-off's bench check of the top fails until the walker is mended
  ([record](runs/2026-12-27_lanes16_and_short_range_tests.rst)).
- **STATUS slice_busy**: the status run checks that `slice_busy` reads 0 while `drained` or `iso_en` is 1, but that
  check did not fail on the RTL before the mend, so the registering of `slice_busy` has no test that fails without
  it; only the `inflight` part is shown by a failing test. By reasoning on the RTL, a slice's `busy` rises only some
  cycles after the dispatch that already cleared `drained`, so the earlier form may give no inconsistent word at all.
- **LANES 16**: `make bench-lanes16` builds both benches at LANES 16. On this RTL the slice's ranges run fails on
  its three-byte set (9.56 cycles a row at a round trip of 400 against 8.16), and the top's latency run (2.046
  against 2.04 on its three-byte 256-bag set, 9.26 to 10.60 on four-bag descriptors against 8.16) and backpressure
  run (2.24 against 2.12) fail on the same range boundaries. The symmetry run is left out, since at this width its
  bags of 6 to 8 rows let the write port hold the slices back, which the run rules out. Gate-level runs at LANES 16
  were not made ([record](runs/2026-12-27_lanes16_and_short_range_tests.rst)).
- **SRAM views**: the SRAMs have typical views only, so every figure marked (est.) rests on the derates above and
  not on characterised SS and FF views. The derated slice adds some 3,300 hold cells in front of its SRAMs
  ([record](runs/2026-12-27_sram_derates.rst)).
- **Clock tree and hold**: 2,382 hold cells remain at the top (6.6% of its cells). On the earlier layouts some 1,650
  of them sat on the read-data inputs, one a pin, and they were not counted on this one: such an input's budget of
  0 ps minimum input delay, with the 5% derates on both sides of some 300 ps of clock latency at FF, the 8 ps
  uncertainty and the flop's hold time, asks more than the port buffer and the clamp give
  ([record](runs/2026-12-26_sge_top_hold_repair.rst)). The router's extraction reads the top's clock tree some 8 to
  9 ps faster than sign-off's (mean `clk` arrival 520.4 against 529.4 ps at SS), which the flow covers with a
  margin at the registers that take the slices' results; the two extractions were not matched, and the worst hold
  at sign-off is +5.4 ps ([record](runs/2026-12-26_extraction_compare.rst)).
- **VDD_AO drop**: with the channel columns on VDD_AO the top's VDD_AO drop rose from 0.75% to 1.11%, at a buffer in
  the north strip above `u_slice2`; the same layout also moved the read-port registers there, and the two changes
  were not separated.
- **Idle power of the top's own cells (DR-15)**: the whole block meets the target, but the top's own registers keep
  their clock at idle, so the top's own cells idle at 53.4% of their own full-gather power (12.32 against
  23.07 mW, `make idle-power-block` on the layouts of commit 46792df). The whole block's run takes about half an
  hour and is not in CI (its failing cases are).
- **Random starts in the RTL bench**: from Verilator's random start with seed 1 (`+verilator+rand+reset+2`) the
  top bench stops at 1 ns on the RTL's assertion `a_no_overflow` in `u_slice3`, which fires at the instant `rst_n`
  first falls, before its disable acts; seed 2 reports `arvalid not 0 in reset`, since the simulator models an
  asynchronous reset by its falling edge and a synchroniser that starts at 0 gives none. Sign-off's gate-level
  runs (three random starts and all ones) pass ([record](runs/2026-12-26_mutants.rst)).
- **Mutant tests that rest on timing**: the trains run reaches the write buffer's limit only with the rows paced
  against the reader's 16 cycles a row, and the symmetry run catches another order of list reads only with the
  first 24 bags of each range at 16 rows; a change of the slice's timing may call for new spacing.
- **Scan muxes rebuilt by repair**: timing repair rebuilt 7 of 662 scan muxes in the slice and 42 of 738 at the top
  under other names; they still shift, and the flush follows them, but the muxes are not held as dont_touch.
- **Scan limits of the checks**: the SCOAP figures come from the synthesised netlists and leave out the muxes' own
  gates. No ATPG has been run. In the flush's failing case the slices already reset before the top's chains start
  shifting, so that case alone does not show a reset that comes only while the top shifts
  ([record](runs/2026-12-26_scan_flush_block.rst)). A capture can't reset a slice, because its reset is held off in
  `scan_mode`.
- **No release run of these layouts**: `make signoff` from a fresh clone (4 h 20 min for Release 1.1) was not run
  on commit 46792df or later; the layouts were signed off in the working tree's build.

## RTL changes after the freeze

The RTL was frozen at commit e34d3a8 ("Top: eight scan chains in the clk domain").
Each later change names its reason in its commit: the reset synchronisers as the kit's set/reset flops (commits
7700a0d and 227848c, gate-level runs from random starts), the slices' reset held off in `scan_mode` (commit
9b703ec, DR-26), the STATUS snapshot (commit 0f8cc24, the status run) and the walker's lookahead (commit 2a677e2,
the ranges run and the latency run).
