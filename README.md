# ALOFI-RXEQ

ALOFI-RXEQ is the PAM6/PAM8 receive equalizer and joint two-symbol slicer of
one 37.5 GBd lane of an 800G optical DSP, hardened in ASAP7 at 1.171875 GHz
(853.333 ps). Every cycle it takes 32 ADC samples, equalizes them with a
16-tap FFE and a one-tap DFE unrolled over every level, resolves the 16
symbol pairs of the word with a look-ahead network, and returns 16 pair
decisions to the PCS and one Mueller-Muller timing error to the CDR. Sign-sign
LMS adapts the taps, the DFE tap and the eight tracked levels. The block is
`rxeq_top`, which holds sixteen copies of the hardened tile `rxeq_tile`.

![top at global route](runs/pictures/top_grt_map.png)

Cell map of the top after repair at global route (`build/h_top6`, commit
afcd75c; `flow/layout_map.tcl`): the sixteen tiles in dark blue, the top's
logic in the spine between them (grey to red by how full each square
micron is), clock cells in cyan and hold buffers in magenta, most of those
along the south band by the ADC inputs.

## Targets and results

Figures come from the working build at the commits named in
`runs/README.rst`: the tile routed at 9270724 and signed off at 007d591;
the top placed at 27f0f78, given its clock tree at b930c8c and globally
routed and repaired at afcd75c (by hand, `runs/top_route2.rst`). Timing
is at SS with 5% OCV; routed figures use parasitics extracted by OpenRCX,
global-route figures the global router's estimate.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 853.333 ps | tile +48.4 ps routed (sign-off: +48.4 ps); top -7.3 ps at global route after repair (-31.3 ps before it), not yet detail-routed | `build/tile/8_eco.timing.txt`, `runs/top_route2.rst` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +25.1 ps SS, +8.1 ps FF routed (sign-off: +8.1 ps); top +22.8 ps SS, +3.8 ps FF at global route after repair | same |
| core skew across the hierarchy | at most 100 ps | 106.7 ps over the top's registers at SS at global route (the tiles' registers inside that range); flat timing not run on a routed top yet | `runs/top_route2.rst` |
| throughput | 1 word per cycle | 1.0 | bench `workload_pam8` |
| decision latency | at most 14 cycles | 13 | bench, every run |
| timing-error latency | at most 17 cycles | 16 | bench, every run |
| bit-exact against the model, both modes, LMS from presets in 40,000 cycles | every word | 11 top runs and 4 tile runs pass, RTL and the tile's netlist | sign-off `bench`, `gatesim` |
| cells | about 22,000 per tile, 367,000 in all | 22,378 per tile, 28,479 top, 386,500 in all (synthesis, NTAPS = 16); 24,412 per tile routed, 34,784 top at global route | synthesis, `runs/ntaps.rst` |
| SLVT share | at most 35% | tile 6.1% routed; top 6.9% at global route | routing |
| tile utilization | 58% at start | 58% target, 61.8% routed (73.008 x 73.440 um) | floorplan, routing |
| channels between tiles | at most 10 um | 8.21 um | floorplan check |
| outline | about 4:1 | 676.9 x 180.9 um, 3.74:1 | floorplan |
| layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | tile routed on M1 to M5 (check_floorplan `wires`); top to be routed | `flow/check_floorplan.tcl` |
| static IR drop | at most 3% per rail (tile 1%, top 2%) | tile 0.82% VDD (sign-off `ir`, 98 feed points a rail); top not routed yet | `build/signoff/rxeq_tile` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.3% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | tile 29 of 30; top 27 of 30, 18 of 20 | sign-off `mutants` |
| scan | full scan, chains to the west edge | tile: one chain of 2,029 flops shifts clean; top: 9 chains stitched (4,584 top flops, 16 lockup latches) | `tb/scan_shift.sh` |
| sign-off | SIGNOFF PASS at both levels | tile: every check passes but one (input buffers on `la_entry[0]` and `[2]`, pending); top not run yet | `build/signoff/rxeq_tile/report.json` |

## Status

The design is **not signed off**, and no `make signoff` from a clean
checkout has finished. The RTL is frozen at commit 1a4e439 (below).
Closed: the specification, interface and design review; the RTL of tile
and top at NTAPS = 16; the bit-exact model, its cases and studies; both
benches with coverage and mutants above their bars; the SDC of both levels
and modes; the tile from synthesis to GDS and its abstract (LEF and a
Liberty model for SS, TT and FF, each written from the routed tile in a
session of its own); the top's scan chains, its clock trunk and its clock
tree; the project's own sign-off
scripts, each seen to fail on a bad input (`make own-faults`); and CI
(`make ci`, which runs coverage too).

Open, with the pending rows in `signoff/pending`:

* **Top detailed route.** The top's first detailed pass leaves 73,445
  violations (56 minutes on 12 threads), mostly shorts and end-of-line
  keep-outs on M2 and M4 in the spine, where the global route had every
  track (layer adjustment 0.0). We stopped it in its second pass, since it
  could not have reached GDS and sign-off in this session. With more
  headroom (0.30 or 0.50 on M2) the global router keeps an
  overflow through round after round of iterations, which points at too
  few horizontal tracks in the 20 um spine for the top's east-west wiring
  (`runs/top_route2.rst`). The next step is a floorplan change (a taller
  spine, or more of the top's wiring over the tiles on M6) and a new top
  placement. Until the top routes, its sign-off run, flat timing, scan
  shift, targets and the IR sum of both levels wait, and so do review
  findings O2 and B4.
* **Clean `make signoff`.** The run of commit 6c009c8 was stopped after
  2 h 23 min, with the tile's detailed route stuck in iteration 43 on 2
  violations (`runs/clean_signoff.rst`). The tile's detailed route now ends
  at iteration 30 and the ECO stage routes any net left in violation, and
  `make -j2 signoff` runs the tile's checks while the top is built. At the
  present run times (tile about 2 hours to its views, top about 4 hours to
  GDS, sign-off about 1 hour) a clean run does not fit in one session yet;
  the top's detailed route is the stage to shorten.
* **Top skew.** The register spread at global route is 106.7 ps at SS,
  over the 100 ps target. The ECO stage now gives the early clock groups
  delay buffers on the routed top's extraction and then repairs hold
  (commit 7613bfb); it has run on a global-route database, not yet on a
  routed top. An alignment on a trial global route in the clock stage
  made the spread worse (159.7 ps) and is off.
* The tile's inputs `la_entry[0]` and `la_entry[2]` reach logic without an
  input buffer (sign-off `electrical`) in the routed tile of commit
  9270724; the clock-tree stage now adds the buffers. The tile built from
  a clean checkout at commit ad9df4e (`make signoff-tile`, three threads,
  2 h 38 min to its views) routed with 0 DRC violations, +20.0 ps of setup
  at SS and +9.9 ps of hold at FF; its sign-off phase was still running at
  this landing (`runs/clean_signoff.rst`).
* Mutant survivors that no test can catch are listed in `tb/README.rst`.
* The short four-state run covers reset, configuration and the first
  decisions (200 lines of `lms_pam8`); the gaps of finding L1 need
  `tb/fourstate.sh gaps +lines=700`, which `make signoff` does not run.

What changed in the top's route stage (`runs/top_route2.rst`): the global
router had put the top's long nets and clock branches on M2 and M4, lower
layers of higher resistance, which gave -154.3 ps of setup, -37.9 ps of hold at
FF and 159 ps of spread. Layer assignment by resistance
(`TOP_GRT_RESISTANCE_AWARE`) took that to -31.3 ps, -2.3 ps and 105.5 ps on
the same clock tree. Repair now runs on that estimate and the stage then
routes every net again (`TOP_GRT_REPAIR = full`), since the incremental
router had stopped with GRT-0228.

### RTL freeze

The RTL is frozen at commit 1a4e439, the last commit that touched `rtl/`.
From here on an RTL change needs a reason from a report, a review finding
or a failing test, written in its commit message. No RTL change has been
made since. At global route after repair the worst path of the top is an
LMS level integrator at -7.3 ps (`runs/top_route2.rst`), which the routed
top will decide.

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
