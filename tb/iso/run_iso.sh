#!/usr/bin/env bash
# Four-state isolation test of sge_top on the RTL, in the simulator, for each seed in SEEDS
set -u

cd "$(dirname "$0")/../.."
build=build/iso
threads=2
seeds=${SEEDS:-1 2 3 4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

python3 tb/iso/gen_iso_lists.py --out "$build/iso_design.svh" || {
  echo "ISOLATION TEST FAIL: no register lists"
  exit 1
}

# Sources: the RTL as the design file lists it, the SRAM models, the kit's AND2 and clock-gate models
sources=$build/sources.f
{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/sge_top.json
  ls tb/models/*.v
  echo "-v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "+incdir+$build"
  echo tb/iso/sge_iso_read_port.sv
  echo tb/iso/sge_iso_tb.sv
} > "$sources"

passed=0
failed=0
for seed in $seeds; do
  run=$build/seed$seed
  mkdir -p "$run"
  log=$run/iso.log
  start=$(date +%s)

  if python3 tb/iso/gen_iso_vectors.py --out "$run/vectors" --seed "$seed" > "$log" 2>&1; then
    timeout 1800 poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
      --cache "$build/poppy_cache" --seed "$seed" --top sge_iso_tb -f "$sources" "+incdir+$run/vectors" \
      >> "$log" 2>&1
    code=$?
  else
    code=1
  fi
  seconds=$(( $(date +%s) - start ))

  echo "seed $seed:"
  grep -E '^ISO (step|figures|note)' "$log" | grep -v 'with the slices on$' | sed 's/^/  /'
  verdict=$(grep -E '^ISOLATION TEST (PASS|FAIL)' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "ISOLATION TEST PASS" ]; then
    passed=$((passed + 1))
    echo "  pass in $seconds s"
  else
    failed=$((failed + 1))
    grep -E 'ISO FAIL|ISOLATION TEST FAIL|error' "$log" | head -8 | sed 's/^/  /'
    echo "  fail in $seconds s (exit $code), see $log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "ISOLATION TEST FAIL: $failed of $((passed + failed)) seeds failed"
  exit 1
fi
echo "ISOLATION TEST PASS: $passed seeds"
