# ALOFI-RXEQ

ALOFI-RXEQ is the PAM6/PAM8 receive equalizer and joint two-symbol slicer of
one 37.5 GBd lane of an 800G optical DSP, hardened in ASAP7 at 1.171875 GHz
(853.333 ps). Every cycle it takes 32 ADC samples, equalizes them with a
16-tap FFE and a one-tap DFE unrolled over every level, resolves the 16
symbol pairs of the word with a look-ahead network, and returns 16 pair
decisions to the PCS and one Mueller-Muller timing error to the CDR. Sign-sign
LMS adapts the taps, the DFE tap and the eight tracked levels. The block is
`rxeq_top`, which holds sixteen copies of the hardened tile `rxeq_tile`.

![placed top](runs/pictures/top_place.png)

## Targets and results

Figures come from the working build of this session, at the commits named
in `runs/README.rst`: the tile routed at 9270724 and signed off at 007d591,
the top placed and given its clock tree at 27f0f78 and globally routed at
007d591. Timing is at SS with
5% OCV; routed figures use parasitics extracted by OpenRCX.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 853.333 ps | tile +48.4 ps routed (sign-off: +48.4 ps); top -111.0 ps after its clock tree, on the LMS integrators | `build/tile/8_eco.timing.txt`, `build/top/5_cts.timing.txt` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +25.1 ps SS, +8.1 ps FF routed (sign-off: +8.1 ps); top +13.9 ps SS, +4.4 ps FF after its clock tree | same |
| core skew across the hierarchy | at most 100 ps | 98.6 ps over the top's registers at SS after repair (68.6 ps before it), the tiles' registers inside that range; 151.5 ps on global-route parasitics; flat timing not run on a routed top yet | `build/top/5_cts.timing.txt`, `runs/top_clock_tree.rst` |
| throughput | 1 word per cycle | 1.0 | bench `workload_pam8` |
| decision latency | at most 14 cycles | 13 | bench, every run |
| timing-error latency | at most 17 cycles | 16 | bench, every run |
| bit-exact against the model, both modes, LMS from presets in 40,000 cycles | every word | 11 top runs and 4 tile runs pass, RTL and the tile's netlist | sign-off `bench`, `gatesim` |
| cells | about 22,000 per tile, 367,000 in all | 22,378 per tile, 28,479 top, 386,500 in all (synthesis, NTAPS = 16); 24,412 per tile routed | synthesis, `runs/ntaps.rst` |
| SLVT share | at most 35% | tile 6.1% routed; top 6.9% after its tree | routing, clock tree |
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

The design is **not signed off**. The RTL is frozen at commit 1a4e439
(below). Closed: the specification, interface and design review; the RTL
of tile and top at NTAPS = 16; the bit-exact model, its cases and studies;
both benches with coverage and mutants above their bars; the SDC of both
levels and modes; the tile from synthesis to GDS and its abstract (LEF and
a Liberty model for SS, TT and FF, each written from the routed tile in a
session of its own); the top's scan chains, its clock trunk and its clock
tree; the project's own sign-off scripts, each seen to fail on a bad input
(`make own-faults`); and CI (`make ci`, which now runs coverage too; it
passed in a fresh clone with an empty HOME at the landing commit).

Open, with the pending rows in `signoff/pending`:

* The tile's inputs `la_entry[0]` and `la_entry[2]` reach logic without an
  input buffer (sign-off `electrical`). The ECO that added the buffers on
  the routed tile stopped on DRT-1231, so the clock-tree stage adds them at the
  next rebuild of the tile.
* The top's LMS integrators (tap, level and DFE) missed setup by up to
  111 ps at SS after the clock tree, 267 endpoints in all. About 50 ps of
  that was skew: the gated integrators were not aligned with the step
  registers that feed them. With the gates copied and aligned (committed;
  run by hand on the same placed top) the stage ends at -61.2 ps
  (TNS -868 ps), hold +21.1 ps SS and +4.6 ps FF, and a register spread of
  66.7 ps. The rest is the level integrator's own loop, -53 ps already at
  placement with ideal clocks. On global-route parasitics, though, that
  database reads -350 ps of setup and -163 ps of hold, against -160 and
  -77 ps without the copies: there the top's register spread grows to
  286 ps (152 ps without the copies), so the alignment has to be made on
  routed clock wires, not on the clock stage's M5 estimate. The trunk's
  west half routes slow, and repair had resized trunk buffers. With the
  trunk held against repair, at twice the width and spacing and with
  buffers at most 40 um apart (now the defaults), the same stage reads
  -154.3 ps of setup at SS, -37.9 ps of hold at FF and a spread of 159 ps at SS on
  global-route parasitics; aligning on those parasitics is next. The head path of
  finding O2 missed by 9.9 ps (`runs/top_clock_tree.rst`).
* The top's global route is clean (0 overflow after 15 iterations, left to
  the detailed router otherwise) at -159.8 ps of setup and -76.5 ps of hold
  (FF) on global-route parasitics. The repair at global route stopped the
  incremental router (GRT-0228), so hold is not repaired after the tree.
  The first detailed route of the top was stopped in its first pass
  (`runs/top_route.rst`), since much of the setup miss turned out to be
  skew of the gated integrators; the top goes back to its clock tree with
  the gates aligned.
* The top's sign-off run, flat timing on the routed design, the top's scan
  shift and the IR sum of both levels wait for the routed top. Review
  findings O2 and B4 wait for the same runs.
* Detailed routing of the tile takes 80 minutes at the 0.10 layer
  adjustment that clears its pin-corner overflow (`runs/tile_grid_route2.rst`).
* Mutant survivors that no test can catch are listed in `tb/README.rst`.
* The short four-state run covers reset, configuration and the first
  decisions (200 lines of `lms_pam8`); the gaps of finding L1 need
  `tb/fourstate.sh gaps +lines=700`, which `make signoff` does not run.
* One `make signoff` from a clean checkout has not been run yet. It
  rebuilds both levels (the tile's detailed routing alone takes about
  80 minutes on eight threads) before its checks.

Four flow changes are committed but not yet in the build that the figures
above come from: the clock-tree stage buffers any input that still reaches
logic directly after hold repair (the tile's pending `electrical` item),
the top's clock gates are copied per strip and aligned with the branches,
the aligned trunk is held against repair, and the trunk runs at twice the
width and spacing with buffers at most 40 um apart (`runs/top_clock_tree.rst`).
They take effect at the next rebuild of the tile and the top.

### RTL freeze

The RTL is frozen at commit 1a4e439, the last commit that touched `rtl/`.
From here on an RTL change needs a reason from a report, a review finding
or a failing test, written in its commit message. The LMS integrator
stage may call for the first such change if the rebuilt clock tree does
not close it.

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
`build/handoff`, and `make signoff` runs the signoff command on the tile and
then the top, followed by the project's own checks (`flow/signoff.sh`,
summary in `build/signoff/summary.txt`).
