#!/usr/bin/env bash
# Output stage unit bench in Verilator and Poppy, and a lint of sge_top
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top_data
seed=${SEED:-1}
threads=${THREADS:-2}
mkdir -p "$build"

models=(
  "$root/tb/models/fakeram_256x128.v"
  "$root/tb/models/fakeram_256x64.v"
  "$root/tb/models/fakeram7_128x64.v"
  "$root/tb/models/fakeregfile_64x64.v"
)
bench=(
  "$root/rtl/sge_pkg.sv"
  "$root/rtl/sge_fifo.sv"
  "$root/rtl/sge_reg_slice.sv"
  "$root/rtl/sge_sram_sp.sv"
  "$root/rtl/sge_out_stage.sv"
  "$root/rtl/sge_axi_wr.sv"
  "$root/tb/unit/sge_out_stage_tb.sv"
)

# Verilator
verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module sge_out_stage_tb -Mdir "$build/verilator" -o sim \
  "${models[@]}" "${bench[@]}" > "$build/verilator_build.log" 2>&1
"$build/verilator/sim" +verilator+seed+"$seed" | tee "$build/verilator_run.log"
grep -q '^PASS$' "$build/verilator_run.log"

# Poppy
poppy sim --timescale 1ns/1ps --top sge_out_stage_tb --seed "$seed" --threads "$threads" --cache "$build/poppy" \
  "${models[@]}" "${bench[@]}" | tee "$build/poppy_run.log"
grep -q '^PASS$' "$build/poppy_run.log"

# Lint of the top with every unit; the kit's cell models are read as libraries and not linted
if [ "${LINT_TOP:-1}" = 1 ]; then
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  printf '`verilator_config\nlint_off -file "*/stdcell/*"\nlint_off -rule UNUSEDPARAM -file "*sge_pkg.sv"\n' > "$build/lint.vlt"
  mapfile -t sources < <(ls "$root"/rtl/*.sv | grep -v '/sge_pkg.sv$')
  verilator --lint-only -Wall --timescale-override 1ns/1ps -Wno-SPECIFYIGN --top-module sge_top "$build/lint.vlt" \
    -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "${models[@]}" "$root/rtl/sge_pkg.sv" "${sources[@]}" > "$build/lint_top.log" 2>&1 || true
  grep -E '^%(Warning|Error)' "$build/lint_top.log" || echo "lint: clean"
fi
