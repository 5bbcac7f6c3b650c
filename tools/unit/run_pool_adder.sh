#!/bin/sh
# Pooling adder unit testbench in Verilator and Poppy, at LANES_P 16 and 8
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_pool_adder
threads=2

sources="
$root/rtl/sge_pkg.sv
$root/rtl/sge_fifo.sv
$root/rtl/sge_sram_2p.sv
$root/tb/models/fakeregfile_64x64.v
$root/rtl/sge_fp32_add.sv
$root/rtl/sge_pool_drain.sv
$root/rtl/sge_pool_result.sv
$root/rtl/sge_pool_adder.sv
$root/tb/unit/sge_pool_adder_tb.sv
"

mkdir -p "$build"
printf '%s\n' $sources > "$build/files.f"

for lanes in 16 8; do
  echo "== Verilator, LANES_P $lanes"
  verilator --binary --timing --assert -j $threads \
    --top-module sge_pool_adder_tb -GLANES_P=$lanes \
    -Mdir "$build/verilator_$lanes" -o sim $sources > "$build/verilator_$lanes.build.log"
  ( cd "$build" && "$build/verilator_$lanes/sim" ) | tee "$build/verilator_$lanes.log"
  grep -q '^PASS' "$build/verilator_$lanes.log"

  echo "== Poppy, LANES_P $lanes"
  ( cd "$build" && poppy sim -f "$build/files.f" --top sge_pool_adder_tb -G LANES_P=$lanes \
      --threads $threads --seed 1 ) | tee "$build/poppy_$lanes.log"
  grep -q '^PASS' "$build/poppy_$lanes.log"
done
