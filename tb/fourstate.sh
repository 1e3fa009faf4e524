#!/usr/bin/env bash
# Four-state Icarus run of rxeq_top with the X check on its control outputs
# Usage: tb/fourstate.sh [-o DIR] [-f FAULT.patch] [CASE] [plusargs...]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
fault=
while getopts "o:f:" option; do
  case $option in
    o) out=$OPTARG ;;
    f) fault=$OPTARG ;;
    *) echo "usage: tb/fourstate.sh [-o DIR] [-f FAULT.patch] [CASE] [plusargs...]" >&2
       exit 2 ;;
  esac
done
shift $((OPTIND - 1))

test_name=${1:-lms_pam8}
shift || true

fail() {
  echo "fourstate: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp python3 sha256sum timeout; do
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

# fault: a patch on a copy of rtl/
if [ -n "$fault" ]; then
  command -v patch >/dev/null || fail "patch not found"
  [ -f "$fault" ] || fail "fault $fault not found"
  out=$out/$(basename "$fault" .patch)
  rm -rf "$out/rtl"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  patch -s -p1 -d "$out" < "$fault" || fail "fault $fault does not apply"
  rtl_files=("${rtl_files[@]/#rtl\//$out/rtl/}")
fi
mkdir -p "$out"
log=$out/$test_name.log
started=$SECONDS

# Icarus spends two to three minutes elaborating the top, however short the
# run, so the build is kept while the sources, bench and compiler are the same.
stamp=$( { iverilog -V 2>&1 | head -n 1; sha256sum "$cell_model" "${rtl_files[@]}" tb/rxeq_top_tb.sv | cut -d' ' -f1; } \
  | sha256sum | cut -d' ' -f1)
if [ -f "$out/rxeq_top_tb.vvp" ] && [ "$(cat "$out/build.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "fourstate: sources unchanged, build reused"
else
  rm -f "$out/build.stamp"
  timeout 1200 iverilog -g2012 -o "$out/rxeq_top_tb.vvp" -s rxeq_top_tb \
    "$cell_model" "${rtl_files[@]}" tb/rxeq_top_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log" >&2; fail "iverilog build failed or timed out"; }
  echo "$stamp" > "$out/build.stamp"
  echo "fourstate: built in $((SECONDS - started)) s"
fi

# The default case, lms_pam8, has the core reset on lines 0 to 4, the first
# decision on line 35 and the first timing error on line 38, and its APPLY
# with LOAD completes near line 155, so 200 lines pass every control output's
# first decision. Icarus needs about 0.3 s a line. A +lines=N given on the
# command line comes first and wins.
timeout 1200 vvp -n "$out/rxeq_top_tb.vvp" "+test=$test_name" +xcheck "$@" +lines=200 > "$log" 2>&1
status=$?
grep -v '\$finish called at' "$log"
[ "$status" -eq 124 ] && fail "run timed out"

if grep -q '^XCHECK' "$log"; then
  fail "unknown control outputs, first: $(grep -m1 '^XCHECK' "$log")"
fi
[ "$status" -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep -v '\$finish called at' "$log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ] || fail "run ended with '$verdict'"
echo "fourstate: PASS ($test_name, $((SECONDS - started)) s)"
