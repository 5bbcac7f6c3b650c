#!/usr/bin/env bash
# Index walker and chain unit testbenches in Verilator and Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_walker"
seed=${SEED:-1}
ranges=${RANGES:-150}
threads=2
mkdir -p "$build"
cd "$root"

walker_files=(
  rtl/sge_pkg.sv
  rtl/sge_fifo.sv
  rtl/sge_reg_slice.sv
  rtl/sge_sram_sp.sv
  tb/models/fakeram7_128x64.v
  tb/models/fakeram_256x128.v
  tb/models/fakeram_256x64.v
  rtl/sge_walker_buffer.sv
  rtl/sge_walker_fetch.sv
  rtl/sge_walker_offsets.sv
  rtl/sge_walker_decoder.sv
  rtl/sge_index_walker.sv
  tb/unit/sge_index_walker_tb.sv
)

chain_files=(
  rtl/sge_pkg.sv
  rtl/sge_reg_slice.sv
  rtl/sge_chain.sv
  tb/unit/sge_chain_tb.sv
)

run_verilator() {
  local top=$1
  shift
  local begin
  begin=$(date +%s.%N)
  if ! verilator --binary --timing --assert -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$build/verilator_$top" --top-module "$top" "$@" > "$build/verilator_$top.build.log" 2>&1; then
    tail -20 "$build/verilator_$top.build.log"
    return 1
  fi
  printf 'verilator %s: built in %.1f s\n' "$top" "$(echo "$(date +%s.%N) - $begin" | bc)"
  begin=$(date +%s.%N)
  local result=0
  "$build/verilator_$top/V$top" +verilator+seed+"$seed" +seed="$seed" +ranges="$ranges" \
    | tee "$build/verilator_$top.log" || result=1
  printf 'verilator %s: ran in %.1f s\n' "$top" "$(echo "$(date +%s.%N) - $begin" | bc)"
  return $result
}

run_poppy() {
  local top=$1
  shift
  local begin
  begin=$(date +%s.%N)
  local result=0
  poppy sim --threads "$threads" --build-threads "$threads" --cache "$build/poppy_cache" --seed "$seed" \
    --top "$top" +seed="$seed" +ranges="$ranges" "$@" | tee "$build/poppy_$top.log" || result=1
  printf 'poppy %s: built and ran in %.1f s\n' "$top" "$(echo "$(date +%s.%N) - $begin" | bc)"
  return $result
}

status=0
for simulator in verilator poppy; do
  for unit in walker chain; do
    if [ "$unit" = walker ]; then
      top=sge_index_walker_tb
      files=("${walker_files[@]}")
    else
      top=sge_chain_tb
      files=("${chain_files[@]}")
    fi
    if "run_$simulator" "$top" "${files[@]}"; then
      echo "$simulator $top: pass"
    else
      echo "$simulator $top: FAIL"
      status=1
    fi
  done
done
exit $status
