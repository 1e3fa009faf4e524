# ALOFI-RXEQ

ALOFI-RXEQ is the PAM6/PAM8 receive equalizer and joint two-symbol slicer of
one 37.5 GBd lane of an 800G optical DSP, hardened in ASAP7 at 1.171875 GHz
(853.333 ps). Every cycle it takes 32 ADC samples, equalizes them with a
16-tap FFE and a one-tap DFE unrolled over every level, resolves the 16
symbol pairs of the word with a look-ahead network, and returns 16 pair
decisions to the PCS and one Mueller-Muller timing error to the CDR. Sign-sign
LMS adapts the taps, the DFE tap and the eight tracked levels. The block is
`rxeq_top`, which holds sixteen copies of the hardened tile `rxeq_tile`.

![tile routed](runs/pictures/tile_route_map.png)

Cell map of the routed tile of the clean checkout (commit 776eee5,
`flow/layout_map.tcl`): cells grey to red by how full each square micron
is, clock cells in cyan, hold buffers in magenta (most of them by the
input pins along the north edge) and the two detailed-route violations
that are left in yellow, at the north-west corner.

## Targets and results

Figures come from the build of a fresh clone (`runs/clean_signoff.rst`):
the tile built and signed off at commit 776eee5 (eight threads; its
sign-off phase run again at commit 23fa7dd with the same result), the top
placed from commit abc965e with the floorplan of `runs/top_spine.rst`,
given its clock tree at commit 3561b61 and run through its route stage
with the settings of commit 23fa7dd (twelve threads). Commit 96ce473 then
changed the top's clock stage (`runs/top_lockup_skew.rst`), which the
clean clone ran again at commit a312efd. Timing is at SS with 5% OCV;
routed figures use parasitics extracted by OpenRCX.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 853.333 ps | tile +21.0 ps routed (sign-off +23.1 ps); top -3.5 ps at its second global route (commit 23fa7dd), -5.8 ps with the lockup-latch branch (trial, commit 96ce473) | `build/tile/8_eco.timing.txt`, `build/signoff/rxeq_tile`, `runs/clean_signoff.rst` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +26.3 ps SS, +7.8 ps FF routed (sign-off +7.8 ps); top +3.5 ps FF at its second global route (+6.1 ps in the trial) | same |
| core skew across the hierarchy | at most 100 ps | top's registers at SS: 106.5 ps at the second global route of commit 23fa7dd, set by the scan lockup latches' falling edge; 46.9 ps with their own branch (trial, commit 96ce473); routed top (route stage, commit 6751a87): 63.9 ps at SS, flat timing 64.2 ps | `runs/top_lockup_skew.rst` |
| throughput | 1 word per cycle | 1.0 | bench `workload_pam8` |
| decision latency | at most 14 cycles | 13 | bench, every run |
| timing-error latency | at most 17 cycles | 16 | bench, every run |
| bit-exact against the model, both modes, LMS from presets in 40,000 cycles | every word | 11 top runs and 4 tile runs pass, RTL and the tile's netlist | sign-off `bench`, `gatesim` |
| cells | about 22,000 per tile, 367,000 in all | 22,378 per tile, 28,479 top, 386,500 in all (synthesis, NTAPS = 16); 24,414 per tile routed | synthesis, `runs/ntaps.rst` |
| SLVT share | at most 35% | tile 6.1% routed; top 6.6% after the clock tree | routing, clock tree |
| tile utilization | 58% at start | 58% target, 61.8% routed (73.008 x 73.440 um) | floorplan, routing |
| channels between tiles | at most 10 um | 8.21 um | floorplan check |
| outline | about 4:1 | 676.9 x 188.5 um, 3.59:1 (28 um spine) | floorplan |
| layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | tile routed on M1 to M5; top to be routed | `flow/check_floorplan.tcl` |
| static IR drop | at most 3% per rail (tile 1%, top 2%) | tile 0.90% (sign-off `ir`, 98 feed points a rail); top not routed yet | `build/signoff/rxeq_tile` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.3% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | tile 29 of 30; top 27 of 30, 18 of 20 | sign-off `mutants` |
| scan | full scan, chains to the west edge | tile: one chain of 2,029 flops shifts clean; top: 9 chains stitched (4,584 top flops, 16 lockup latches) | `tb/scan_shift.sh` |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF OPEN, 25 checks pass and `routing` is open (2 M3 spacings, pending), run again at commit 23fa7dd; top: SIGNOFF FAIL, 16 checks pass, on a trial of the route stage's database without its ECO (commit 6751a87) | `build/signoff/rxeq_tile/report.json` |

## Status

The design is **not signed off**, and no `make signoff` from a clean
checkout has finished. The RTL is frozen at commit 1a4e439 (below).
Closed: the specification, interface and design review; the RTL of tile
and top at NTAPS = 16; the bit-exact model, its cases and studies; both
benches with coverage and mutants above their bars; the SDC of both levels
and modes; the tile from synthesis to GDS and its abstract (LEF and a
Liberty model for SS, TT and FF, each written from the routed tile in a
session of its own); the top's scan chains, its clock trunk and its clock
tree; the project's own sign-off scripts, each seen to fail on a bad input
(`make own-faults`); and CI (`make ci`, which runs coverage too).

Open, with the pending rows in `signoff/pending`:

* **Top route and first top sign-off.** The clean checkout's top ran its
  route stage at commit 6751a87 (clock stage of commit a312efd with the
  lockup latches on their own branch, twelve threads, 3 h 15 min): no
  overflow, 294 detailed-route violations after iteration 7, setup
  -65.7 ps at SS and hold -9.6 ps at FF on extracted parasitics, against
  -5.8 ps on the second global route's estimate; register spread 63.9 ps
  at SS (`runs/clean_signoff.rst`). The first sign-off of the routed top
  ran in a scratch copy on that database without the ECO: SIGNOFF FAIL
  with every check run (slack, clocks, electrical, grid, ir, routing, drc,
  lvs, structure, equiv, rtl and record failed; flat timing, the top's
  targets and the IR sum failed among the project's own checks). Fixed
  since, each in the flow or the configuration (commits 32b6ded to
  c8f24f6), and not yet run on a clean top:
  * grid and ir: the trunk's cells, held with dont_touch, which
    global_connect passes over, now get their supply pins tied in the
    clock stage and again in the ECO stage (304 pins were on no net);
  * structure: the 14 APB read-data bits that read 0 at every address
    and the 21 write-data bits above every field are listed, with the
    register map as the reason;
  * equiv and rtl: each tile's `scan_in`, read only in shift, is held at
    0 in the functional comparison (equiv passed with it, 6 of 6 items,
    on the trial's database);
  * slack and electrical: the top's clock and route stages repair
    against `constraints/rxeq_top.impl.sdc` (40 ps more setup
    uncertainty, 250 ps slew), and the ECO stage upsizes the drivers of
    pins over their slew (142 pins over, 79 after three rounds on a copy
    of the trial's database) before setup repair;
  * clocks (port skew 43.4 ps against 42.7 ps): the top's ECO gives the
    early ADC capture registers a delay buffer per clock net (three
    buffers on a copy, all 333 port registers then within 39.7 ps on the
    estimate).
  Still open: the tiles lie one row off the row-pair grid (the top's
  target check; pending, since the fix is in a stage script that the
  tile shares and waits for its next full rebuild), and the routing,
  drc and lvs results, which depend on the ECO's detailed route.
* **Tile routing.** Two M3 spacings between hold-buffer nets and the
  supply's via stacks at the north-west corner (pending row). Keep-outs
  around those markers with new global routes cleared them on a copy in
  a fresh session (`runs/tile_hold_band.rst`), but inside the ECO stage
  they did not: with the old guides (commit 8d16941) and with new global
  routes (commit e689556, clean clone) the same two places came back in
  every round (2, 4 and 6 violations over three rounds). The likely cause
  is that the router, called again in one session, does not see the new
  obstructions; the next attempt runs each round in a session of its own
  (`runs/clean_signoff.rst`).
* **Clean `make signoff`.** The tile takes about 3 h 20 min on eight threads
  from a fresh clone to its views, 1 h 46 min of it detailed route and
  1 h 26 min the ECO's three rerouting rounds; its signoff command took
  20 minutes on three jobs, and 57 minutes on two beside the top's
  detailed route. The top takes about 20 minutes for its clock stage, 30
  for its global routes and repair, and 3 h 25 min for iterations 0 to 7 of its
  detailed route on twelve threads, so the whole flow does not fit in
  one session; `make` resumes at the first stage whose inputs changed.
  The clean clone now holds the tile of commit e689556 (its sign-off
  again OPEN, 25 checks pass, `routing` pending) and the top's route
  stage of commit a6079fa (twelve threads, 3 h 25 min): 227
  detailed-route violations after iteration 7, no overflow, setup about
  -50.1 ps at SS against the functional SDC (-90.1 ps against the
  implementation constraints; -65.7 ps at commit 6751a87), hold -8.4 ps
  at FF, register spread 64.9 ps (`runs/clean_signoff.rst`). The top's
  ECO, GDS and sign-off follow in the next session. The top's stages depend on the tile's stamps, so any
  change to the tile's ECO stage reruns the top from its floorplan; the
  two open fixes that touch the tile's stage scripts (the keep-out
  rounds in sessions of their own, the tiles' row-pair grid) are held
  for one full rebuild of both levels.
* Mutant survivors that no test can catch are listed in `tb/README.rst`.
* The short four-state run covers reset, configuration and the first
  decisions (200 lines of `lms_pam8`); the gaps of finding L1 need
  `tb/fourstate.sh gaps +lines=700`, which `make signoff` does not run.

### RTL freeze

The RTL is frozen at commit 1a4e439, the last commit that touched `rtl/`.
From here on an RTL change needs a reason from a report, a review finding
or a failing test, written in its commit message. No RTL change has been
made since.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review |
| `rtl/` | SystemVerilog RTL, one module per file; sizing in `rxeq_pkg` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top and tile testbenches, four-state run, scan shift simulation |
| `tests/` | generated cases, model studies (pytest) |
| `constraints/` | SDC for each level and mode |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | runs table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs the model studies, the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the tile's flow through placement
with the floorplan check, and `signoff run --early` on both levels.
`.ci/run` installs what this uses and calls it.

`make` builds both levels to placement from the committed files,
`make top-gds` and `make handoff` build both to GDS and collect the hand-off
views (GDS, LEF, the tile's Liberty models, netlists, SPEF and SDC) in
`build/handoff`, and `make -j2 signoff` runs the signoff command and the
project's own checks on the tile as soon as the tile is routed
(`make signoff-tile`), and on the top once it has its GDS
(`flow/signoff.sh`, summary in `build/signoff/summary.txt`).
`make pictures` writes cell maps of both routed levels
(`flow/layout_map.tcl`).
