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

Cell map of the routed tile of the clean checkout (commit c33e73e,
`flow/layout_map.tcl`): cells grey to red by how full each square micron
is, clock cells in cyan, hold buffers in magenta (most of them by the
input pins along the north edge). No detailed-route violation is left
(a marker would show in yellow).

## Targets and results

The machine was replaced before the session of commit c33e73e and its
build cache came back empty, so both levels are being rebuilt from a fresh
clone (`runs/clean_signoff.rst`, last section; twelve threads). Tile
figures come from that rebuild (commit c33e73e; sign-off with the
configuration of commit 60bf396). Top figures marked "earlier" come from
the previous machine's runs (commits 23fa7dd to a6079fa), whose databases
are gone. Timing is at SS with 5% OCV; routed figures use parasitics
extracted by OpenRCX.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 853.333 ps | tile +20.0 ps routed (sign-off +22.1 ps); top: +1.1 ps after its clock stage against the implementation constraints (40 ps tighter than the functional SDC), with the head gates split (commit 1ad6af2); routed top about -61.4 ps against the functional SDC before its ECO, +0.04 ps after the ECO's sizing on the same parasitics (its route not finished) | `build/tile/8_eco.timing.txt`, `build/signoff/rxeq_tile`, `build/top/5_cts.timing.txt` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +26.6 ps SS, +9.9 ps FF routed (sign-off +9.9 ps); top +18.7 ps SS, +6.5 ps FF after its clock stage; routed top -21.8 ps before its ECO, +8.0 ps (with margin) after its hold repair on the same parasitics | same |
| core skew across the hierarchy | at most 100 ps | top's registers at SS after the clock stage: 31.6 ps among themselves (tiles' registers at their clk pin plus 176.0 ps); earlier routed top 64.9 ps at SS with the tiles' registers (commit a6079fa) | `build/top/5_cts.timing.txt`, `runs/top_lockup_skew.rst` |
| throughput | 1 word per cycle | 1.0 | bench `workload_pam8` |
| decision latency | at most 14 cycles | 13 | bench, every run |
| timing-error latency | at most 17 cycles | 16 | bench, every run |
| bit-exact against the model, both modes, LMS from presets in 40,000 cycles | every word | 11 top runs and 4 tile runs pass, RTL and the tile's netlist | sign-off `bench`, `gatesim` |
| cells | about 22,000 per tile, 367,000 in all | 22,378 per tile, 28,479 top, 386,500 in all (synthesis, NTAPS = 16); 24,414 per tile routed; top 36,238 after its clock stage | synthesis, `runs/ntaps.rst` |
| SLVT share | at most 35% | tile 6.1% routed; top 6.4% after the clock tree | routing, clock tree |
| tile utilization | 58% at start | 58% target, 61.8% routed (73.008 x 73.440 um) | floorplan, routing |
| channels between tiles | at most 10 um | 8.21 um | floorplan check |
| outline | about 4:1 | 676.9 x 188.5 um, 3.59:1 (28 um spine) | floorplan |
| layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | tile routed on M2 to M5 (sign-off `routing`: no net above M5); top recorded M2 to M7, routing in progress | `flow/check_floorplan.tcl` |
| static IR drop | at most 3% per rail (tile 1%, top 2%) | tile 0.90% VDD, 0.75% VSS (sign-off `ir`); top not routed yet | `build/signoff/rxeq_tile` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.3% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | tile 29 of 30; top 27 of 30, 18 of 20 | sign-off `mutants` |
| scan | full scan, chains to the west edge | tile: one chain of 2,029 flops shifts clean (`scan_tile`, commit c33e73e); top: 9 chains stitched (4,584 top flops, 16 lockup latches) | `tb/scan_shift.sh` |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS** (27 checks pass, the lock among them; configuration of commit 60bf396 on the tile of commit c33e73e; `runs/excerpts/tile_signoff_c33e73e.txt`); top: not run on this machine (earlier: SIGNOFF FAIL on a trial of the route stage's database of commit 6751a87) | `build/signoff/rxeq_tile/report.json`, `runs/excerpts/` |

## Status

The tile is **signed off** (SIGNOFF PASS); the top is not, and no
`make signoff` from a clean checkout has yet finished at both levels. The
RTL is frozen at commit 1a4e439 (below).

Closed: the specification, interface and design review; the RTL of tile
and top at NTAPS = 16; the bit-exact model, its cases and studies; both
benches with coverage and mutants above their bars; the SDC of both levels
and modes; the tile from synthesis to GDS, its abstract (LEF and a Liberty
model for SS, TT and FF, each written from the routed tile in a session of
its own) and its sign-off: SIGNOFF PASS with 27 checks passed, on the
rebuild of commit c33e73e with the configuration of commit 60bf396, and
all the tile's own checks passed (`scan_tile`, `fourstate`,
`targets_tile`, `own_faults`); the top's scan chains, clock trunk and
clock tree; the project's own sign-off scripts, each seen to fail on a
bad input (`make own-faults`); and CI (`make ci`, which runs coverage
too; its last dry run, with an empty HOME, passed at commit 298afdd).

Open, with the pending rows in `signoff/pending`:

* **Top route, ECO, GDS and sign-off.** The rebuild's top ran its
  floorplan, placement and clock stage (the floorplan check passed 11 of
  11, the tiles now on the row-pair grid). Its clock stage met setup at
  SS against the implementation constraints (+1.1 ps, that is about
  +41 ps against the functional SDC) after commit 1ad6af2 split the
  window's head gates (`flow/head_split.tcl`): before it, all nine setup
  misses were `pin_valid` to the head pins of tile 15 (-40.5 ps against
  the functional SDC), routed from the register at the centre west to
  the gate beside the sample registers and back east across the die.
  Its route stage (commit 1ad6af2) left 504 detailed-route violations
  after iteration 7 and read setup about -61.4 ps against the functional
  SDC once extracted (the reset register's high-fanout tree into the
  LMS clock gate's enable), hold -21.8 ps; the ECO stage's sizing took
  setup to +0.04 ps on the same parasitics and hold repair to +8.0 ps,
  before its detailed route (`runs/clean_signoff.rst`). That route did
  not converge: 3,200 violations after its iteration 5, from the 504 it
  started with; GDS and the top's phase of `make signoff` have not run.
  The fixes from the top's sign-off trial of commit 6751a87 (supply pins
  of the trunk's cells tied, the APB bits listed, the tiles' `scan_in`
  held in functional comparison, slew upsizing and early port registers
  in the ECO, implementation constraints for the clock and route stages)
  are in the flow; the ECO's (slew, port registers, supply ties) are
  running on the routed top, and the sign-off has not run on it. On the
  earlier routed top, extraction read setup about 80 ps worse than the
  second global route's estimate (commit a6079fa). `make top-gap` (commit e39d4ef) compares
  the two path by path: on the routed top of commit 1ad6af2 the gap is
  again 60 to 100 ps on the long paths across the die, all of it in the
  data path's wires (clock within about 10 ps), and on the head path
  every net carries 30 to 50% more capacitance extracted than estimated.
  The next top run needs an estimate calibrated on that extraction (a
  change to a script the tile shares, so the tile reruns too). On the
  tile's 50 worst endpoints, extraction reads between 11 ps worse and
  30 ps better than the estimate.
* **Top row-pair grid** (pending row `own:targets_top`): fixed in
  commit c33e73e and seen in the floorplan check; the row stays until the
  top's own targets check passes on its routed database.
* **Clean `make signoff`.** On twelve threads the tile takes 1 h 28 min
  from synthesis to its views and its signoff command about 45 minutes on
  two or three jobs; the top takes about 10 minutes to placement, 20 for
  its clock stage, 35 for its global routes and repair and about 3 h 25
  min for iterations 0 to 7 of its detailed route, so the whole flow does
  not fit in one session; `make` resumes at the first stage whose inputs
  changed.
* The ECO's keep-out rounds, now in sessions of their own, were not
  exercised on a real route: the rebuilt tile routed clean and its ECO
  had nothing to do. The phases were run once on a stub database.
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
