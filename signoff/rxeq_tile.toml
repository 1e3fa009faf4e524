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

# port budgets of the tile, from the pipeline of the specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched in the placed netlist"
