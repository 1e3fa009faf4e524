# ALOFI-RXEQ physical flow

Run from the repository root:

    make                  # both levels placed, the tile's views, both floorplan checks
    make synth            # build/tile/1_synth.v, build/top/1_synth.v and their cell counts
    make tile-place       # build/tile/{2_floorplan,3_pdn,4_place}.odb
    make tile-check top-check
    make tile-cts         # build/tile/5_cts.odb (clock tree, setup and hold repair at SS and FF)
    make tile-route       # build/tile/6_grt.odb, 7_route.odb (global and detailed route, fill)
    make tile-eco         # build/tile/8_eco.odb, .spef (reroutes the nets of DRC markers, extracts)
    make tile-gds         # build/tile/rxeq_tile.{gds,v,spef}
    make tile-views       # build/tile/rxeq_tile.lef, rxeq_tile_{SS,TT,FF}.lib (from 8_eco.odb)
    make top-place        # build/top/{2_floorplan,3_pdn,4_place}.odb (needs the tile's views)
    make top-cts top-route top-eco top-gds   # the same stages for the top; rxeq_top.{gds,lef,v,spef}
    make handoff          # build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
    make signoff          # flow/signoff.sh: signoff on the tile, then the top, then own checks
    make own-faults       # every own check on a bad input (tests/faults/run.sh)
    make NUM_THREADS=4 ...   # thread count (default 8), passed to set_thread_count

File lists come from the "files" (and "inc") arrays of designs/rxeq_tile.json (tile) and
design.json (top). NTAPS is read from rtl/rxeq_pkg.sv. Settings are in flow/config.mk.

| stage | script | output |
| --- | --- | --- |
| synthesis | synth.tcl (yosys -c), cellcount.py | 1_synth.v, synth_cells.{txt,json}, synth_stat.txt |
| floorplan | floorplan.tcl, scan_swap.tcl | 2_floorplan.odb/.png/.txt |
| power grid | pdn.tcl | 3_pdn.odb/.png |
| placement | place.tcl | 4_place.odb/.png, 4_place.timing.txt, 4_place.cells.txt |
| check | check_floorplan.tcl | check_floorplan.log, exit status |
| clock tree | cts.tcl, corners.tcl, clock_trunk.tcl and head_split.tcl (top) | 5_cts.odb, 5_cts.timing.txt |
| routing | route.tcl, corners.tcl | 6_grt.odb/.timing.txt, 7_route.odb/.timing.txt/.drc.rpt |
| ECO | eco.sh, eco.tcl (eco_top.tcl and eco_top_after.tcl at the top) | 8_eco.odb/.spef/.timing.txt |
| GDS, netlist | gds.tcl, def2gds.py (KLayout) | 8_eco.def, <design>.gds/.v/.spef |
| views | abstract.tcl | rxeq_tile.lef, rxeq_tile_<corner>.lib (one session a corner); rxeq_top.lef |

The back-end stages are not part of `make ci`. The top's placement runs in two sessions
(RXEQ_PLACE_PHASE=global, then detail), because repair_design crashed on buffers of
timing-driven placement that the stitching had removed.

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
  reset synchronizers, the core's ready bit, the bank's ready_hold and request_enable) stay.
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

Timing-driven and routability-driven global placement, the scan chains stitched through
the placed flops (tile: scan_in -> serpentine in 5.4 um bands -> scan_out; top: 9 chains as
the specification describes, with lockup latches after each tile), repair_design, repair_timing -setup
(sizing, Vt swap, buffering) at the top (TOP_PLACE_REPAIR_TIMING=1 in the Makefile) and at the tile
only with PLACE_REPAIR_TIMING=1 (flow/config.mk; the tile meets timing without it), detailed placement, mirroring, global_connect. The
report (4_place.timing.txt) is at SS with the func SDC (5% derate and 26 ps uncertainty in
the SDC) and placement parasitics, ideal clocks.

## Clock tree

The tile's tree is built from LVT buffers (BUFx12 at the root, BUFx4 to BUFx12 below) with the
clock wires estimated on M5. The platform's clock-wire default (51 ohm/um) is well above
M5's 19 ohm/um and would inflate both the tree and its insertion delay. Once the tree exists,
`::clock_tree_built` is set and the func SDC is read again, so the port budgets count from the
registers' mean clock arrival. Setup and then hold are repaired with the Liberty of SS and FF
loaded as two corners, with a hold margin of TILE_HOLD_MARGIN (12 ps) or TOP_HOLD_MARGIN (8 ps),
because hold inside a tile reads a few ps worse in flat timing at the top.

The top's clock comes from its own trunk (clock_trunk.tcl; the specification, Clock tree): the tree
builder only grows the trees below the branch buffers, the clock gates and pclk
(clock_tree_synthesis -clk_nets), and delay buffers then align every branch and tile pair on
the latest mean arrival.

Before the trunk is built, two netlist steps of the top alone run in the clock stage: each clock
gate is split into one copy a branch region (rxeq_split_gates), and the window's head gates are
split (head_split.tcl): each gate in pin_valid's fanout whose output also reaches tile pins more
than 150 um away gets a copy for those pins alone, placed at the Steiner point of the valid
register, its other input's driver and the tile pins, and buffered by repair_design. Both keep the
logic as it is.

The summary in 5_cts.timing.txt gives the insertion delay at the registers (mean, minimum and
maximum, clock gates left out) for each corner. The top has to match that mean on its branches
to the tiles. `report_clock_skew` below it names the clock gates, whose clock pins sit early on
the tree by design, so the registers' spread is the figure to compare.

## Routing

Global route on the layers recorded in the database with the layer adjustments of
TILE_GRT_ADJUST or TOP_GRT_ADJUST (M2, M3, the layers above). The stage stops with
6_grt.failed.odb if overflow remains (the top leaves it to the detailed router,
RXEQ_GRT_ALLOW_CONGESTION), and after writing 6_grt.odb if setup WNS at global route is below
RXEQ_GRT_SETUP_FLOOR (-50 ps; -150 ps for the top's first pass). A smaller miss of setup or hold is repaired there,
incrementally. Detailed route runs on NUM_THREADS threads (make's NUM_THREADS, default 8).
Its violations are listed in 7_route.drc.rpt and counted in 7_route.timing.txt. Fillers of
all three Vt flavours are then placed, since the filler placer matches each gap to its
neighbours' implant. The timing of both corners in 7_route.timing.txt is on parasitics
extracted by OpenRCX with the platform's rules, written to 7_route.spef and read back once
for each corner (STA does not see the extraction otherwise).

## Implementation constraints of the top

The top's clock-tree and route stages read constraints/rxeq_top.impl.sdc instead of the func
SDC: the func SDC with 40 ps more setup uncertainty on clk and a 250 ps slew target. On the top
of commit 6751a87 the second global route read -5.8 ps of setup at SS and the extracted routed
database -65.7 ps, and 142 pins were over the library's 320 ps slew after routing. The ECO stage
and sign-off use the func SDC alone, so the figures in 8_eco.timing.txt are against the
requirement; those of 5_cts.timing.txt, 6_grt.timing.txt and 7_route.timing.txt of the top are
against the tighter constraints.

## ECO

eco.tcl runs on the routed database with the route stage's extraction loaded for both corners:
the top's skew ECO (delay buffers on early clock groups), then the steps of the top alone in
eco_top.tcl (delay buffers on the clock pins of port registers of clk that sit more than 5% of
the period less 3 ps from the mean arrival, one buffer for those of each clock net), slew repair by upsizing the drivers of pins over
their maximum slew, setup repair by sizing, threshold and pin swaps, and hold repair by delay
buffers. Only new and resized cells move. Their nets and the nets of the route stage's
violations are routed again; violations left at the end of a round send their nets back for
another round, from the second round on with keep-outs around markers between a signal net and
a supply shape. eco.sh runs the stage as OpenROAD sessions of its own: the repair phase (repair
and the first route), each further round, and the finish phase (keep-outs removed, fill,
extraction, summary). Each round's keep-outs are made in a new session before its first
detailed route, since keep-outs made after a detailed route in the same session did not clear
the tile's two M3 spacings. Supply pins of cells held with dont_touch (the trunk), which global_connect
passes over, are tied to VDD and VSS before the database is written. At the top, the repair
phase also splits a net whose pins stay over their slew limit with the driver at its largest
size: the farther half of its loads (at least 8) goes behind a BUFx12 at their centroid. Then
eco_top_after.tcl runs the top's last step in a session of its own, on the ECO's database and
extraction: the clock network's SLVT cells (the clock stage's dummy loads and its buffers on the
pclk wire) become their LVT twins, and the LVT cells outside the clock network on the worst path
of each endpoint that still misses setup become their SLVT twins (same footprints, no wire
changes; RXEQ_ECO_VT_ROUNDS rounds, default 4), undone if hold gets worse below zero. The
database is written before the session extracts again, since extract_parasitics drops the
wires' patches from the database in memory (when the step ran inside the finish phase, before
the database was written, the routed top lost its M2 minimum-area patches). RXEQ_ECO_TILE_PIN_SLEW
(off by default) sizes up the drivers of nets into the tiles' input pins over that slew. The
tile's ECO stamp lists neither eco_top.tcl nor eco_top_after.tcl, so a change there reruns the
top's ECO alone.

## GDS

gds.tcl writes the routed DEF and runs def2gds.py in KLayout. The script reads the DEF with the
platform's technology (asap7.lyt, whose layer map it keeps) but with the LEF files given as
absolute paths, because the .lyt names them relative to the DEF's folder and a DEF streamed
from elsewhere would lose its vias with only a warning. The standard cells' layouts come from
the platform's GDS of the L, R and SL libraries where they lie, and the script fails if a
placed cell has no layout.

## Estimate against extraction

`make top-gap` (or tile-gap) runs estimate_gap.tcl twice on the routed database: once on the route
stage's SPEF for the worst 50 endpoints at SS, once on a new global route's estimate for the same
endpoints, and writes build/<level>/estimate_gap.txt (endpoint, then slack, launch clock arrival,
data arrival and required time for each). It is a diagnostic with no verdict: it shows whether a
miss that appears at extraction comes from the data path's wires or from the clock.

## Known limits

- Shift mode in OpenSTA: with scan_en = 1 by case analysis, a flop behind an ICG is left
  unclocked (the ICG passes no edge when SE is held at 1; 'signoff help closing'), so
  check_setup with rxeq_tile.shift.sdc reports the gated flops' endpoints as unconstrained.
  signoff times them. The check runs the func SDC.
- Clocks are ideal up to placement.

## Check

flow/check_floorplan.tcl exits 1 on: an SDC object query that matches nothing (read_sdc
with get_* wrapped to error), check_setup findings (unconstrained endpoints, missing
delays, unclocked registers, loops), an unplaced/out-of-die/off-grid/overlapping macro,
illegal placement or unplaced cells, an unconnected supply pin, routing layers other than
M2-M5/M2-M7; tile: utilization off 58% by more than 4 points, a pin off the north edge,
off the M5 tracks or close to a strap, clk away from the middle; top: tile orientation,
row, column order, channels over 10 um, pins on the wrong edge, adc samples out of order.

To see it fail, `make tile-check-bad` writes a copy of the placed tile with a pin moved to the
south edge, a supply pin cut and a cell unplaced (tests/faults/floorplan_bad_tile.tcl), adds a
query that matches nothing to a copy of the SDC, and runs the check on both. The target passes
only when the check fails (four FAIL lines: sdc, placement, supply, pins).

## Flat timing

Sign-off times the top against the tile's Liberty model, so it sees neither the paths inside the
tiles nor the skew between a tile's registers and the top's. flow/flat_timing.tcl times the whole
design flat in OpenSTA. It reads the tile's netlist and the top's, links rxeq_top, reads the top's
SPEF and then the tile's SPEF once for every copy (`read_spef -path g_tile[k].u_tile`), sets
`::clock_tree_built` and reads the mode's SDC, so the port budgets count from the registers' mean
arrival over the whole design, and propagates the clocks. Every mode (func, shift) and corner (SS,
FF) is one session of `sta` with 4 threads, and the Liberty of a corner is the set of
flow/corners.tcl.

    tclsh flow/flat_timing.tcl                      # the four sessions, one after the other
    RXEQ_FLAT_JOBS=2 tclsh flow/flat_timing.tcl     # two at a time
    RXEQ_FLAT_MODE=func RXEQ_FLAT_CORNER=SS sta -no_init -threads 4 -exit flow/flat_timing.tcl

| variable | default | meaning |
| --- | --- | --- |
| RXEQ_FLAT_OUT | build/flat | logs and reports |
| RXEQ_FLAT_TOP_V, RXEQ_FLAT_TOP_SPEF | build/top/rxeq_top.v, .spef | `none` for the SPEF: no parasitics in the top |
| RXEQ_FLAT_TILE_V, RXEQ_FLAT_TILE_SPEF | build/tile/rxeq_tile.v, .spef | |
| RXEQ_FLAT_LEVEL | top | `tile`: the tile alone, with constraints/rxeq_tile.<mode>.sdc |
| RXEQ_FLAT_SDC | constraints/<design>.<mode>.sdc | replaces the SDC (for one session) |
| RXEQ_FLAT_JOBS, RXEQ_FLAT_THREADS, RXEQ_FLAT_TIMEOUT | 1, 4, 3600 s | sessions at a time, threads and time limit of each |
| RXEQ_LIBDIR | build/lib | decompressed Liberty |

Each session prints PASS or FAIL lines and one summary line, which the collecting run repeats:

    FLAT tile func SS: setup WNS 30.0 ps TNS 0.0 ps, hold WNS 13.0 ps TNS 0.0 ps, core skew 17.0 ps, 31 s, PASS

A session fails (exit 1) when it cannot read an input, when a cell other than fill, tap or decap
has no Liberty, when a tile instance is missing or empty, on a warning while the SPEFs or the SDC
are read, when a driver that has loads lacks parasitics, on check_setup findings (func only, see
Known limits), on negative or infinite setup or hold slack, and in func when the core skew is over
100 ps. A driver without loads (a clock tree's dummy load, an
unused input) is not held to the annotation. The files of a session are
<level>_<mode>_<corner>.log, .paths.txt (worst paths), .annotation.txt and, in func, .skew.txt.

The core skew is the spread of the clk latency over every register, the top's own and those of
all 16 tiles, at that corner. A register's latency is midway between its early and late arrival
(the definition of /opt/signoff/sdc.tcl), and clock gates are left out. The skew file lists the
minimum, mean and maximum for the top and for each tile.

Paths across a tile boundary come from one search through every pin of the 16 tile instances,
with the worst such path to each endpoint. They are grouped by where the path starts and ends
(top, tile or port), for example `top -> tile` for a broadcast register feeding a tile or
`tile -> tile` for a path that leaves one tile and enters another through the top. An INFO line per
group gives the worst slack, the number of endpoints and the worst skew between the launch and the
capture register (capture latency less launch latency). The worst path of each group is at the end
of the paths file. In func the look-ahead network is registered in the top (la_map at edge 7, the
prefix at edge 8), so `tile -> tile` holds only the scan chain between the two tiles of a column.

A session takes about 12 minutes and 10 GB. Reading the 16 SPEFs takes about 2 minutes, and
most of the rest is the SDC: at_mean_arrival walks the 36,600 register clock pins in Tcl, and the
timing is updated twice (before the port delays and after them).

Until the top is routed, the development run uses the placed top without parasitics:

    RXEQ_FLAT_TOP_V=build/top/4_place.v RXEQ_FLAT_TOP_SPEF=none tclsh flow/flat_timing.tcl

Only the tiles' nets are then held to the annotation. The placed top has no clock tree, so its
3,650 clk registers hang on the port (5 ns slew) and that run fails on slack and skew.
`RXEQ_FLAT_LEVEL=tile` runs the tile alone in half a minute a session.

To see it fail on a tile that passes, give it an SDC with clk at 700 ps
(tests/faults/flat_tight_tile.sdc, which sources the tile's func SDC; flat_tight_top.sdc does the
same for the top):

    RXEQ_FLAT_LEVEL=tile RXEQ_FLAT_MODE=func RXEQ_FLAT_CORNER=SS RXEQ_FLAT_SDC=tests/faults/flat_tight_tile.sdc \
      RXEQ_FLAT_OUT=build/faults/flat sta -no_init -threads 4 -exit flow/flat_timing.tcl

A missing SPEF (`RXEQ_FLAT_TILE_SPEF=build/faults/no.spef`) fails every session at once.

## Target checks

Some targets of the specification are not measured by sign-off, or only per level.

| target | limit | where |
| --- | --- | --- |
| SLVT cells | at most 35% of the standard cells, per level and over the top plus 16 tiles | check_floorplan.tcl (slvt, slvt_all) |
| signal layers | M1-M5 in the tile, M1-M7 in the top, read from the routed wires and vias | check_floorplan.tcl (wires) |
| supply layers | up to M5 in the tile, so M8 and M9 at the top only, where the mesh must be present on both | check_floorplan.tcl (wires) |
| static IR drop | tile and top added up, at most 3% of the supply on each rail | ir_sum.py |

check_floorplan.tcl runs on the routed databases as on the placed ones, with the same environment:

    RXEQ_LEVEL=tile RXEQ_BUILD=build/tile RXEQ_LIBDIR=build/lib RXEQ_CHECK_DB=build/tile/7_route.odb \
      openroad -no_init -exit flow/check_floorplan.tcl
    RXEQ_LEVEL=top RXEQ_BUILD=build/top RXEQ_LIBDIR=build/lib RXEQ_TILE_DIR=build/tile \
      RXEQ_CHECK_DB=build/top/7_route.odb openroad -no_init -exit flow/check_floorplan.tcl

Fill, taps and decap count neither in the utilization nor among the standard cells. A database
counts as routed when it holds wires or its name contains "route", and only then is the wires
check made. At the top, slvt_all counts the tile's database of the same stage 16 times
(RXEQ_CHECK_TILE_DB to name another). The SLVT share is also checked on the placed databases, where
it is about 7%.

tests/faults/targets_bad_tile.tcl writes a copy of the routed tile with 40% of the cells swapped to
SLVT, a signal strap on M6 and a supply strap on M8. The check then fails slvt and wires:

    RXEQ_GOOD_DB=build/tile/7_route.odb RXEQ_BAD_DB=build/faults/targets_bad_tile.odb \
      openroad -no_init -exit tests/faults/targets_bad_tile.tcl
    RXEQ_LEVEL=tile RXEQ_BUILD=build/tile RXEQ_LIBDIR=build/lib RXEQ_CHECK_DB=build/faults/targets_bad_tile.odb \
      openroad -no_init -exit flow/check_floorplan.tcl

flow/ir_sum.py reads report.json of the sign-off run of each level (default
build/signoff/rxeq_tile/report.json and build/signoff/rxeq_top/report.json, `--tile` and `--top`
to name others). The ir check lists one item per rail (drop/VDD, drop/VSS) whose text begins with
the drop in percent, and the figure ir_drop_pct is the worst rail. The script adds the two levels'
drops rail by rail and fails when a sum is over 3%, when a report, its ir_drop_pct or a rail is
missing, or when the worst rail does not match the figure. Each level's own share (1% and 2%) is
a limit of its sign-off configuration.

    python3 flow/ir_sum.py
    python3 flow/ir_sum.py --tile tests/faults/ir_tile_report.json --top tests/faults/ir_top_over.json       # 3.13% on VDD
    python3 flow/ir_sum.py --tile tests/faults/ir_tile_report.json --top tests/faults/ir_top_no_figure.json  # no figure

flow/guide_cut.tcl is a report, not a check: it reads the global-route guides of a top database and
counts, at each vertical cut, the nets that cross it on M2, M4 and M6 inside the spine (between the
tile rows) and elsewhere, against the spine's tracks on that layer. It is how the spine's load is
judged at global route, before a detailed route is started. It stops with an error when the
database has no guides or no spine between two rows of blocks (a clock-stage database or the tile).

    RXEQ_CHECK_DB=build/top/6_grt.odb RXEQ_CUTS="150 290 450" openroad -no_init -exit flow/guide_cut.tcl
