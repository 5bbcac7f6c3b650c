#!/usr/bin/env bash
# Unit testbench of sge_req_table in Verilator and in the four-state simulator.
# Usage: tools/unit/run_req_table.sh [verilator|poppy|all] [seed]
set -euo pipefail

cd "$(dirname "$0")/../.."

simulator=${1:-all}
seed=${2:-1}
build=build/unit_req_table
mkdir -p "$build"

files=(
  rtl/sge_pkg.sv
  rtl/sge_fifo.sv
  rtl/sge_sram_sp.sv
  tb/models/fakeram_256x128.v
  tb/models/fakeram_256x64.v
  tb/models/fakeram7_128x64.v
  rtl/sge_reasm_bank.sv
  rtl/sge_reasm_buf.sv
  rtl/sge_req_table.sv
  tb/unit/sge_req_table_tb.sv
)

status=0

run_verilator() {
  local log=$build/verilator_seed$seed.log
  if ! verilator --binary --timing --assert -j 2 \
      --top-module sge_req_table_tb --Mdir "$build/verilator" -o sim \
      "${files[@]}" > "$build/verilator_build.log" 2>&1; then
    echo "verilator: build FAIL (see $build/verilator_build.log)"
    status=1
    return
  fi
  if timeout 60 "$build/verilator/sim" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "verilator seed $seed: $(grep '^PASS' "$log")"
  else
    echo "verilator seed $seed: FAIL (see $log)"
    status=1
  fi
}

run_poppy() {
  local log=$build/poppy_seed$seed.log
  if timeout 120 poppy sim --top sge_req_table_tb --threads 2 --seed "$seed" +seed="$seed" \
      "${files[@]}" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "poppy seed $seed: $(grep '^PASS' "$log")"
  else
    echo "poppy seed $seed: FAIL (see $log)"
    status=1
  fi
}

case $simulator in
  verilator)
    run_verilator
    ;;
  poppy)
    run_poppy
    ;;
  all)
    run_verilator
    run_poppy
    ;;
  *)
    echo "usage: $0 [verilator|poppy|all] [seed]" >&2
    exit 2
    ;;
esac

exit $status
