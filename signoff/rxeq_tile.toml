# rxeq_tile: the hardened equalizer tile, 16 copies in rxeq_top
include = "signoff/rxeq_tile.limits.toml"
design = "designs/rxeq_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_tile.shift.sdc"]

# port budgets of the tile, from the pipeline of the specification:
# inputs come from top registers up to about 650 um away, la_entry from the
# top's edge-10 register, outputs leave from tile registers
[[timing.port]]
name = ["win_*", "cfg_*"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["la_entry*"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["la_map*", "mm_sum*", "lms_*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["dec_code*"]
output_ns = [0.0, 0.55]

# scan ports: shift paths only, bounded in the functional mode
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched in the placed netlist"
