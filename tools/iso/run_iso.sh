#!/usr/bin/env bash
# Four-state isolation test of sge_top in the simulator, for each seed in SEEDS
# run_iso.sh runs it on the RTL; run_iso.sh --netlist NETLIST --out DIR runs it on a netlist of the top,
# with the slices as their RTL.
set -u

cd "$(dirname "$0")/../.."
build=build/iso
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    *) echo "ISOLATION TEST FAIL: unknown argument $1"; exit 1 ;;
  esac
done
threads=2
seeds=${SEEDS:-1 2 3 4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# Sources: the RTL as the design file lists it, the SRAM models, the kit's AND2 and clock-gate models
# A netlist takes the kit's cells of every flavour, with sequential models whose state can be loaded.
sources=$build/sources.f
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "ISOLATION TEST FAIL: no netlist $netlist"
    exit 1
  fi
  python3 tb/scan/cell_models.py "$build/cells.v" &&
    python3 tb/scan/prepare_netlist.py "$netlist" "$build/netlist.v" > "$build/prepare.log" &&
    python3 tb/iso/gen_iso_lists.py --netlist "$build/netlist.v" --out "$build/iso_design.svh" || {
    echo "ISOLATION TEST FAIL: no register lists"
    exit 1
  }
  {
    design_files designs/sge_slice.json
    ls tb/models/*.v
    echo "-v $build/cells.v"
    echo "$build/netlist.v"
    echo "+incdir+$build"
    echo tb/iso/sge_iso_read_port.sv
    echo tb/iso/sge_iso_tb.sv
  } > "$sources"
else
  python3 tb/iso/gen_iso_lists.py --out "$build/iso_design.svh" || {
    echo "ISOLATION TEST FAIL: no register lists"
    exit 1
  }
  {
    design_files designs/sge_top.json
    ls tb/models/*.v
    echo "-v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "+incdir+$build"
    echo tb/iso/sge_iso_read_port.sv
    echo tb/iso/sge_iso_tb.sv
  } > "$sources"
fi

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
  # A netlist holds a register for each bit, so its notes are cut to the first few.
  grep -E '^ISO (step|figures|note)' "$log" | grep -v 'with the slices on$' |
    awk '!/^ISO note/ || ++notes <= 8 { print "  " $0 } END { if (notes > 8) print "  " notes - 8 " more notes" }'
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
