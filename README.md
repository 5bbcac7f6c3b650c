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

![The top level after placement](doc/images/sge_top_placed.png)

The design is **not signed off**.
The RTL, benches, constraints and placement of both levels are in place; clock trees, routing, GDS and the
whole sign-off runs are the open work (see "Open" below).

## Targets and results

Each figure names the commit and the run that gave it.
"Placed" figures use estimated wires and ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps | placed worst setup: sge_slice +32.2 ps, sge_top +4.5 ps | commit "Eight top chains in the flow and its check", `make place-top` (build/pnr/LEVEL/place.log) |
| Placed slack within 5% of the period | -45 ps | both levels within it | as above |
| Block throughput (goal row_rate_vs_plan) | at most 1.02 | 0.985 (3.94 cycles per row at LANES 8) | `+test=workload` of sge_top_tb, `make bench`, commit "Top and slice testbenches" |
| Slice throughput | 16 cycles per row at LANES 8 | 16.01 | `+test=workload` of sge_slice_tb |
| Accumulator read to write-back | at most 7 cycles | 7, asserted in RTL | `sge_pool_adder` assertion, every bench run |
| Cells per slice | about 70,000 | 69,829 at LANES 8 at the first synthesis (80,047 at LANES 16); 70,115 now | first full synthesis, `make synth-slice` |
| Cells at the top | about 30,000 | 26,267 | `make synth-top` |
| SLVT share | at most 35% | 2.0% slice, 1.0% top (synthesis) | `make synth-slice synth-top`, build/synth/LEVEL/cells.txt |
| Utilisation, slice | at least 63% | 63.03% at the floorplan, 64.27% placed | `make place-slice` |
| Utilisation, top region | at least 62% | 62.29% at the floorplan, 65.59% placed | `make place-top` |
| Outline | 2:1, slices in a row | die 553.608 x 276.804 um, slice 124.200 x 264.870 um, spine 32.472 um | build/pnr/outline.txt |
| Channels between slices | at most 12 um | 10.008 um | build/pnr/outline.txt |
| Every crossing matches a clamp in the UPF | all | 912 clamped bits, 0 failures on the synthesised top | `python3 scripts/check_clamps.py --netlist build/synth/sge_top/synth.v` |
| Four-state isolation test | every top register and output known | pass on 4 seeds (RTL) | `tools/iso/run_iso.sh` |
| Static IR drop per rail | 2.4% at full-gather power (both levels together) | not measured | open |
| Idle standard-cell power | at most 15% of full gather | not measured | open |

LANES is 8: the plan sets it to the value whose slice synthesis comes nearest 70,000 cells.

## Building

The tools are the installed synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator 5, Python 3 with pytest, and `signoff`, the project's sign-off
command.
`signoff` judges what the project builds and is configured in `signoff/`.
The Murphi protocol models need the Debian package rumur.

| Command | What it does |
|---|---|
| `make test` | What CI runs: model tests, both benches through `signoff --only lock,design,bench`, `--early` on both synthesised levels, placement of both levels, the floorplan check and its failing case, `--early` on both placed levels |
| `make model-test` | Reference-model tests (pytest) |
| `make bench` | Both benches on the RTL through `signoff` |
| `tools/run_bench.sh` | Every bench run in Verilator and in the four-state simulator |
| `make synth-slice`, `make synth-top` | Synthesis at the slow corner |
| `make early-slice`, `make early-top` | `signoff run --early` on the synthesised netlists |
| `make place-slice`, `make place-top` | Outline, floorplan, grid, scan, placement |
| `make check-floorplan`, `make check-floorplan-bad` | The placed levels against the floorplan and scan targets, and the check failing on a bad case |
| `make pictures` | Pictures of the placed levels |
| `make model` | Murphi models of the read-port protocol and the reassembly banks (outside CI) |
| `tools/iso/run_iso.sh` | Four-state isolation test |
| `python3 scripts/check_clamps.py` | Clamp check on the RTL, `--netlist` on a netlist, `--case` on the failing cases in tests/cases |

Build products go to `build/`, which is best made a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `sge_pkg` holds the sizes and types |
| `tb/` | sge_top_tb and sge_slice_tb, their AXI4 and APB models, generated vectors, SRAM models, unit benches, the isolation bench |
| `model/` | The bit-exact Python reference model and its tests; Murphi models |
| `spec/` | The specification |
| `doc/` | Interface, design review, floorplan, power intent |
| `constraints/` | SDC by level and mode |
| `flow/` | The layout scripts per level |
| `upf/` | Power intent |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and pictures |

## Closed

- Specification, interface, design review table (DR-1 to DR-16 and the five cases of the second review).
- RTL of every unit at full size: 59 SRAMs (14 per slice, 3 at the top), LANES 8.
- Both benches pass every run in Verilator and in the four-state simulator, and pass `signoff --only lock,design,bench`.
- Both levels pass `signoff run --early` on the synthesised netlists and on the placed DEFs.
- Both levels placed at 1.1 GHz within 5% of the period.
- Murphi models of the read-port protocol (ownership, order, deadlock across a rail loss) and the reassembly banks pass.

## Open

- Clock trees, routing, GDS and whole sign-off runs of both levels.
- Flat timing across the hierarchy, IR drop per rail, idle power.
- Coverage and mutants at both levels are being brought to their bars; they are not yet in CI.
- The slice has 19,286 scannable flops for 16 chains of 1,200: 86 flops that copy a neighbour stay off the chains.
- The scan chain flush test and equivalence of the placed netlists are not written yet.

The pending list is `signoff/pending`.
