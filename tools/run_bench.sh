#!/usr/bin/env bash
# Builds the benches with Verilator and runs every run in Verilator and in poppy
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
period=0.909
mkdir -p "$build"

# Another width of the datapath for both benches, which synthesis never sees
verilator_defines=()
poppy_defines=()
if [ -n "${BENCH_LANES:-}" ]; then
  verilator_defines=("+define+SGE_LANES=$BENCH_LANES")
  poppy_defines=(-D "SGE_LANES=$BENCH_LANES")
fi

# The kit cells that the RTL instantiates, as behaviour for simulation
cat > "$build/kit_cells.v" <<'CELLS'
module AND2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A & B;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output QN, input CLK, input D, input RESETN, input SETN);
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  assign QN = !state;
endmodule
CELLS

# A run is its test and any more plusargs, joined by commas (ranges,round_trip=100)
top_runs=(${TOP_RUNS:-workload bags outer_only inner_first backpressure errors registers power latency resets symmetry status})
slice_runs=(${SLICE_RUNS:-workload errors chain latency stalls trains ranges})

plusargs_of() {
  local run=$1
  case $run in
    test=*) ;;
    *) run=test=$run ;;
  esac
  echo "+${run//,/ +}"
}

name_of() {
  local run=${1#test=}
  echo "${run//,/.}"
}

rtl_files() {
  local source=${STUB_DIR:-}
  echo rtl/sge_pkg.sv
  if [ -n "$source" ]; then
    ls "$source"/*.sv
  else
    ls rtl/*.sv | grep -v '/sge_pkg.sv$'
  fi
  ls tb/models/*.v
  echo "$build/kit_cells.v"
}

bench_files() {
  echo tb/sge_tb_pkg.sv
  ls tb/sge_tb_*.sv | grep -v '/sge_tb_pkg.sv$'
  echo "tb/$1.sv"
}

status=0
summary=()

for bench in ${BENCHES:-sge_top_tb sge_slice_tb}; do
  case $bench in
    sge_top_tb) runs=("${top_runs[@]}") ;;
    sge_slice_tb) runs=("${slice_runs[@]}") ;;
  esac
  list=$build/$bench.f
  { rtl_files; bench_files "$bench"; } > "$list"

  # Verilator, as the sign-off bench check builds it
  if [ "${SKIP_VERILATOR:-0}" != 1 ]; then
    obj=$build/verilator_$bench
    if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        "${verilator_defines[@]}" --top-module "$bench" -f "$list" --Mdir "$obj" -o "$bench" -j "$threads" \
        > "$build/$bench.verilator_build.log" 2>&1; then
      echo "$bench: Verilator build failed, see $build/$bench.verilator_build.log"
      status=1
    else
      for run in "${runs[@]}"; do
        log=$build/$bench.$(name_of "$run").verilator.log
        start=$(date +%s.%N)
        timeout 300 "$obj/$bench" $(plusargs_of "$run") "+period_ns=$period" > "$log" 2>&1
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
          verdict="FAIL"
          status=1
        else
          verdict="PASS"
        fi
        summary+=("$(printf '%-13s %-28s verilator %-4s %6.2f s' "$bench" "$(name_of "$run")" "$verdict" "$seconds")")
      done
    fi
  fi

  # poppy, four states
  if [ "${SKIP_POPPY:-0}" != 1 ]; then
    for run in "${runs[@]}"; do
      log=$build/$bench.$(name_of "$run").poppy.log
      start=$(date +%s.%N)
      timeout 900 poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
        --cache "$build/poppy_cache" "${poppy_defines[@]}" --top "$bench" -f "$list" $(plusargs_of "$run") \
        "+period_ns=$period" > "$log" 2>&1
      code=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
      if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        verdict="FAIL"
        status=1
      else
        verdict="PASS"
      fi
      summary+=("$(printf '%-13s %-28s poppy     %-4s %6.2f s' "$bench" "$(name_of "$run")" "$verdict" "$seconds")")
    done
  fi
done

printf '%s\n' "${summary[@]}"
grep -h '^FIGURE' "$build"/sge_top_tb.workload.verilator.log 2>/dev/null
exit $status
