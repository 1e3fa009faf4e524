#!/usr/bin/env bash
# Sign-off of both levels: the signoff command on the tile, then the top, and the project's own
# checks of what it does not judge. Every check runs to a verdict; a miss that is listed in
# signoff/pending or tb/pending leaves the run open, any other miss fails it.
# Usage: flow/signoff.sh [tile|top|all]  (from the repository root; see make signoff-tile and
# make signoff). 'tile' needs the routed tile and its views, 'top' the routed top and the tile's
# phase, 'all' (the default) runs both in turn.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/signoff
jobs=${SIGNOFF_J:-6}
threads=${NUM_THREADS:-8}
mkdir -p "$out"
phase=${1:-all}
case $phase in tile|top|all) ;; *) echo "usage: flow/signoff.sh [tile|top|all]" >&2; exit 2 ;; esac

# one line per check: name, PASS or FAIL, seconds, log
check() {
  local name=$1; shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if timeout "${CHECK_TIMEOUT:-7200}" "$@" > "$log" 2>&1; then
    echo "$name PASS $((SECONDS - start)) $log" >> "$results"
  else
    echo "$name FAIL $((SECONDS - start)) $log" >> "$results"
    tail -5 "$log"
  fi
}

# the tile's phase needs only the routed tile and its views, so that make can run it while the
# top is built; the top's phase needs the tile's report (for the levels check) and results
if [ "$phase" = tile ] || [ "$phase" = all ]; then
  results=$out/own_checks_tile.txt
  : > "$results"
  check signoff_tile signoff run signoff/rxeq_tile.toml -j "$jobs" --out "$out/rxeq_tile"
  check scan_tile tb/scan_shift.sh -o "$out/scan_tile" tile
  check fourstate tb/fourstate.sh -o "$out/fourstate"
  check targets_tile env RXEQ_LEVEL=tile RXEQ_BUILD="$build/tile" RXEQ_LIBDIR="$build/lib" NUM_THREADS="$threads" \
    RXEQ_CHECK_DB="$build/tile/8_eco.odb" openroad -no_init -exit flow/check_floorplan.tcl
  check own_faults tests/faults/run.sh
fi
[ "$phase" = tile ] && exit 0

results=$out/own_checks_top.txt
: > "$results"
if [ ! -s "$out/own_checks_tile.txt" ]; then
  echo "tile_phase FAIL 0 $out/own_checks_tile.txt" >> "$results"
fi
# the top's signoff run goes on in the background while the own checks run beside it
check signoff_top signoff run signoff/rxeq_top.toml -j "$jobs" --out "$out/rxeq_top" &
top_pid=$!
check scan_top tb/scan_shift.sh -o "$out/scan_top" top
check flat_timing env RXEQ_FLAT_JOBS=2 RXEQ_FLAT_OUT="$out/flat" tclsh flow/flat_timing.tcl
check targets_top env RXEQ_LEVEL=top RXEQ_BUILD="$build/top" RXEQ_LIBDIR="$build/lib" RXEQ_TILE_DIR="$build/tile" \
  NUM_THREADS="$threads" RXEQ_CHECK_DB="$build/top/8_eco.odb" RXEQ_CHECK_TILE_DB="$build/tile/8_eco.odb" \
  openroad -no_init -exit flow/check_floorplan.tcl
wait "$top_pid"
check ir_sum python3 flow/ir_sum.py --tile "$out/rxeq_tile/report.json" --top "$out/rxeq_top/report.json"

cat "$out/own_checks_tile.txt" "$results" > "$out/own_checks.txt" 2>/dev/null || cp "$results" "$out/own_checks.txt"
python3 flow/signoff_summary.py "$out/own_checks.txt" "$out/rxeq_tile/report.json" "$out/rxeq_top/report.json" \
  signoff/pending tb/pending | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
