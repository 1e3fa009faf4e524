# rxeq_tile: the hardened equalizer tile, 16 copies in rxeq_top
include = "signoff/rxeq_tile.limits.toml"
design = "designs/rxeq_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/8_eco.odb"
gds = "build/tile/rxeq_tile.gds"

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


# Feed points: where the top's M6 straps cross the tile's M5 straps (flow/power_sources.tcl
# prints these lines from build/tile/3_pdn.odb).
[power]
sources.VDD = [["M5", 0.624, 6.704], ["M5", 0.624, 17.504], ["M5", 0.624, 28.304], ["M5", 0.624, 39.104], ["M5", 0.624, 49.904], ["M5", 0.624, 60.704], ["M5", 0.624, 71.504], ["M5", 5.808, 6.704], ["M5", 5.808, 17.504], ["M5", 5.808, 28.304], ["M5", 5.808, 39.104], ["M5", 5.808, 49.904], ["M5", 5.808, 60.704], ["M5", 5.808, 71.504], ["M5", 10.992, 6.704], ["M5", 10.992, 17.504], ["M5", 10.992, 28.304], ["M5", 10.992, 39.104], ["M5", 10.992, 49.904], ["M5", 10.992, 60.704], ["M5", 10.992, 71.504], ["M5", 16.176, 6.704], ["M5", 16.176, 17.504], ["M5", 16.176, 28.304], ["M5", 16.176, 39.104], ["M5", 16.176, 49.904], ["M5", 16.176, 60.704], ["M5", 16.176, 71.504], ["M5", 21.360, 6.704], ["M5", 21.360, 17.504], ["M5", 21.360, 28.304], ["M5", 21.360, 39.104], ["M5", 21.360, 49.904], ["M5", 21.360, 60.704], ["M5", 21.360, 71.504], ["M5", 26.544, 6.704], ["M5", 26.544, 17.504], ["M5", 26.544, 28.304], ["M5", 26.544, 39.104], ["M5", 26.544, 49.904], ["M5", 26.544, 60.704], ["M5", 26.544, 71.504], ["M5", 31.728, 6.704], ["M5", 31.728, 17.504], ["M5", 31.728, 28.304], ["M5", 31.728, 39.104], ["M5", 31.728, 49.904], ["M5", 31.728, 60.704], ["M5", 31.728, 71.504], ["M5", 36.912, 6.704], ["M5", 36.912, 17.504], ["M5", 36.912, 28.304], ["M5", 36.912, 39.104], ["M5", 36.912, 49.904], ["M5", 36.912, 60.704], ["M5", 36.912, 71.504], ["M5", 42.096, 6.704], ["M5", 42.096, 17.504], ["M5", 42.096, 28.304], ["M5", 42.096, 39.104], ["M5", 42.096, 49.904], ["M5", 42.096, 60.704], ["M5", 42.096, 71.504], ["M5", 47.280, 6.704], ["M5", 47.280, 17.504], ["M5", 47.280, 28.304], ["M5", 47.280, 39.104], ["M5", 47.280, 49.904], ["M5", 47.280, 60.704], ["M5", 47.280, 71.504], ["M5", 52.464, 6.704], ["M5", 52.464, 17.504], ["M5", 52.464, 28.304], ["M5", 52.464, 39.104], ["M5", 52.464, 49.904], ["M5", 52.464, 60.704], ["M5", 52.464, 71.504], ["M5", 57.648, 6.704], ["M5", 57.648, 17.504], ["M5", 57.648, 28.304], ["M5", 57.648, 39.104], ["M5", 57.648, 49.904], ["M5", 57.648, 60.704], ["M5", 57.648, 71.504], ["M5", 62.832, 6.704], ["M5", 62.832, 17.504], ["M5", 62.832, 28.304], ["M5", 62.832, 39.104], ["M5", 62.832, 49.904], ["M5", 62.832, 60.704], ["M5", 62.832, 71.504], ["M5", 68.016, 6.704], ["M5", 68.016, 17.504], ["M5", 68.016, 28.304], ["M5", 68.016, 39.104], ["M5", 68.016, 49.904], ["M5", 68.016, 60.704], ["M5", 68.016, 71.504]]
sources.VSS = [["M5", 0.432, 6.320], ["M5", 0.432, 17.120], ["M5", 0.432, 27.920], ["M5", 0.432, 38.720], ["M5", 0.432, 49.520], ["M5", 0.432, 60.320], ["M5", 0.432, 71.120], ["M5", 5.616, 6.320], ["M5", 5.616, 17.120], ["M5", 5.616, 27.920], ["M5", 5.616, 38.720], ["M5", 5.616, 49.520], ["M5", 5.616, 60.320], ["M5", 5.616, 71.120], ["M5", 10.800, 6.320], ["M5", 10.800, 17.120], ["M5", 10.800, 27.920], ["M5", 10.800, 38.720], ["M5", 10.800, 49.520], ["M5", 10.800, 60.320], ["M5", 10.800, 71.120], ["M5", 15.984, 6.320], ["M5", 15.984, 17.120], ["M5", 15.984, 27.920], ["M5", 15.984, 38.720], ["M5", 15.984, 49.520], ["M5", 15.984, 60.320], ["M5", 15.984, 71.120], ["M5", 21.168, 6.320], ["M5", 21.168, 17.120], ["M5", 21.168, 27.920], ["M5", 21.168, 38.720], ["M5", 21.168, 49.520], ["M5", 21.168, 60.320], ["M5", 21.168, 71.120], ["M5", 26.352, 6.320], ["M5", 26.352, 17.120], ["M5", 26.352, 27.920], ["M5", 26.352, 38.720], ["M5", 26.352, 49.520], ["M5", 26.352, 60.320], ["M5", 26.352, 71.120], ["M5", 31.536, 6.320], ["M5", 31.536, 17.120], ["M5", 31.536, 27.920], ["M5", 31.536, 38.720], ["M5", 31.536, 49.520], ["M5", 31.536, 60.320], ["M5", 31.536, 71.120], ["M5", 36.720, 6.320], ["M5", 36.720, 17.120], ["M5", 36.720, 27.920], ["M5", 36.720, 38.720], ["M5", 36.720, 49.520], ["M5", 36.720, 60.320], ["M5", 36.720, 71.120], ["M5", 41.904, 6.320], ["M5", 41.904, 17.120], ["M5", 41.904, 27.920], ["M5", 41.904, 38.720], ["M5", 41.904, 49.520], ["M5", 41.904, 60.320], ["M5", 41.904, 71.120], ["M5", 47.088, 6.320], ["M5", 47.088, 17.120], ["M5", 47.088, 27.920], ["M5", 47.088, 38.720], ["M5", 47.088, 49.520], ["M5", 47.088, 60.320], ["M5", 47.088, 71.120], ["M5", 52.272, 6.320], ["M5", 52.272, 17.120], ["M5", 52.272, 27.920], ["M5", 52.272, 38.720], ["M5", 52.272, 49.520], ["M5", 52.272, 60.320], ["M5", 52.272, 71.120], ["M5", 57.456, 6.320], ["M5", 57.456, 17.120], ["M5", 57.456, 27.920], ["M5", 57.456, 38.720], ["M5", 57.456, 49.520], ["M5", 57.456, 60.320], ["M5", 57.456, 71.120], ["M5", 62.640, 6.320], ["M5", 62.640, 17.120], ["M5", 62.640, 27.920], ["M5", 62.640, 38.720], ["M5", 62.640, 49.520], ["M5", 62.640, 60.320], ["M5", 62.640, 71.120], ["M5", 67.824, 6.320], ["M5", 67.824, 17.120], ["M5", 67.824, 27.920], ["M5", 67.824, 38.720], ["M5", 67.824, 49.520], ["M5", 67.824, 60.320], ["M5", 67.824, 71.120]]
