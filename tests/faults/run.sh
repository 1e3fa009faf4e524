#!/usr/bin/env bash
# Each of the project's own checks on a bad input, which it must fail. Needs the routed tile
# (make tile-views). Exit 0 only if every check failed as it must.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/faults
mkdir -p "$out"
missed=0

# expect_fail NAME COMMAND...: the command must exit non-zero
expect_fail() {
  local name=$1; shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "MISSED $name: the check passed a bad input ($out/$name.log)"
    missed=1
  else
    echo "caught $name: $(grep -m1 -E 'FAIL|ERROR|Error' "$out/$name.log" | cut -c1-120)"
  fi
}

# scan shift: one flop's SI skips its predecessor
python3 tests/faults/scan_break.py skip build/tile/rxeq_tile.v "$out/rxeq_tile_skip.v" || exit 1
expect_fail scan_skip tb/scan_shift.sh -o "$out/scan_skip" tile "$out/rxeq_tile_skip.v"
# scan shift: scan_en moved to 9 ns before a clock edge
expect_fail scan_en_timing tb/scan_shift.sh -o "$out/scan_timing" tile +scan_en_offset_ps=1000
# four-state: dec_valid loses its reset
expect_fail fourstate tb/fourstate.sh -o "$out/fourstate" -f tests/faults/fourstate_dec_valid_reset.patch
# top bench: the CMD LOAD bit taken from PWDATA bit 0, which the registers case must catch
expect_fail bench_cmd_load tests/faults/bench_fault.sh -o "$out/bench_cmd_load" \
  tests/faults/bench_cmd_load_bit.patch registers
# flat timing: clk at 700 ps
expect_fail flat_timing env RXEQ_FLAT_LEVEL=tile RXEQ_FLAT_MODE=func RXEQ_FLAT_CORNER=SS \
  RXEQ_FLAT_SDC=tests/faults/flat_tight_tile.sdc RXEQ_FLAT_OUT="$out/flat" sta -no_init -threads 4 -exit flow/flat_timing.tcl
# targets: SLVT share and layers
RXEQ_GOOD_DB=build/tile/8_eco.odb RXEQ_BAD_DB="$out/targets_bad_tile.odb" \
  openroad -no_init -exit tests/faults/targets_bad_tile.tcl > "$out/targets_bad_tile.log" 2>&1 || exit 1
expect_fail targets env RXEQ_LEVEL=tile RXEQ_BUILD=build/tile RXEQ_LIBDIR=build/lib \
  RXEQ_CHECK_DB="$out/targets_bad_tile.odb" openroad -no_init -exit flow/check_floorplan.tcl
# IR sum: the two levels over 3%, and a report without the figure
expect_fail ir_over python3 flow/ir_sum.py --tile tests/faults/ir_tile_report.json --top tests/faults/ir_top_over.json
expect_fail ir_no_figure python3 flow/ir_sum.py --tile tests/faults/ir_tile_report.json --top tests/faults/ir_top_no_figure.json
exit $missed
