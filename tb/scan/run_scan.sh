#!/usr/bin/env bash
# Scan flush of one level's netlist in Verilator: run_scan.sh LEVEL NETLIST CHAIN_LIST OUT_DIR [CUT]
# CUT, a scan flop's index, ties that flop's scan input low in the copy of the netlist.
set -euo pipefail

level=$1
netlist=$2
chains=$3
out=$4
cut=${5:-}
here=$(dirname "$0")
threads=${SCAN_THREADS:-2}

mkdir -p "$out"
python3 "$here/cell_models.py" "$out/cells.v"
python3 "$here/prepare_netlist.py" "$netlist" "$out/netlist.v" --chains "$chains" ${cut:+--cut "$cut"}

# Memories from the project's models; the top's slices as empty boxes
sources=("$out/cells.v" tb/models/fakeram7_128x64.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
  tb/models/fakeregfile_64x64.v "$out/netlist.v" "$here/scan_flush_domain.sv" "$here/${level}_scan_tb.sv")
if [ "$level" = sge_top ]; then
  sources=(rtl/sge_pkg.sv "$here/sge_slice_box.sv" "${sources[@]}")
fi

start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module "${level}_scan_tb" -Mdir "$out/obj" -o scan_tb \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
built=$(date +%s)

status=0
"$out/obj/scan_tb" +chains="$chains" +verilator+rand+reset+2 +verilator+seed+1 > "$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)

grep -h "FAIL\|PASS\|expected\|Error\|fatal" "$out/run.log" | grep -v ": PASS$\|^scan flush" | head -20 || true
grep -h "^scan flush" "$out/run.log" || true
echo "$level: build $((built - start)) s, run $((done_at - built)) s"
exit $status
