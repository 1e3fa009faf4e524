# rxeq_top: sixteen equalizer tiles and the logic around them
include = "signoff/rxeq_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top.shift.sdc"]

[[macro]]
name = "rxeq_tile"
lef = "build/tile/rxeq_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/rxeq_tile_SS.lib", typical = "build/tile/rxeq_tile_TT.lib", fast = "build/tile/rxeq_tile_FF.lib" }

# shift mode keeps the functional budgets on the data ports; the scan
# ports have 3 ns of the 10 ns scan clock outside the block
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["ted_*"]
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the placed netlist"
