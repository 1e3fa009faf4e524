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
lib = { slow = "build/tile/rxeq_tile_slow.lib", typical = "build/tile/rxeq_tile_typical.lib", fast = "build/tile/rxeq_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the placed netlist"
