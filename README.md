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

Cell map of the tile after its ECO (commit 42c407f,
`flow/layout_map.tcl`): cells grey to red by how full each square micron
is, clock cells in cyan, hold cells (HB4xp67 delay cells) in magenta, in
a band along the input pins of the north edge. It routed with no
violation and has SIGNOFF PASS.

![top after its ECO](runs/pictures/top_eco_map.png)

The top after its ECO (commit 42c407f), drawn the same way: the sixteen
tiles in dark blue, the top's cells in the 36 um spine between the two
rows, clock cells in cyan and hold buffers in magenta. Its detailed
route reached no violation at iteration 6 of the route stage and again
after the ECO.

## Targets and results

The machine was replaced again before the session of commit 42c407f,
and both levels are built again from the committed files
(`runs/clean_signoff.rst`, last sections). Tile figures come from the
tile of commit 42c407f (hold repair with delay cells), built from
synthesis to its views and signed off on twelve threads: SIGNOFF PASS.
Top figures come from the
top of commit 42c407f (36 um spine, the new power grid, on that tile's
views), built from synthesis through its route stage on eleven threads,
with its ECO, GDS and sign-off run again with the files of commit
0a33563 (ECO 10:45 to 11:34, sign-off 14:13 to 14:44 on 2026-12-24);
figures of earlier tops name their commit.
Timing is at SS with 5% OCV;
routed figures use parasitics extracted by OpenRCX.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 853.333 ps | tile +1.8 ps routed (sign-off +7.6 ps); top 0.0 ps after its ECO of commit 0a33563 (sign-off **+0.007 ps**, `slack` passed; -2.0 ps after the ECO of commit 42c407f); **-52.5 ps** flat across the hierarchy, from the top's configuration registers into the tiles' input delay cells (`flat_timing`); the top of commit ab3db41 read -33.6 ps | `build/tile/8_eco.timing.txt`, `build/top/8_eco.timing.txt` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +27.2 ps SS, +9.5 ps FF routed (sign-off +9.5 ps); top +12.5 ps SS, +6.1 ps FF after its ECO of commit 0a33563 (route stage -9.9 ps at SS), and the sign-off's hold passes (+2.7 ps); flat, -18.3 ps at SS and -8.3 ps at FF on `adc_data` ports counted from the hierarchy's mean arrival (`flat_timing`) | same |
| core skew across the hierarchy | at most 100 ps | 96.8 ps at SS and 61.3 ps at FF over all 36,620 registers, flat (ECO of commit 0a33563); the top's own registers 77.1 ps at SS | `build/signoff/flat/top_func_SS.skew.txt`, `runs/clean_signoff.rst` |
| throughput | 1 word per cycle | 1.0 | bench `workload_pam8` |
| decision latency | at most 14 cycles | 13 | bench, every run |
| timing-error latency | at most 17 cycles | 16 | bench, every run |
| bit-exact against the model, both modes, LMS from presets in 40,000 cycles | every word | 11 top runs and 4 tile runs pass, RTL and the tile's netlist | sign-off `bench`, `gatesim` |
| cells | about 22,000 per tile, 367,000 in all | 22,378 per tile, 28,479 top, 386,500 in all (synthesis, NTAPS = 16); 23,259 per tile routed; top 35,509 after its ECO (commit 42c407f) | synthesis, `runs/ntaps.rst` |
| SLVT share | at most 35% | tile 6.4% routed; top 7.4% after its ECO of commit 0a33563 (clock network all LVT at the top) | routing, ECO |
| tile utilization | 58% at start | 58% at the floorplan, 58% placed, 60.4% routed (73.008 x 73.440 um; `targets_tile` passed) | floorplan, routing |
| channels between tiles | at most 10 um | 8.21 um | floorplan check |
| outline | about 4:1 | 676.9 x 196.6 um, 3.44:1 (36 um spine, commit 1eba24e), routed at commit 42c407f; 676.9 x 188.5 um (3.59:1) on the tops before | floorplan |
| layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | tile routed on M2 to M5 (sign-off `routing`: no net above M5); top routed on M2 to M7 | `flow/check_floorplan.tcl`, route logs |
| static IR drop | at most 3% per rail (tile 1%, top 2%) | tile 0.55% VDD, 0.51% VSS (sign-off `ir`, fed every 5.4 um by the top's M6); top 1.52% VDD, 1.61% VSS (sign-off `ir` passed, ECO of commit 42c407f, the grid of commit 74d2a06 fed by the bumps as 16 um pads); 18.6% and 6.2% on the top of commit ab3db41 before that grid (`runs/top_power_grid.rst`) | `build/signoff/rxeq_tile`, `build/signoff/rxeq_top` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.3% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | tile 29 of 30 (sign-off of commit 42c407f); top 27 of 30, 18 of 20 | sign-off `mutants` |
| scan | full scan, chains to the west edge | tile: one chain of 2,029 flops shifts clean (`scan_tile`, tile of commit 42c407f); top: 9 chains stitched (4,584 top flops, 16 lockup latches) | `tb/scan_shift.sh` |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS** on the tile of commit 42c407f (`runs/excerpts/tile_signoff_42c407f.txt`); top: **SIGNOFF PASS** on its ECO of commit 0a33563 (30 checks passed, `record` included, in `flow/signoff.sh top` after the run with `--record` that renewed `runs/signoff.csv`; `runs/excerpts/top_signoff_0a33563.txt`); the own check `flat_timing` fails (listed), so the summary of `flow/signoff.sh` is OPEN | `build/signoff/*/report.json`, `runs/excerpts/` |

## Status

The RTL changed at commit f9df929: the APB bank's core_down flag is now
synchronized into `pclk`, cleared only by the reset that set it, and
recorded while `pclk` is at rest, and the bank raises a command's request
only after an edge at which the core was running (specification, "Core
reset seen from the APB side"). The top bench's directed run
`reset_directed` fails on the RTL before it and passes on it. Both levels
are being built again from synthesis on a new machine, with the tile
closed at a 40 ps minimum input delay on the pins that the top's
registers drive (commit 96b5133). The tile of that commit is signed off:
SIGNOFF PASS (26 checks, run with `--record`). The top of these commits
is not yet signed off; the sign-off of the top at commit 0a33563 below
was made on the RTL and tile before them and no longer stands for the
design. The figures in the table above are those of commit 0a33563 and
its tile of commit 42c407f unless a row names this build.

Closed: the specification, interface and design review; the RTL of tile
and top at NTAPS = 16; the bit-exact model, its cases and studies; both
benches with coverage and mutants above their bars; the SDC of both levels
and modes; the tile from synthesis to GDS and its abstract (LEF and a
Liberty model for SS, TT and FF, each written from the routed tile in a
session of its own); the tile's sign-off (SIGNOFF PASS, commit 42c407f) and its own checks
`scan_tile`, `fourstate`, `targets_tile` and `own_faults`; the top's
scan chains (`scan_top` passed), clock trunk and clock tree, its
floorplan and routed targets (`targets_top` passed on the ECO of commit
0a33563); the top's sign-off (SIGNOFF PASS on its ECO of commit 0a33563,
with `--record`: routing, DRC, LVS, static drop, slack, slew and the rest
clean; `ir_sum` at 2.07% and 2.12% of the supply against 3% on the ECO
of commit 42c407f); the project's own sign-off scripts, each seen to fail on a bad
input (`make own-faults`); and CI (`make ci`, which runs coverage too;
its last dry run, with an empty HOME, passed at commit 747fdcb in about
30 minutes on three threads).

Open, with the pending rows in `signoff/pending`:

* **Flat timing** (`flat_timing`): -52.5 ps of setup at SS flat across
  the hierarchy, while the top alone passes on the tile's timing model.
  The tiles' inputs pass two HB4xp67 delay cells before their first
  register (hold at the pins is the tile's job, input delay -min 0),
  which see up to 281 ps of slew from the top's wire where the tile was
  closed with BUFx4 driving its pins, and the top's registers on these
  paths are clocked after the tiles' registers they feed. Sizing up the
  drivers into the tile pins (`RXEQ_ECO_TILE_PIN_SLEW`, off) read
  -26.2 ps in a trial without routing again. The fix of the cause
  changes the interface (a minimum input delay at the tiles' pins, a pin
  slew limit the tile is closed at) and rebuilds both levels
  (`runs/clean_signoff.rst`, last sections). Flat hold misses by 18.3 ps
  at SS on `adc_data` ports, whose input delay the script counts from
  the hierarchy's mean arrival; the signoff command passes hold.
* **Top setup margin**: the signed-off top has +0.007 ps of setup at SS.
* **Clock-tree dummy loads in SLVT in the tile**: the tile's clock stage
  left 46 dummy loads (`clkload*`) in SLVT; the specification keeps clock
  buffers LVT. The top's ECO turns its own 95 into LVT; the tile, signed
  off at commit 42c407f, keeps them until it is built again (barring
  SLVT cells during the clock stage is the planned fix). No check judges
  it.
* **The top on the 36 um spine** (commit 42c407f, built from synthesis
  on the signed-off tile's views, eleven threads, 03:14 to 05:28 from
  floorplan to GDS): placement +0.2 ps at SS; second global route
  -12.8 ps against the implementation constraints (40 ps more setup
  uncertainty than the functional SDC), no overflow; routed clean;
  after its ECO -2.0 ps at SS, hold +12.6 ps at SS and +6.1 ps at FF
  (`runs/clean_signoff.rst`, last section). `make` resumes at the first
  stage whose inputs changed.
* Mutant survivors that no test can catch are listed in `tb/README.rst`.
* The short four-state run covers reset, configuration and the first
  decisions (200 lines of `lms_pam8`); the gaps of finding L1 need
  `tb/fourstate.sh gaps +lines=700`, which `make signoff` does not run.

### RTL changes after the freeze

The RTL was frozen at commit 1a4e439. It changed once since, at commit
f9df929, for the core reset's crossing into the APB bank, under the
failing directed run `reset_directed` (its commit message gives the
faults and the runs).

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
