#!/usr/bin/env bash
# Four-state Icarus run of rxeq_top with the X check on its control outputs
# Usage: tb/fourstate.sh [CASE] [plusargs...]
set -uo pipefail
cd "$(dirname "$0")/.."

test_name=${1:-gaps}
shift || true

fail() {
  echo "fourstate: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# The kit's clock gate is a cell, so Icarus needs its model
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || fail "cell model $cell_model not found"
[ -d "tests/cases/$test_name" ] || fail "no case tests/cases/$test_name"

file_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list from design.json"
read -ra rtl_files <<< "$file_list"

out=build/fourstate
mkdir -p "$out"
log=$out/$test_name.log

iverilog -g2012 -o "$out/rxeq_top_tb.vvp" -s rxeq_top_tb \
  "$cell_model" "${rtl_files[@]}" tb/rxeq_top_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log" >&2; fail "iverilog build failed"; }

# Icarus takes about half a second per line of the top, so the run stops
# after 700 lines, past the first long gap of the gaps case. A +lines=N
# given on the command line comes first and wins.
vvp -n "$out/rxeq_top_tb.vvp" "+test=$test_name" +xcheck "$@" +lines=700 > "$log" 2>&1
status=$?
grep -v '\$finish called at' "$log"

if grep -q '^XCHECK' "$log"; then
  fail "unknown control outputs, first: $(grep -m1 '^XCHECK' "$log")"
fi
[ "$status" -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep -v '\$finish called at' "$log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ] || fail "run ended with '$verdict'"
echo "fourstate: PASS ($test_name)"
