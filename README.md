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

FIGURES_TABLE

## Status

STATUS_TEXT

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
