#!/usr/bin/env bash
# Scan flush of one level's netlist in poppy: run_scan.sh LEVEL NETLIST CHAIN_LIST OUT_DIR [CUT...]
# Each CUT (scan:N, reset:N or an instance name) ties that chain member's scan input low in the copy of the netlist.
set -euo pipefail

level=$1
netlist=$2
chains=$3
out=$4
shift 4
bench=tb/scan
threads=4

# The chain list is copied first, since a new placement rewrites it while the netlist copy builds.
mkdir -p "$out"
rm -f "$out/cut_chains.txt"
cp "$chains" "$out/chains.txt"
chains=$out/chains.txt
python3 "$bench/cell_models.py" "$out/cells.v" --netlist "$netlist"

prepare=(--chains "$chains")
for cut in "$@"; do
  prepare+=(--cut "$cut")
done
if [ $# -gt 0 ]; then
  prepare+=(--cut-list "$out/cut_chains.txt")
fi

# The power controller's flops must be on the top's chains for the slice chains to show that none resets a slice.
if [ "$level" = sge_top ]; then
  prepare+=(--members-of u_pwr)
fi
python3 "$bench/prepare_netlist.py" "$netlist" "$out/netlist.v" "${prepare[@]}"

# Memories from the project's models; the top's slices as boxes of 16 chains of 3 stages
sources=("$out/cells.v" tb/models/fakeram7_128x64.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
  tb/models/fakeregfile_64x64.v "$out/netlist.v" "$bench/scan_flush_domain.sv" "$bench/${level}_scan_tb.sv")
plusargs=(+chains="$chains")
if [ "$level" = sge_top ]; then
  sources=(rtl/sge_pkg.sv "$bench/sge_slice_box.sv" "${sources[@]}")
  for slice in 0 1 2 3; do
    for bit in $(seq 0 15); do
      echo "clk scan_in_s$slice[$bit] scan_out_s$slice[$bit] 3"
    done
  done > "$out/slice_chains.txt"
  plusargs+=(+slice_chains="$out/slice_chains.txt")
fi

start=$(date +%s)
poppy verilate --binary --timing -j "$threads" --top-module "${level}_scan_tb" -Mdir "$out/obj" -o scan_tb \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
built=$(date +%s)

status=0
"$out/obj/scan_tb" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 > "$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)

grep -h "FAIL\|PASS\|expected\|Error\|fatal" "$out/run.log" | grep -v ": PASS$\|^scan flush" | head -20 || true
grep -h "^scan flush" "$out/run.log" || true
echo "$level: build $((built - start)) s, run $((done_at - built)) s"
exit $status
