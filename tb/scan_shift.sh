#!/usr/bin/env bash
# Scan shift simulation of the routed rxeq_tile or rxeq_top netlist
# Usage: tb/scan_shift.sh [-o DIR] [-s verilator|icarus] [tile|top] [NETLIST...] [+plusargs...]
set -uo pipefail
cd "$(dirname "$0")/.."

out_root=build/scan
simulator=verilator
while getopts "o:s:" option; do
  case $option in
    o) out_root=$OPTARG ;;
    s) simulator=$OPTARG ;;
    *) echo "usage: tb/scan_shift.sh [-o DIR] [-s verilator|icarus] [tile|top] [NETLIST...] [+plusargs...]" >&2
       exit 2 ;;
  esac
done
shift $((OPTIND - 1))

level=${1:-tile}
shift || true
netlists=()
plusargs=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) netlists+=("$argument") ;;
  esac
done

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

case $level in
  tile)
    top=rxeq_tile
    [ ${#netlists[@]} -gt 0 ] || netlists=(build/tile/rxeq_tile.v)
    build_limit=900
    run_limit=600
    ;;
  top)
    top=rxeq_top
    [ ${#netlists[@]} -gt 0 ] || netlists=(build/top/rxeq_top.v build/tile/rxeq_tile.v)
    build_limit=1800
    run_limit=900
    ;;
  *) fail "level must be tile or top, not '$level'" ;;
esac

# tools and inputs
case $simulator in
  verilator) tools="verilator make g++" ;;
  icarus) tools="iverilog vvp" ;;
  *) fail "unknown simulator '$simulator'" ;;
esac
for tool in python3 timeout $tools; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "cell models $models not found"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist not found"
done

out=$out_root/$level
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

# trace the chains, write the cell models and the chain table
timeout 600 python3 tb/scan_trace.py prepare --top "$top" --models "$models" --out "$out" "${netlists[@]}" \
  || fail "chain trace could not run"
mapfile -t sources < "$out/files.txt"
echo "scan_shift: traced in $((SECONDS - started)) s"

# The runtime seed randomizes every state bit that no reset or shift sets, so
# a chain bit that does not come from scan_in shows up as a mismatch even in
# two-state Verilator.
defines=()
[ "$level" = top ] && defines=(-DSCAN_TOP)
run_args=("+chains=$out/chains.txt")
if [ "$simulator" = verilator ]; then
  hierarchy=()
  # The tile is compiled once as its own model, which cuts the top's build
  # from about seven minutes to two.
  if [ "$level" = top ]; then
    printf '`verilator_config\nhier_block -module "rxeq_tile"\n' > "$out/hierarchy.vlt"
    hierarchy=(--hierarchical "$out/hierarchy.vlt")
  fi
  timeout "$build_limit" verilator --binary -j 4 --timing --assert \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-COMBDLY \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -Mdir "$out/obj" "${defines[@]}" "${hierarchy[@]}" \
    "${sources[@]}" tb/scan_shift_tb.sv > "$out/build.log" 2>&1
  status=$?
  binary=("$out/obj/Vscan_shift_tb")
  run_args+=(+verilator+seed+7 +verilator+rand+reset+2 +verilator+error+limit+1000000)
else
  timeout "$build_limit" iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift_tb.vvp" "${defines[@]}" \
    "${sources[@]}" tb/scan_shift_tb.sv > "$out/build.log" 2>&1
  status=$?
  binary=(vvp -n "$out/scan_shift_tb.vvp")
fi
[ "$status" -eq 124 ] && fail "build timed out after $build_limit s"
[ "$status" -eq 0 ] || { tail -n 20 "$out/build.log" >&2; fail "build failed"; }
echo "scan_shift: built in $((SECONDS - started)) s"

timeout "$run_limit" "${binary[@]}" "${run_args[@]}" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after $run_limit s"
grep -E '^(chain|CHAIN|BENCH|scan_en|cycles)|SCAN_EN TIMING' "$out/sim.log" | head -n 40
echo "scan_shift: simulated in $((SECONDS - started)) s"

python3 tb/scan_trace.py report --trace "$out/trace.json" --log "$out/sim.log"
verdict=$?
[ "$status" -eq 0 ] || fail "simulation exited with $status"
[ "$verdict" -eq 0 ] || fail "$level scan chains"
echo "scan_shift: PASS ($level, $((SECONDS - started)) s)"
