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

Figures are from commit e6a03f8 (`make all`, placement at SS), from the
tile's routed database at commit bcb310c (`make tile-gds`) and from the
sign-off command's `--only lock,design,bench,mutants` runs at commit
1a4e439 and later. Placement timing uses ideal clocks and placement
parasitics. The routed tile's timing uses propagated clocks and parasitics
extracted by OpenRCX.

| target | requirement | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 853.333 ps | tile WNS +61.9 ps placed, +30.0 ps routed (TNS 0); top WNS -3.9 ps placed (TNS -9.3 ps) | `build/<level>/4_place.timing.txt`, `build/tile/7_route.timing.txt` |
| hold at SS and FF, 8 ps uncertainty | no violation | routed tile +10.8 ps at SS, +2.3 ps at FF; top not repaired yet (-8.1 ps at SS, ideal clocks) | routing (tile), placement (top) |
| throughput | 1 word per cycle | 1.0 | bench `workload_pam8` |
| decision latency | at most 14 cycles | 13 | bench, every run |
| timing-error latency | at most 17 cycles | 16 | bench, every run |
| bit-exact against the model, both modes, LMS from presets in 40,000 cycles | every word | 11 top runs and 4 tile runs pass | `signoff run --only bench` |
| cells | about 22,000 per tile, 367,000 in all | 22,378 per tile, 28,479 top, 386,500 in all (NTAPS = 16) | synthesis, `runs/ntaps.rst` |
| SLVT share | at most 35% | tile 12.5%, top 11.7% (synthesis); 6.6% and 6.8% placed; tile 6.2% routed | synthesis, placement, routing |
| tile utilization | 58% at start | 58.2% (73.0 x 72.9 um) | floorplan check |
| channels between tiles | at most 10 um | 8.21 um | floorplan check |
| outline | about 4:1 | 676.9 x 179.3 um, 3.78:1 | floorplan check |
| layers | tiles M1 to M5, top M1 to M7, M8 and M9 power | signals M2 to M5 and M2 to M7 (M1 holds cell pins and rails); power pins M5 (tile), M9 (top) | floorplan check |
| static IR drop | at most 3% per rail (tile 1%, top 2%) | not measured | |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.3% | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | tile 29 of 30; top 27 of 30, 18 of 20 | `signoff run --only mutants` |
| sign-off | SIGNOFF PASS at both levels | not run: the tile is routed (no DRC violation in the router, no overflow), the top is not | `runs/tile_route.rst` |

## Status

The design is **not signed off**. Closed so far: the specification, the
interface and the design review; the full RTL of tile and top at
NTAPS = 16; the bit-exact model with its case generator and model studies;
both benches, which pass bit-exact at both levels with mutants and coverage
above their bars; the SDC of both levels and both modes; the flow to
placement of both levels, with placed setup timing within 5% of the period
at SS; the tile's clock tree, routing and GDS (`make tile-gds`), which meet
setup and hold at SS and FF and route without a violation; and CI
(`make ci`).

Open:

* Scan stitching of the top's own flops (the tile's chain is stitched), the
  top's clock tree, hold repair, routing and GDS, the tile's abstract and
  timing models from its routed database, the power grids' IR drop, and
  every sign-off check beyond function and the early constraint checks.
* The top's branches to the tiles must match the tile's mean insertion delay
  (176.3 ps at SS, 103.6 ps at FF, routed). The routed tile keeps only
  2.3 ps of hold at FF.
* The top's level integrator at edge 16 is the worst stage (-3.9 ps at
  placement). ABC maps its prefix adder to a ripple chain at the full-period
  target; a tighter ABC target for the top is the next step.
* The functional SDCs relax `scan_en` (and, at the top, the scan ports) to
  one scan clock period. This rests on a written proof, not a check:
  `scan_en` is held at 0 in functional mode by the specification, and the
  shift SDC times the same paths at 10 ns.
* Mutant survivors that no test can catch, with the reason for each, are
  listed in `tb/README.rst` (a clock gate's test pin that only costs power,
  an index bit that no read uses, a Booth zero that adds up exactly like
  +0, a generation bit that is compared only after an even number of cycles,
  and an APB data change that the protocol forbids).
* The four-state Icarus run covers the first 700 lines of `gaps` only,
  because Icarus takes about 0.5 s a line on the whole block.
* Hold at FF across the tile boundary (review finding B4) and the head path
  to tiles 14 and 15 at routing (O2) need the routed databases.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review |
| `rtl/` | SystemVerilog RTL, one module per file; sizing in `rxeq_pkg` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top and tile testbenches, four-state run |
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

It runs the model studies, the sign-off command's lock, design, bench and
mutant checks on both levels, the tile's flow through placement with the
floorplan check, and `signoff run --early` on both levels. `.ci/run` installs
what this uses and calls it. `make` builds both levels to placement from the
committed files.
