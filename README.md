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

**Both levels are signed off** on the layouts of commit 1af8aed, as Release 1.3
([record](runs/2026-12-27_release_1_3.rst)). `make signoff` in a fresh clone of commit 5232fc6 with an empty build
folder passed all 13 of its steps: it rebuilt both levels from synthesis to GDS and the hand-off views, gave
SIGNOFF PASS in both whole sign-off runs (28 checks for the slice and 29 for the top, the lock included and the
top's levels check resting on the slice's run, nothing in `signoff/pending`) and passed every project check it runs.
Commit 5232fc6 carries the two-bag result buffer at LANES 16, which leaves both synthesised netlists at LANES 8
byte for byte those of commit 1af8aed, so the rebuild gave the same layouts: both GDS files are byte for byte those
of Release 1.2 and of the working tree's build (sha256 `0f6b6350...` for the slice, `4a42f9bb...` for the top).
These layouts carry the walker that holds four ranges, one a track, and fetches each range's lists as early as
its buffers allow.
CI (`bash .ci/run` on a clean clone of commit 5232fc6 with an empty HOME) passed 36 of 36 stages in 30 min and
rebuilt both GDS files byte for byte; the commits after it change documents and records only.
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
| Core clock, slow corner, sge_slice | 909 ps, slack not negative | setup +38.1 ps (SS), hold +10.1 ps, every mode and corner (est.) | Release 1.3, slice run (layout of commit 1af8aed) |
| Core clock, slow corner, sge_top | 909 ps, slack not negative | setup +21.0 ps (SS), hold +6.6 ps (FF), 72 of 72 items (est.) | Release 1.3, top run (layouts of commit 1af8aed) |
| SRAM-launched and SRAM-captured paths, SS and FF | slack not negative | slice: launched setup +297.6 ps (SS), hold +92.6 ps (SS); captured setup +104.7 ps (SS), hold +17.7 ps (FF); top: launched setup +63.6 ps (SS), hold +111.4 ps (FF); captured setup +78.4 ps (SS), hold +8.6 ps (FF) (est.) | `make sram-paths` on the layouts of commit 1af8aed ([record](runs/2026-12-27_sram_derates.rst) for the method) |
| Die area, sge_slice | at most 34,865 um2 | 33,912 um2 (126.360 x 268.380 um) | Release 1.3, slice run (goals) |
| Die area, sge_top | at most 163,003 um2 | 159,278 um2 (564.408 x 282.204 um) | Release 1.3, top run (goals) |
| Block throughput (goal row_rate_vs_plan) | at most 1.02 | 0.985 (3.94 cycles per row at LANES 8) in row bursts returned, which run ahead of pooling while the request tables fill; pooling itself is bounded at 4.00 cycles a row (1.00) | `+test=workload` of sge_top_tb, Release 1.3 top run |
| Block rate across range boundaries | 4.08 cycles a row at LANES 8; 2.04 at LANES 16 | 4.000, the workload in three 256-bag descriptors at a round trip of 800 cycles; 2.020 and 2.023 at LANES 16 and 400 cycles (2.046 before on the three-byte set); with the same bag sizes on every slice 2.021 at each of eleven round trips from 50 to 440 cycles (2.036 to 2.041 with the one-bag result buffer) | `+test=latency` of sge_top_tb, Release 1.3 top run; `make bench-lanes16` at commit 11622b4 ([record](runs/2026-12-27_four_range_walker.rst), [record](runs/2026-12-27_lanes16_drain.rst)) |
| Fall of `rready` with a beat waiting | at most 12 cycles (interface, List reads) | 3 cycles at most in every bench run at both widths | `make bench` and `make bench-lanes16` at commit 11622b4 ([record](runs/2026-12-27_lanes16_drain.rst)) |
| Slice throughput | 16 cycles per row at LANES 8, 8 at LANES 16 | 16.00; both sets of the ranges run 16.00 at a round trip of 400 cycles (goal 16.32); at LANES 16 8.09 and 8.10 (goal 8.16, 9.56 before); four-bag descriptors of 48 rows at 400 cycles 16.02 on every port (18.53 to 18.66 before) | Release 1.3 slice run (bench_cycles_per_row, `+test=ranges`), `+test=latency` of the top, `make bench-lanes16` |
| STATUS, one state per read | every read | pass: 44 reads through dispatches from idle, none with `inflight` and `drained` together (`00030303` before) | `+test=status` of sge_top_tb, Release 1.3 top run |
| Cells per slice | about 70,000 | 73,621 synthesised, 91,462 standard cells routed | Release 1.3 slice run (synth_cells), `make measure` |
| Cells at the top | about 30,000 | 26,268 synthesised, 35,462 standard cells routed (2,170 of them hold cells) | Release 1.3 top run (synth_cells), `make measure` and `make clock-report` on the layouts of commit 1af8aed |
| Utilisation, slice | at least 63% | 67.82% | `make measure` in Release 1.3 |
| Utilisation, top region | at least 62% | 63.05% (the region includes the outer columns) | `make measure` in Release 1.3 |
| Outline ratio | 2:1 | 2.0000:1 | `make measure` in Release 1.3 |
| Plain channels | at most 12 um, no cells | 11.976 um each, no cells | `make measure` in Release 1.3 |
| SLVT share, all levels | at most 35% of cells | 2.98% (11,946 of 401,310 standard cells) | `make measure` in Release 1.3 |
| Flat timing, top with four slices (func, iso, shift) | slack not negative | func and iso SS setup +8.4 ps, hold +29.2 ps; FF hold +8.6 ps; shift SS hold +25.5 ps, FF +8.6 ps; no failing endpoint; budgets from the top's own registers (est.) | `make flat-timing` in Release 1.3 |
| IR drop, slice (own share) | 0.6% | VDD_SW 0.41%, VSS 0.40% (est.) | Release 1.3 slice run |
| IR drop, top | 2.4% | VDD_AO 0.92%, VDD_SW 1.06%, VSS 1.10% (est.) | Release 1.3 top run |
| Stacked IR drop per rail and slice | 2.4% | VDD_SW 1.46% to 1.47%, VSS 1.11% to 1.20% (est.) | `make stacked-ir` in Release 1.3 |
| Supply bumps | VDD_SW with VSS over the slices, VDD_AO with VSS elsewhere | 13 VDD_AO (north row, spine, both channel columns), 20 VDD_SW, 33 VSS | `make power-sources` on the layouts of commit 1af8aed ([doc/power_grid.rst](doc/power_grid.rst)) |
| Coverage, both levels | 90% of lines and branches | pass (sign-off coverage check) | Release 1.3 runs |
| Mutants, slice | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | Release 1.3 slice run |
| Mutants, top | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | Release 1.3 top run |
| Every crossing matches a clamp in the UPF | all | final top netlist: 912 clamped bits, 0 failures; fails with one clamp taken out | `make clamps-netlist NETLIST_STAGE=final` in Release 1.3; `clamps-netlist-bad` in CI |
| Four-state isolation test | every top register and output known | pass on the final top netlist from 4 seeds | `make iso-netlist NETLIST_STAGE=final` in Release 1.3 |
| Idle standard-cell power | at most 15% of full gather | whole block 5.4% (12.35 mW against 230.8 mW) | `make idle-power-block` in Release 1.3 (method in [record](runs/2026-12-25_idle_power_block.rst)) |
| Scan chains | 16 a slice of at most 1,400 flops, within 2%; every flop but synchroniser stages | slice 16 of 1,293 to 1,304; top 8 clk chains of 946 to 949 and 1 pclk chain of 81; off the chains only the synchronisers' stages, 2 a slice and 12 at the top | `make check-floorplan` on the layouts of commit 1af8aed, `make scan-flush NETLIST_STAGE=final` in Release 1.3 |
| Test points (SCOAP) | where the measures call for them | none called for: no point at or over 100 behind a flop off the chains, a clamp enable or a root clock gate | `make scoap` on the synthesised netlists and placed mux lists of commit 1af8aed ([doc/testability.rst](doc/testability.rst)) |
| Slew, capacitance and fanout, sge_top | Liberty's and the SDC's | pass, 19 of 19 items | Release 1.3 top run |

LANES is 8: the plan sets it to the value whose slice synthesis comes nearest 70,000 cells.

## Sign-off of the top

The whole run of Release 1.3 at commit 5232fc6 on the layouts of commit 1af8aed
([record](runs/2026-12-27_release_1_3.rst)):

```
PASS  electrical   19 of 19 items passed, 367 s
PASS  slack        72 of 72 items passed, 384 s
PASS  crossings    11 of 11 items passed, 393 s
PASS  rtl          6 of 6 items passed, 407 s
PASS  gatesim      24 of 24 items passed, 786 s
PASS  clocks       24 of 24 items passed, 1065 s
PASS  mutants      2 of 2 items passed, 2034 s
PASS  levels       1 of 1 items passed, 0 s
figures: ... power_mw=470.43 period_ns=0.909 setup_slack_ns=0.021011 hold_slack_ns=0.006635 ... row_rate_vs_plan=0.985
SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

Worst slack: setup +21.0 ps at SS (`axr0_rvalid` into `u_axr0.outstanding[5]`, a read-port input within its port
budget), hold +6.6 ps at FF, 72 of 72 timing items. Port registers lie within 30.2 ps of the mean clock arrival at
SS (at most 45.45 ps). The slice's run reads its worst setup at +38.1 ps inside the adder (`u_adder.g_lane[7]`) and
its worst hold at +10.1 ps.

## Power

- sge_slice, `+test=workload` at TT: 108.4 mW (est.), with its 14 SRAMs at the specification's figures (Release 1.3
  slice run).
- sge_top with four slices at their own run's power: 470.4 mW (est., Release 1.3 top run).
- Idle power of the whole block, top and four slices in one netlist run (`make idle-power-block` in Release 1.3):
  12.35 mW at idle against 230.8 mW at full gather, 5.4% against 15%. At idle the slices are gated off and the
  top's own cells draw 98.4% of the power, the clock network 27.2%. The top's own cells idle at 53.2% of their own
  full-gather power (12.15 against 22.85 mW, DR-15).

## Hand-off

`make handoff` builds, for each level from its final database, into `build/handoff/LEVEL/`: the GDS, the LEF
abstract, Liberty at the slow, typical and fast corners, the routed netlist, SPEF at each corner, an SDC for each
mode and corner with its included files inlined and its port budgets' reference registers named (sourcing nothing
outside the hand-off, checked by `scripts/check_handoff_sdc.py`), and `MANIFEST.txt` with each file's sha256, the
commit, the layout run and each reference register's clock latency. None of them is committed. In Release 1.3
(commit 5232fc6) it gave 6 slice and 9 top SDC files, each standing alone, and a clock latency of 563.8, 406.0 and
314.6 ps for `clk` and 163.4, 114.0 and 85.8 ps for `pclk` at SS, TT and FF, which the chip's tree must meet at the
AXI4 and APB partners. Chip integration is described in
[doc/integration.rst](doc/integration.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and
the power grid in [doc/power_grid.rst](doc/power_grid.rst).

## Releases

Release 1.3 ([record](runs/2026-12-27_release_1_3.rst)) is `make signoff` in a fresh clone of commit 5232fc6 with an
empty build folder, all 13 steps passing; it signs off the layouts of commit 1af8aed, which that commit rebuilds
byte for byte. Release 1.2 ([record](runs/2026-12-27_release_1_2.rst)) was `make signoff` in a fresh clone of commit
1af8aed and the two whole sign-off runs made again in that clone at commits 298c333 (slice) and ba5fe94 (top).
Release 1.1 (commit e18b02b, [record](runs/2026-12-26_release_1_1.rst)) and Release 1.0
(commit 09d5703, [record](runs/2026-12-25_release.rst)) were single `make signoff` runs on earlier layouts.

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
| `make bench-lanes16` | Both benches built at LANES 16 in both simulators: the rates across range boundaries, then every other run |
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
- Both levels: SIGNOFF PASS on the layouts of commit 1af8aed with every flop but the synchronisers' stages on a
  chain, nothing waived. The top's grid keeps VDD_SW one net on the die, a bump on every site, every rail within its
  limit at the top and stacked with the slice's, no router marker, and the clamps kept through the layout flow.
- **STATUS snapshot**: `inflight` and `slice_busy` are taken a cycle late, in step with `drained` and
  `queue_count`, and `slice_busy` reads 0 from the first cycle the clamps close (commit 0f8cc24). The top bench's
  status run reads STATUS back to back through dispatches from idle and checks each read as one state of the block;
  it read `00030303` on the RTL before (record
  [2026-12-27_status_and_boundary_tests](runs/2026-12-27_status_and_boundary_tests.rst)).
- **Range boundaries at both widths and for short ranges**: the walker holds up to four ranges, one a track, reads
  each range's offsets as soon as it takes it, fetches the next range's index bytes once the current range's are
  all requested, keeps up to 16 list reads outstanding spaced at the list FIFO's drain rate, and keeps the row reads
  in range order (commits 9ec6f61 and c4045b4). The tests that failed on the earlier walker pass: the slice's ranges
  run at LANES 16 (three-byte set 8.10 against 8.16, 9.56 before), the top's latency run at LANES 16 (four-bag
  descriptors of 112 and 176 rows 8.08 to 8.09, 9.26 to 10.60 before; three-byte 256-bag set 2.023 against 2.04)
  and at LANES 8 (four-bag descriptors of 48 rows at a round trip of 400, 16.02 against 16.32, 18.53 to 18.66
  before). At the longest round trips the tables hide, the ranges run gives 16.00 at 952 cycles at LANES 8 and
  8.09 to 8.10 at 440 at LANES 16, with the memory in AR order and with list bursts first
  ([record](runs/2026-12-27_four_range_walker.rst)).
- **Drain at LANES 16**: there a bag leaves the accumulator's read port free for exactly the eight reads of its
  drain, so the result buffer holds two bags and the drain fills one while the other waits for the chain (commit
  096a7ff). The latency run's set with the same bag sizes on every slice gives 2.021 cycles a row at each of eleven
  round trips from 50 to 440 cycles; with the one-bag buffer it gave 2.036 to 2.041 and failed at nine of them, and
  the symmetry run failed at LANES 16 too. LANES 8 keeps one bag, and both synthesised netlists are byte for byte
  those of the layouts of commit 1af8aed ([record](runs/2026-12-27_lanes16_drain.rst)).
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
- **Mutant survivors**: of the Release 1.3 runs' survivors (the table gives the counts), slice 11, 91, 97 and 109
  and top 98 are argued in the plan's section Equivalent mutants to change no output, since sign-off's own proof
  did not decide them in its time; the others are listed under Open.
- **Layout reproducibility**: the GDS carries no timestamps, so a rebuild from a clean checkout gives the GDS that
  sign-off judged; the layout scripts reach the router's own commands only through `tools/router_hooks.tcl` and,
  for the top's hold repair, `tools/router_hold.tcl`.

## Open

Each item says what was seen and what is known of its cause. No sign-off check is open: `signoff/pending` is
empty.

- **Short ranges near the track bound**: four tracks keep a slice busy only while a descriptor's life stays under
  four ranges of pooling. At LANES 8 and a round trip of 400 cycles, 48-row ranges give 16.02 cycles a row
  (checked), 32-row ranges 16.47 to 16.61 where four tracks allow some 16.2, and 16-row ranges 26.18 to 27.15 where
  they allow some 27.8; at 200 cycles 16-row ranges give 19.18 to 20.33 against some 18.9. The last few percent
  above the bound were not traced ([record](runs/2026-12-27_four_range_walker.rst)).
- **STATUS slice_busy**: the status run checks that `slice_busy` reads 0 while `drained` or `iso_en` is 1, but that
  check did not fail on the RTL before the mend, so the registering of `slice_busy` has no test that fails without
  it; only the `inflight` part is shown by a failing test. By reasoning on the RTL, a slice's `busy` rises only some
  cycles after the dispatch that already cleared `drained`, so the earlier form may give no inconsistent word at all.
- **LANES 16**: `make bench-lanes16` builds both benches at LANES 16 and runs every run, all of which pass. LANES 16
  has no layout, so its two-bag result buffer has no gate-level run ([record](runs/2026-12-27_lanes16_drain.rst)).
- **SRAM views**: the SRAMs have typical views only, so every figure marked (est.) rests on the derates above and
  not on characterised SS and FF views. The derates add hold cells in front of the slice's SRAMs: the slice's hold
  repair after its clock tree put in 7,016 buffers on this layout ([record](runs/2026-12-27_sram_derates.rst)).
- **Clock tree and hold**: 2,170 hold cells remain at the top (6.1% of its 35,462 cells). On earlier layouts most
  of them sat on the read-data inputs, one a pin, and they were not counted on this one: such an input's budget of 0 ps minimum input delay, with the 5% derates on both sides of some
  330 ps of clock latency at FF, the 8 ps uncertainty and the flop's hold time, asks more than the port buffer and
  the clamp give ([record](runs/2026-12-26_sge_top_hold_repair.rst)). The router's extraction and sign-off's differ
  on the top's tree (mean `clk` arrival 565.1 ps at SS by the hand-off's reading of the router's extraction, against
  575.2 ps in sign-off's port skew check); the flow covers it with a margin at the registers that take the slices'
  results and, since this layout, with 5 ps of setup kept in hand after detailed routing. The worst hold at
  sign-off is +6.6 ps ([record](runs/2026-12-26_extraction_compare.rst)).
- **VDD_AO drop**: the top's VDD_AO drop is 0.92% on this layout (1.11% on the layouts of commit 46792df and 0.75%
  before the channel columns went to VDD_AO); the causes of those changes were not separated.
- **Idle power of the top's own cells (DR-15)**: the whole block meets the target, but the top's own registers keep
  their clock at idle, so the top's own cells idle at 53.2% of their own full-gather power (12.15 against
  22.85 mW, `make idle-power-block` in Release 1.3). The whole block's run takes some 40 minutes and is not in CI
  (its failing cases are).
- **Random starts in the RTL bench**: from Verilator's random start with seed 1 (`+verilator+rand+reset+2`) the
  top bench stops at 1 ns on the RTL's assertion `a_no_overflow` in `u_slice3`, which fires at the instant `rst_n`
  first falls, before its disable acts; seed 2 reports `arvalid not 0 in reset`, since the simulator models an
  asynchronous reset by its falling edge and a synchroniser that starts at 0 gives none. Sign-off's gate-level
  runs (three random starts and all ones) pass ([record](runs/2026-12-26_mutants.rst)).
- **Slice mutant 100 not caught**: the mutant that loads the fetch's `ar_range` in every cycle but the plan's tags
  a list read with the other list's range when both lists can be read in the read's handshake cycle and belong to
  different ranges. That shows only if the read has an error response or its range fails before its beats drain. A
  run of short ranges with list read errors, and two longer variants, did not produce the mistag, and no test kills
  it ([record](runs/2026-12-27_four_range_walker.rst)).
- **Mutant tests that rest on timing**: the trains run reaches the write buffer's limit only with the rows paced
  against the reader's 16 cycles a row, and the symmetry run catches another order of list reads only with the
  first 24 bags of each range at 16 rows; a change of the slice's timing may call for new spacing.
- **Range table arrays under retimed**: `u_walker.range_table_base` and `u_walker.range_off_addr` are arrays of
  vectors whose low index is not 0. Sign-off's rtl check numbers their bits from 0 in the RTL while synthesis keeps
  the declared index, so it failed 400 registers; they are listed under `[[retimed]]` in `signoff/sge_slice.toml`,
  `make equiv-slice` proves the routed slice equal to the RTL, and the rtl check's random runs stand for what they
  feed. Declaring the arrays from bit 0 would let the check pair them itself.
- **Scan muxes rebuilt by repair**: timing repair rebuilt 120 of 725 scan muxes in the slice and none of 738 at the
  top under other names; they still shift, and the flush follows them, but the muxes are not held as dont_touch.
- **Scan limits of the checks**: the SCOAP figures come from the synthesised netlists and leave out the muxes' own
  gates. No ATPG has been run. In the flush's failing case the slices already reset before the top's chains start
  shifting, so that case alone does not show a reset that comes only while the top shifts
  ([record](runs/2026-12-26_scan_flush_block.rst)). A capture can't reset a slice, because its reset is held off in
  `scan_mode`.
- **Top mutants without a test**: of the top run's survivors, 98 is argued in the plan's section Equivalent
  mutants; 15 (`!meta_empty` stuck at 0 in `u_slice1`'s result buffer `busy`), 18 (bit 13 of `u_slice0`'s list read
  address stuck at 0 where the fetch plans a read), 105 (`meta[entry].kind != ITEM_ROW` inverted in
  `u_slice2.u_table`'s `retire_ok`) and 108 (`u_slice1`'s `offset_stop` stuck at 0, which lets a failed range's
  offset reads go on) are not argued, and no test kills them. Mutant 15 makes `STATUS.slice_busy[1]` read 0 while
  the slice holds only a range token that its chain has not taken; `drained` stays low through `inflight`, and no
  bench run compares a STATUS read in that window with a reference. No bench run reads a list of `u_slice0` with
  address bit 13 set, and no check counts a failed range's list reads. Mutants 15 and 18 came into the draw with the
  text of the two-bag result buffer ([record](runs/2026-12-27_release_1_3.rst)).

## RTL changes after the freeze

The RTL was frozen at commit e34d3a8 ("Top: eight scan chains in the clk domain").
Each later change names its reason in its commit: the reset synchronisers as the kit's set/reset flops (commits
7700a0d and 227848c, gate-level runs from random starts), the slices' reset held off in `scan_mode` (commit
9b703ec, DR-26), the STATUS snapshot (commit 0f8cc24, the status run), the walker's lookahead (commit 2a677e2, the
ranges run and the latency run), the walker that holds four ranges (commits 9ec6f61, c4045b4 and 0ba41c9, the
LANES 16 and short-range runs and the netlist reset test), and the two-bag result buffer at LANES 16 (commit 096a7ff,
the LANES 16 latency run, with both netlists at LANES 8 unchanged).
