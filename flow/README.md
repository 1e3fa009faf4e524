# ALOFI-RXEQ physical flow (to placement)

Run from the repository root:

    make                  # both levels placed, the tile's views, both floorplan checks
    make synth            # build/tile/1_synth.v, build/top/1_synth.v and their cell counts
    make tile-place       # build/tile/{2_floorplan,3_pdn,4_place}.odb
    make tile-views       # build/tile/rxeq_tile.lef, rxeq_tile_{SS,TT,FF}.lib (from 4_place.odb)
    make top-place        # build/top/{2_floorplan,3_pdn,4_place}.odb
    make tile-check top-check
    make NUM_THREADS=4 ...   # thread count (default 8), passed to set_thread_count

File lists come from the "files" (and "inc") arrays of designs/rxeq_tile.json (tile) and
design.json (top). NTAPS is read from rtl/rxeq_pkg.sv. Settings are in flow/config.mk.

| stage | script | output |
| --- | --- | --- |
| synthesis | synth.tcl (yosys -c), cellcount.py | 1_synth.v, synth_cells.{txt,json}, synth_stat.txt |
| floorplan | floorplan.tcl, scan_swap.tcl | 2_floorplan.odb/.png/.txt |
| power grid | pdn.tcl | 3_pdn.odb/.png |
| placement | place.tcl | 4_place.odb/.png, 4_place.timing.txt, 4_place.cells.txt |
| tile views | abstract.tcl | rxeq_tile.lef, rxeq_tile_<corner>.lib |
| check | check_floorplan.tcl | check_floorplan.log, exit status |

Logs are build/<level>/<N>_<stage>.log.

## Stamps

build/ persists while the checkout is recreated with new dates. Every stage depends on
build/<level>/<N>_<stage>.stamp, a JSON list of its inputs' SHA-256 (scripts, RTL, SDC,
settings, tool versions and the previous stage's stamp), written by flow/stamp.py only when
it changes. A stage reruns when the content of an input changes, not its date. Paths in a stamp
are relative to the repository, the source tree or the build folder, so a clone elsewhere
reuses the results. `make clean-stamps` forces a rerun.

## Synthesis

Slow corner (SS). Flat tile; the top with rxeq_tile as a black box (read_slang
--blackboxed-module), instances g_tile[k].u_tile. Kogge-Stone $lcu map, no FA/HA
extraction; flops by dfflibmap to DFFHQNx1 (DFFHQx4/DFFLQx4, SDF*, ICG* and the weak
*xp* cells in dont-use); logic by ABC (the platform's delay script, -D period) over LVT
and SLVT; the RVT SEQ library is read only for the RTL's ICGx1_ASAP7_75t_R. Register
names kept (splitnets, rename -wire).

## Floorplan

- Scan: every DFFHQNx<n>/DFFLQNx<n> becomes SDFHx<n>/SDFLx<n> (odb), SE on scan_en,
  SI tied to the flop's own QN until the chains are stitched. DFFASRHQN (asynchronous
  reset synchronizers, core_down) stay.
- Tile: core = die from the scan-swapped cell area at TILE_UTIL (0.58), near square, height
  a whole number of row pairs (0.54 um), width a multiple of 0.432 um (sites and M5 tracks).
  All signal pins on the north edge, M5 tracks clear of the M5 straps, west to east:
  scan_in, scan_en, window sample m with coefficient c_m (sample order), tags, cfg_dfe,
  cfg_thr, clk (centre), la_map, la_entry, dec_code, cfg_err_*, mm_sum, lms_*, scan_out.
- Top: west end, 8 columns of two tiles (even k south R0, odd k north MX), channels of
  TOP_CHANNEL (8, rounded up to the 0.432 um grid), spine, bands; sizes from the tile's
  abstract. Pins: adc_data south by sample over the column of its tile, clk, adc_valid and
  ted_* in the middle of the central channel, dec_data north by pair over its column,
  dec_valid north centre, the rest on the west edge (M4).
- Routing layers M2-M5 (tile) and M2-M7 (top), recorded in the odb for the check.
  Taps every 25 um; at the top rows are cut around the tiles with a 1.08 um halo.

## Power grid

Tile: M1/M2 rails, M5 straps (pins on M5). Top: M1/M2 rails, M5 straps outside the tiles,
sparse M6 (10.8 um) and M7 (21.6 um) straps, M8/M9 mesh (1.6 um, 21.6 um) with pins on M9,
-cut_pitch on M6-M7 and M8-M9; the tiles' M5 pins connect to the M6 straps.

## Placement

Timing-driven and routability-driven global placement, the tile's scan chain stitched through
the placed flops (scan_in -> serpentine in 5.4 um bands -> scan_out, the RTL's placeholder tie on
scan_out cut off and a buffer driving the port; the top's chains stay as the RTL wires them
through the tiles), repair_design, repair_timing -setup
(sizing, Vt swap, buffering) at the top (TOP_PLACE_REPAIR_TIMING=1 in the Makefile) and at the tile
only with PLACE_REPAIR_TIMING=1 (flow/config.mk; the tile meets timing without it), detailed placement, mirroring, global_connect. The
report (4_place.timing.txt) is at SS with the func SDC (5% derate and 26 ps uncertainty in
the SDC) and placement parasitics, ideal clocks.

## Known limits

- Shift mode in OpenSTA: with scan_en = 1 by case analysis, a flop behind an ICG is left
  unclocked (the ICG passes no edge when SE is held at 1; 'signoff help closing'), so
  check_setup with rxeq_tile.shift.sdc reports the gated flops' endpoints as unconstrained.
  signoff times them. The check runs the func SDC.
- Clocks are ideal up to placement; hold is not repaired yet.

## Check

flow/check_floorplan.tcl exits 1 on: an SDC object query that matches nothing (read_sdc
with get_* wrapped to error), check_setup findings (unconstrained endpoints, missing
delays, unclocked registers, loops), an unplaced/out-of-die/off-grid/overlapping macro,
illegal placement or unplaced cells, an unconnected supply pin, routing layers other than
M2-M5/M2-M7; tile: utilization off 58% by more than 4 points, a pin off the north edge,
off the M5 tracks or close to a strap, clk away from the middle; top: tile orientation,
row, column order, channels over 10 um, pins on the wrong edge, adc samples out of order.

To see it fail (a database with a pin moved south, a supply pin cut, a cell unplaced, and
an SDC with a query that matches nothing):

    openroad -no_init -exit /tmp/badcheck/mkbad.tcl      # writes /tmp/badcheck/bad_tile.odb
    RXEQ_SDC=/tmp/badcheck/bad.sdc RXEQ_LEVEL=tile RXEQ_BUILD=build/tile RXEQ_LIBDIR=build/lib \
      RXEQ_CHECK_DB=/tmp/badcheck/bad_tile.odb openroad -no_init -exit flow/check_floorplan.tcl; echo $?
