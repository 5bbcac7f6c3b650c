#!/usr/bin/env bash
# Scan flush of one level's netlist in poppy
#   run_scan.sh sge_slice NETLIST CHAIN_LIST OUT_DIR [CUT...]
#   run_scan.sh sge_top NETLIST CHAIN_LIST OUT_DIR SLICE_NETLIST SLICE_CHAIN_LIST
# Each CUT (scan:N, reset:N or an instance name) ties that chain member's scan input low in the copy of the slice.
# The top runs with the slice's netlist in all four slices.
set -euo pipefail

level=$1
netlist=$2
chains=$3
out=$4
shift 4
bench=tb/scan
threads=4

# The chain lists are copied first, since a new placement rewrites them while the netlist copies build.
mkdir -p "$out"
rm -f "$out/cut_chains.txt"
cp "$chains" "$out/chains.txt"
chains=$out/chains.txt
prepare=(--chains "$chains")
models=(--netlist "$netlist")
plusargs=(+chains="$chains")

# Memories from the project's models
sources=("$out/cells.v" tb/models/fakeram7_128x64.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
  tb/models/fakeregfile_64x64.v)

if [ "$level" = sge_top ]; then
  if [ $# -ne 2 ]; then
    echo "run_scan.sh sge_top takes the slice's netlist and chain list after OUT_DIR" >&2
    exit 2
  fi
  slice_netlist=$1
  cp "$2" "$out/slice_chains.txt"
  models+=(--netlist "$slice_netlist")
  plusargs+=(+slice_chains="$out/slice_chains.txt")

  # The slice's chains are traced against its own list; the power controller's flops must be on the top's chains
  # for the slice chains to show that none resets a slice.
  python3 "$bench/prepare_netlist.py" "$slice_netlist" "$out/slice_netlist.v" --chains "$out/slice_chains.txt"
  sources+=("$out/slice_netlist.v")
  prepare+=(--members-of u_pwr)
else
  for cut in "$@"; do
    prepare+=(--cut "$cut")
  done
  if [ $# -gt 0 ]; then
    prepare+=(--cut-list "$out/cut_chains.txt")
  fi
fi

python3 "$bench/cell_models.py" "$out/cells.v" "${models[@]}"
python3 "$bench/prepare_netlist.py" "$netlist" "$out/netlist.v" "${prepare[@]}"
sources+=("$out/netlist.v" "$bench/scan_flush_domain.sv" "$bench/${level}_scan_tb.sv")

start=$(date +%s)
poppy verilate --binary --timing -j "$threads" --threads 1 --top-module "${level}_scan_tb" -Mdir "$out/obj" -o scan_tb \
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
