#!/usr/bin/env bash
# Sign-off of both levels: the signoff command on the tile, then the top, and the project's own
# checks of what it does not judge. Every check runs to a verdict; a miss that is listed in
# signoff/pending or tb/pending leaves the run open, any other miss fails it.
# Usage: flow/signoff.sh  (from the repository root, after make top-gds; see make signoff)
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/signoff
jobs=${SIGNOFF_J:-6}
threads=${NUM_THREADS:-8}
mkdir -p "$out"
results=$out/own_checks.txt
: > "$results"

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

# the signoff command, tile first: the top's levels check reads the tile's report
check signoff_tile signoff run signoff/rxeq_tile.toml -j "$jobs" --out "$out/rxeq_tile"
# the top's signoff run goes on in the background while the own checks run beside it
check signoff_top signoff run signoff/rxeq_top.toml -j "$jobs" --out "$out/rxeq_top" &
top_pid=$!

# own checks
check scan_tile tb/scan_shift.sh -o "$out/scan_tile" tile
check scan_top tb/scan_shift.sh -o "$out/scan_top" top
check fourstate tb/fourstate.sh -o "$out/fourstate"
check flat_timing env RXEQ_FLAT_JOBS=2 RXEQ_FLAT_OUT="$out/flat" tclsh flow/flat_timing.tcl
check targets_tile env RXEQ_LEVEL=tile RXEQ_BUILD="$build/tile" RXEQ_LIBDIR="$build/lib" NUM_THREADS="$threads" \
  RXEQ_CHECK_DB="$build/tile/8_eco.odb" openroad -no_init -exit flow/check_floorplan.tcl
check targets_top env RXEQ_LEVEL=top RXEQ_BUILD="$build/top" RXEQ_LIBDIR="$build/lib" RXEQ_TILE_DIR="$build/tile" \
  NUM_THREADS="$threads" RXEQ_CHECK_DB="$build/top/8_eco.odb" RXEQ_CHECK_TILE_DB="$build/tile/8_eco.odb" \
  openroad -no_init -exit flow/check_floorplan.tcl
check own_faults tests/faults/run.sh
wait "$top_pid"
check ir_sum python3 flow/ir_sum.py --tile "$out/rxeq_tile/report.json" --top "$out/rxeq_top/report.json"

python3 flow/signoff_summary.py "$results" "$out/rxeq_tile/report.json" "$out/rxeq_top/report.json" \
  signoff/pending tb/pending | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
