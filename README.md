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

Cell map of the tile after its ECO (commit 96b5133,
`flow/layout_map.tcl`): cells grey to red by how full each square micron
is, clock cells in cyan, hold cells (HB4xp67 delay cells) in magenta,
most of them along the input pins of the north edge. It routed with no
violation and has SIGNOFF PASS.

![top after its ECO](runs/pictures/top_eco_map.png)

The top after its ECO (commit f9df929, on that tile's views), drawn the
same way: the sixteen tiles in dark blue, the top's cells in the 36 um
spine between the two rows, clock cells in cyan and hold buffers in
magenta. Its detailed route reached no violation at iteration 6 of the
route stage and again after the ECO.

## Targets and results

The layout figures come from the build of 2026-12-24/25, for which both
levels were built from synthesis from the committed files on a new machine
(`runs/core_down_rebuild.rst`). The machine was replaced again before the
session of 2026-12-26, which changed only the top bench's `registers` case
and its fault run (commit daf4226, no RTL change); it rebuilt the tile to its
views from the committed files, with the same timing (+21.5 ps setup, hold
+26.2/+8.7 ps), and did not rebuild the top.
Tile figures come from the tile of commit 96b5133 (a 40 ps minimum input
delay on the pins that the top's registers drive, no SLVT cell in its
clock network), built on eleven threads from its floorplan. Top figures
come from the top of commit f9df929 (the synchronized core_down) on that
tile's views, built on eleven threads from synthesis to GDS with its ECO
(2026-12-24 23:50 to 2026-12-25 02:17), and signed off by the signoff
command with `--record` (02:34 to 03:15) and again in `flow/signoff.sh
top` (03:15 to 03:52), which compared the renewed record.
Figures of earlier builds name their commit. Timing is at SS with 5% OCV;
routed figures use parasitics extracted by OpenRCX.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 853.333 ps | tile +21.5 ps routed (sign-off +26.8 ps); top +0.8 ps after its ECO (sign-off +0.8 ps, `slack` passed); **-44.4 ps** flat across the hierarchy (TNS -194.6 ps), from the top's configuration registers into tile 14's input delay cells (`flat_timing`; -52.5 ps, TNS -4,850.6 ps, on the build of commit 0a33563) | `build/tile/8_eco.timing.txt`, `build/top/8_eco.timing.txt` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +26.2 ps SS, +8.7 ps FF routed (sign-off +8.7 ps); top +19.5 ps SS, +6.6 ps FF after its ECO (sign-off +6.6 ps); flat +2.7 ps at SS and +4.8 ps at FF, both modes (`flat_timing`) | same |
| core skew across the hierarchy | at most 100 ps | 83.8 ps at SS and 47.4 ps at FF over all registers, flat | `build/signoff/flat/top_func_SS.skew.txt` |
| throughput | 1 word per cycle | 1.0 | bench `workload_pam8` |
| decision latency | at most 14 cycles | 13 | bench, every run |
| timing-error latency | at most 17 cycles | 16 | bench, every run |
| bit-exact against the model, both modes, LMS from presets in 40,000 cycles on the bench's lane (specification, "Adaptation") | every word | 11 top cases and 4 tile cases pass, RTL and netlists; the directed run `reset_directed` passes | sign-off `bench`, `gatesim` |
| cells | about 22,000 per tile, 367,000 in all | 22,378 per tile, 28,503 top, 386,551 in all (synthesis, NTAPS = 16); 23,036 per tile routed; top 35,912 after its ECO | synthesis, `runs/ntaps.rst` |
| SLVT share | at most 35% | tile 6.3% routed; top 6.7% after its ECO; no SLVT cell in either clock network | routing, ECO |
| tile utilization | 58% at start | 58% at the floorplan, 59.9% routed (73.008 x 73.440 um; `targets_tile` passed) | floorplan, routing |
| channels between tiles | at most 10 um | 8.21 um | floorplan check |
| outline | about 4:1 | 676.9 x 196.6 um, 3.44:1 (36 um spine) | floorplan |
| layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | tile routed on M2 to M5 (sign-off `routing`: no net above M5); top routed on M2 to M7 | `flow/check_floorplan.tcl`, route logs |
| static IR drop | at most 3% per rail (tile 1%, top 2%) | tile 0.54% VDD, 0.51% VSS (sign-off `ir`); top 1.51% VDD, 1.60% VSS (sign-off `ir`, the bumps as 16 um pads); `ir_sum` 2.06% VDD and 2.12% VSS of the supply for both levels (at most 3%) | `build/signoff/rxeq_tile`, `build/signoff/rxeq_top` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | tile 29 of 30; top 27 of 30, 18 of 20 (also at commit daf4226, with the extended `registers` case) | sign-off `mutants` |
| scan | full scan, chains to the west edge | tile: one chain of 2,029 flops shifts clean (`scan_tile`); top: 9 chains of 445 to 4,348 flops, 37,046 scan flops on them, shift clean (`scan_top`) | `tb/scan_shift.sh` |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS** (commit 96b5133, 27 checks with `record`; `runs/excerpts/tile_signoff_96b5133.txt`); top: **SIGNOFF PASS** (commit f9df929, 30 checks with `record`, in `flow/signoff.sh top` after the run with `--record`; `runs/excerpts/top_signoff_f9df929.txt`); the own check `flat_timing` fails (listed), so the summary of `flow/signoff.sh` is OPEN | `build/signoff/*/report.json`, `runs/excerpts/` |

## Status

Both levels have SIGNOFF PASS on the build of 2026-12-24/25, but the design is not yet
signed off as a whole: the own check `flat_timing` fails, and no single
`make signoff` from a clean checkout has run. The tile of commit 96b5133:
SIGNOFF PASS (27 checks), with `scan_tile`, `fourstate`, `targets_tile`
and `own_faults` passing. The top of commit f9df929 on that tile's
views: SIGNOFF PASS (30 checks, `record` included), with `scan_top`,
`targets_top` and `ir_sum` passing. `flow/signoff.sh` ran each level's
phase in turn on the same build (tile 00:51 to 01:23, top 03:15 to 03:52
on 2026-12-25), and its summary is OPEN on the one listed miss, flat
timing across the hierarchy (-44.4 ps of setup at SS, TNS -194.6 ps;
hold passes flat). The RTL changed at commit f9df929 (below): the APB
bank's core_down flag is synchronized into `pclk`, cleared only by the
reset that set it and recorded while `pclk` is at rest, and the bank
raises a command's request only after an edge at which the core was
running (specification, "Core reset seen from the APB side"). The top
bench's directed run `reset_directed` fails on the RTL before it and
passes on it.

The top bench's `registers` case checks that an APPLY without LOAD leaves
the integrators alone: other presets wait in the bank, and the SNAPSHOT
after the APPLY and the decisions after it must show the presets loaded
before (commit daf4226). A fault that takes the LOAD bit from PWDATA bit 0
passed every test before; the case now fails on it with 902 line and 25
APB mismatches, and `tests/faults/run.sh` runs that fault
(`tests/faults/bench_fault.sh`). At that commit the signoff command's
lock, design, bench, coverage and mutant checks of the top pass (SIGNOFF
PARTIAL, as `--only` leaves the rest out); the top's full SIGNOFF PASS
above was run with the bench of commit f9df929.

Closed: the specification, interface and design review; the RTL of tile
and top at NTAPS = 16, with the core reset's crossing into the APB bank
mended at commit f9df929; the bit-exact model, its cases and studies;
both benches with coverage and mutants above their bars, and the top
bench's directed run `reset_directed` for the core reset and `pclk` at
rest; the SDC of both levels and modes; the tile from synthesis to GDS
and its abstract (LEF and a Liberty model for SS, TT and FF, each
written from the routed tile in a session of its own); the tile's
sign-off (SIGNOFF PASS, commit 96b5133) and its own checks `scan_tile`,
`fourstate`, `targets_tile` and `own_faults`; the top's scan chains
(`scan_top`), clock trunk and clock tree, its floorplan and routed
targets (`targets_top`); the top's sign-off (SIGNOFF PASS, commit
f9df929: crossings, routing, DRC, LVS, static drop, slack, slew and the
rest clean) and `ir_sum`; the project's
own sign-off scripts, each seen to fail on a bad input (`make
own-faults`, last run at commit daf4226 on the rebuilt tile, with the
top bench's fault `bench_cmd_load` caught); and CI (`make ci`, which runs
coverage too; its last dry run, with an empty HOME, passed at commit
daf4226 in about 29 minutes on six threads). Excerpts of this session's
runs: `runs/excerpts/top_function_daf4226.txt`.

Open, with the pending rows in `signoff/pending`:

* **Flat timing** (`flat_timing`): -44.4 ps of setup at SS flat across
  the hierarchy (TNS -194.6 ps), while the top alone passes on the
  tile's timing model; hold, the shift mode and FF pass. The 40 ps input
  minimum took the tile from 887 delay cells to 508 and the flat TNS
  from -4,850.6 ps to -194.6 ps, but the worst paths still end in a
  HB4xp67 delay cell behind a tile pin, here in tile 14 at the east end,
  whose input the top's buffered wire reaches with up to 273 ps of slew
  (the tile was closed with BUFx4 driving its pins). A slew limit at the
  tile pins, carried in the tile's model, or the ECO's driver sizing
  into the pins (`RXEQ_ECO_TILE_PIN_SLEW`, off) are the next steps.
* **Top setup margin**: the top has +0.8 ps of setup at SS after its
  ECO.
* **The bank's ready synchronizer after synthesis**: `request_enable`
  has the same clear and D input as `ready_hold`, the first stage of
  core_down's synchronizer, and synthesis merges the two, so that this
  stage also gates the rise of `req`. The design is safe so (the
  crossing entry gives the reason), but the signoff command's
  `crossings` check then takes the ready bit's crossing on its reason
  (scheme "other") rather than proving the synchronizer's structure.
  Keeping the two flops apart needs an RTL change and a new top.
* Mutant survivors that no test can catch are listed in `tb/README.rst`.
* The short four-state run covers reset, configuration and the first
  decisions (200 lines of `lms_pam8`); the gaps of finding L1 need
  `tb/fourstate.sh gaps +lines=700`, which `make signoff` does not run.
* No single `make signoff` from a clean checkout has run both levels end
  to end; this build ran `make top-gds` and then `flow/signoff.sh` for
  each level.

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
