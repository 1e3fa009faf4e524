#!/usr/bin/env bash
# Runs one top bench case with Verilator on a copy of rtl/ that carries a fault
# patch. Exit 0 only if the run ends with BENCH PASS, so a fault that the case
# catches exits non-zero, as does a patch that does not apply, a failed build,
# a crash or a time-out.
# Usage: tests/faults/bench_fault.sh -o DIR FAULT.patch CASE [plusargs...]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=
while getopts "o:" option; do
  case $option in
    o) out=$OPTARG ;;
    *) echo "usage: tests/faults/bench_fault.sh -o DIR FAULT.patch CASE [plusargs...]" >&2
       exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] && [ -n "$out" ] || { echo "usage: tests/faults/bench_fault.sh -o DIR FAULT.patch CASE [plusargs...]" >&2; exit 2; }
fault=$1
test_name=$2
shift 2

fail() {
  echo "bench_fault: FAIL: $*" >&2
  exit 1
}

for tool in verilator patch python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || fail "cell model $cell_model not found"
[ -f "$fault" ] || fail "fault $fault not found"
[ -d "tests/cases/$test_name" ] || fail "no case tests/cases/$test_name"

file_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list from design.json"
read -ra rtl_files <<< "$file_list"

rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
patch -s -p1 -d "$out" < "$fault" || fail "fault $fault does not apply"
rtl_files=("${rtl_files[@]/#rtl\//$out/rtl/}")

# The top bench is one large model: split it and compile at -O1, or the C++
# compiler alone takes over half an hour.
timeout 1800 verilator --binary --timing -Wno-fatal --top-module rxeq_top_tb -j 4 --build-jobs 4 \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Mdir "$out/obj" "$cell_model" "${rtl_files[@]}" tb/rxeq_top_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log" >&2; fail "verilator build failed or timed out"; }

timeout 1800 "$out/obj/Vrxeq_top_tb" "+test=$test_name" "$@" > "$out/$test_name.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "run timed out"
grep -E 'mismatch|BENCH|ERROR|error' "$out/$test_name.log" | head -n 8
# Verilator prints its statistics after the bench's verdict line
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$test_name.log" | tail -n 1)
[ "$status" -eq 0 ] || fail "bench exited with $status ('$verdict')"
case $verdict in
  "BENCH PASS") echo "bench_fault: $test_name passed with $(basename "$fault")" ;;
  "") fail "no BENCH verdict in $out/$test_name.log" ;;
  *) fail "run ended with '$verdict'" ;;
esac
