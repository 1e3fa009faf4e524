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
# top's edge-10 register, outputs leave from tile registers; the 40 ps
# minimum of win_* and cfg_* is the top's clock-to-output and wire, with its
# registers clocked at the tile registers' mean arrival
[[timing.port]]
name = ["win_*", "cfg_*"]
input_ns = [0.04, 0.48]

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


# Feed points: where the top's M6 straps, every 5.4 um over a tile, cross the tile's M5 straps
# (generated: flow/power_sources.tcl writes these lines from build/tile/3_pdn.odb).
[power]
sources.VDD = [["M5", 0.624, 1.574], ["M5", 0.624, 6.974], ["M5", 0.624, 12.374], ["M5", 0.624, 17.774], ["M5", 0.624, 23.174], ["M5", 0.624, 28.574], ["M5", 0.624, 33.974], ["M5", 0.624, 39.374], ["M5", 0.624, 44.774], ["M5", 0.624, 50.174], ["M5", 0.624, 55.574], ["M5", 0.624, 60.974], ["M5", 0.624, 66.374], ["M5", 0.624, 71.774], ["M5", 5.808, 1.574], ["M5", 5.808, 6.974], ["M5", 5.808, 12.374], ["M5", 5.808, 17.774], ["M5", 5.808, 23.174], ["M5", 5.808, 28.574], ["M5", 5.808, 33.974], ["M5", 5.808, 39.374], ["M5", 5.808, 44.774], ["M5", 5.808, 50.174], ["M5", 5.808, 55.574], ["M5", 5.808, 60.974], ["M5", 5.808, 66.374], ["M5", 5.808, 71.774], ["M5", 10.992, 1.574], ["M5", 10.992, 6.974], ["M5", 10.992, 12.374], ["M5", 10.992, 17.774], ["M5", 10.992, 23.174], ["M5", 10.992, 28.574], ["M5", 10.992, 33.974], ["M5", 10.992, 39.374], ["M5", 10.992, 44.774], ["M5", 10.992, 50.174], ["M5", 10.992, 55.574], ["M5", 10.992, 60.974], ["M5", 10.992, 66.374], ["M5", 10.992, 71.774], ["M5", 16.176, 1.574], ["M5", 16.176, 6.974], ["M5", 16.176, 12.374], ["M5", 16.176, 17.774], ["M5", 16.176, 23.174], ["M5", 16.176, 28.574], ["M5", 16.176, 33.974], ["M5", 16.176, 39.374], ["M5", 16.176, 44.774], ["M5", 16.176, 50.174], ["M5", 16.176, 55.574], ["M5", 16.176, 60.974], ["M5", 16.176, 66.374], ["M5", 16.176, 71.774], ["M5", 21.360, 1.574], ["M5", 21.360, 6.974], ["M5", 21.360, 12.374], ["M5", 21.360, 17.774], ["M5", 21.360, 23.174], ["M5", 21.360, 28.574], ["M5", 21.360, 33.974], ["M5", 21.360, 39.374], ["M5", 21.360, 44.774], ["M5", 21.360, 50.174], ["M5", 21.360, 55.574], ["M5", 21.360, 60.974], ["M5", 21.360, 66.374], ["M5", 21.360, 71.774], ["M5", 26.544, 1.574], ["M5", 26.544, 6.974], ["M5", 26.544, 12.374], ["M5", 26.544, 17.774], ["M5", 26.544, 23.174], ["M5", 26.544, 28.574], ["M5", 26.544, 33.974], ["M5", 26.544, 39.374], ["M5", 26.544, 44.774], ["M5", 26.544, 50.174], ["M5", 26.544, 55.574], ["M5", 26.544, 60.974], ["M5", 26.544, 66.374], ["M5", 26.544, 71.774], ["M5", 31.728, 1.574], ["M5", 31.728, 6.974], ["M5", 31.728, 12.374], ["M5", 31.728, 17.774], ["M5", 31.728, 23.174], ["M5", 31.728, 28.574], ["M5", 31.728, 33.974], ["M5", 31.728, 39.374], ["M5", 31.728, 44.774], ["M5", 31.728, 50.174], ["M5", 31.728, 55.574], ["M5", 31.728, 60.974], ["M5", 31.728, 66.374], ["M5", 31.728, 71.774], ["M5", 36.912, 1.574], ["M5", 36.912, 6.974], ["M5", 36.912, 12.374], ["M5", 36.912, 17.774], ["M5", 36.912, 23.174], ["M5", 36.912, 28.574], ["M5", 36.912, 33.974], ["M5", 36.912, 39.374], ["M5", 36.912, 44.774], ["M5", 36.912, 50.174], ["M5", 36.912, 55.574], ["M5", 36.912, 60.974], ["M5", 36.912, 66.374], ["M5", 36.912, 71.774], ["M5", 42.096, 1.574], ["M5", 42.096, 6.974], ["M5", 42.096, 12.374], ["M5", 42.096, 17.774], ["M5", 42.096, 23.174], ["M5", 42.096, 28.574], ["M5", 42.096, 33.974], ["M5", 42.096, 39.374], ["M5", 42.096, 44.774], ["M5", 42.096, 50.174], ["M5", 42.096, 55.574], ["M5", 42.096, 60.974], ["M5", 42.096, 66.374], ["M5", 42.096, 71.774], ["M5", 47.280, 1.574], ["M5", 47.280, 6.974], ["M5", 47.280, 12.374], ["M5", 47.280, 17.774], ["M5", 47.280, 23.174], ["M5", 47.280, 28.574], ["M5", 47.280, 33.974], ["M5", 47.280, 39.374], ["M5", 47.280, 44.774], ["M5", 47.280, 50.174], ["M5", 47.280, 55.574], ["M5", 47.280, 60.974], ["M5", 47.280, 66.374], ["M5", 47.280, 71.774], ["M5", 52.464, 1.574], ["M5", 52.464, 6.974], ["M5", 52.464, 12.374], ["M5", 52.464, 17.774], ["M5", 52.464, 23.174], ["M5", 52.464, 28.574], ["M5", 52.464, 33.974], ["M5", 52.464, 39.374], ["M5", 52.464, 44.774], ["M5", 52.464, 50.174], ["M5", 52.464, 55.574], ["M5", 52.464, 60.974], ["M5", 52.464, 66.374], ["M5", 52.464, 71.774], ["M5", 57.648, 1.574], ["M5", 57.648, 6.974], ["M5", 57.648, 12.374], ["M5", 57.648, 17.774], ["M5", 57.648, 23.174], ["M5", 57.648, 28.574], ["M5", 57.648, 33.974], ["M5", 57.648, 39.374], ["M5", 57.648, 44.774], ["M5", 57.648, 50.174], ["M5", 57.648, 55.574], ["M5", 57.648, 60.974], ["M5", 57.648, 66.374], ["M5", 57.648, 71.774], ["M5", 62.832, 1.574], ["M5", 62.832, 6.974], ["M5", 62.832, 12.374], ["M5", 62.832, 17.774], ["M5", 62.832, 23.174], ["M5", 62.832, 28.574], ["M5", 62.832, 33.974], ["M5", 62.832, 39.374], ["M5", 62.832, 44.774], ["M5", 62.832, 50.174], ["M5", 62.832, 55.574], ["M5", 62.832, 60.974], ["M5", 62.832, 66.374], ["M5", 62.832, 71.774], ["M5", 68.016, 1.574], ["M5", 68.016, 6.974], ["M5", 68.016, 12.374], ["M5", 68.016, 17.774], ["M5", 68.016, 23.174], ["M5", 68.016, 28.574], ["M5", 68.016, 33.974], ["M5", 68.016, 39.374], ["M5", 68.016, 44.774], ["M5", 68.016, 50.174], ["M5", 68.016, 55.574], ["M5", 68.016, 60.974], ["M5", 68.016, 66.374], ["M5", 68.016, 71.774]]
sources.VSS = [["M5", 0.432, 1.190], ["M5", 0.432, 6.590], ["M5", 0.432, 11.990], ["M5", 0.432, 17.390], ["M5", 0.432, 22.790], ["M5", 0.432, 28.190], ["M5", 0.432, 33.590], ["M5", 0.432, 38.990], ["M5", 0.432, 44.390], ["M5", 0.432, 49.790], ["M5", 0.432, 55.190], ["M5", 0.432, 60.590], ["M5", 0.432, 65.990], ["M5", 0.432, 71.390], ["M5", 5.616, 1.190], ["M5", 5.616, 6.590], ["M5", 5.616, 11.990], ["M5", 5.616, 17.390], ["M5", 5.616, 22.790], ["M5", 5.616, 28.190], ["M5", 5.616, 33.590], ["M5", 5.616, 38.990], ["M5", 5.616, 44.390], ["M5", 5.616, 49.790], ["M5", 5.616, 55.190], ["M5", 5.616, 60.590], ["M5", 5.616, 65.990], ["M5", 5.616, 71.390], ["M5", 10.800, 1.190], ["M5", 10.800, 6.590], ["M5", 10.800, 11.990], ["M5", 10.800, 17.390], ["M5", 10.800, 22.790], ["M5", 10.800, 28.190], ["M5", 10.800, 33.590], ["M5", 10.800, 38.990], ["M5", 10.800, 44.390], ["M5", 10.800, 49.790], ["M5", 10.800, 55.190], ["M5", 10.800, 60.590], ["M5", 10.800, 65.990], ["M5", 10.800, 71.390], ["M5", 15.984, 1.190], ["M5", 15.984, 6.590], ["M5", 15.984, 11.990], ["M5", 15.984, 17.390], ["M5", 15.984, 22.790], ["M5", 15.984, 28.190], ["M5", 15.984, 33.590], ["M5", 15.984, 38.990], ["M5", 15.984, 44.390], ["M5", 15.984, 49.790], ["M5", 15.984, 55.190], ["M5", 15.984, 60.590], ["M5", 15.984, 65.990], ["M5", 15.984, 71.390], ["M5", 21.168, 1.190], ["M5", 21.168, 6.590], ["M5", 21.168, 11.990], ["M5", 21.168, 17.390], ["M5", 21.168, 22.790], ["M5", 21.168, 28.190], ["M5", 21.168, 33.590], ["M5", 21.168, 38.990], ["M5", 21.168, 44.390], ["M5", 21.168, 49.790], ["M5", 21.168, 55.190], ["M5", 21.168, 60.590], ["M5", 21.168, 65.990], ["M5", 21.168, 71.390], ["M5", 26.352, 1.190], ["M5", 26.352, 6.590], ["M5", 26.352, 11.990], ["M5", 26.352, 17.390], ["M5", 26.352, 22.790], ["M5", 26.352, 28.190], ["M5", 26.352, 33.590], ["M5", 26.352, 38.990], ["M5", 26.352, 44.390], ["M5", 26.352, 49.790], ["M5", 26.352, 55.190], ["M5", 26.352, 60.590], ["M5", 26.352, 65.990], ["M5", 26.352, 71.390], ["M5", 31.536, 1.190], ["M5", 31.536, 6.590], ["M5", 31.536, 11.990], ["M5", 31.536, 17.390], ["M5", 31.536, 22.790], ["M5", 31.536, 28.190], ["M5", 31.536, 33.590], ["M5", 31.536, 38.990], ["M5", 31.536, 44.390], ["M5", 31.536, 49.790], ["M5", 31.536, 55.190], ["M5", 31.536, 60.590], ["M5", 31.536, 65.990], ["M5", 31.536, 71.390], ["M5", 36.720, 1.190], ["M5", 36.720, 6.590], ["M5", 36.720, 11.990], ["M5", 36.720, 17.390], ["M5", 36.720, 22.790], ["M5", 36.720, 28.190], ["M5", 36.720, 33.590], ["M5", 36.720, 38.990], ["M5", 36.720, 44.390], ["M5", 36.720, 49.790], ["M5", 36.720, 55.190], ["M5", 36.720, 60.590], ["M5", 36.720, 65.990], ["M5", 36.720, 71.390], ["M5", 41.904, 1.190], ["M5", 41.904, 6.590], ["M5", 41.904, 11.990], ["M5", 41.904, 17.390], ["M5", 41.904, 22.790], ["M5", 41.904, 28.190], ["M5", 41.904, 33.590], ["M5", 41.904, 38.990], ["M5", 41.904, 44.390], ["M5", 41.904, 49.790], ["M5", 41.904, 55.190], ["M5", 41.904, 60.590], ["M5", 41.904, 65.990], ["M5", 41.904, 71.390], ["M5", 47.088, 1.190], ["M5", 47.088, 6.590], ["M5", 47.088, 11.990], ["M5", 47.088, 17.390], ["M5", 47.088, 22.790], ["M5", 47.088, 28.190], ["M5", 47.088, 33.590], ["M5", 47.088, 38.990], ["M5", 47.088, 44.390], ["M5", 47.088, 49.790], ["M5", 47.088, 55.190], ["M5", 47.088, 60.590], ["M5", 47.088, 65.990], ["M5", 47.088, 71.390], ["M5", 52.272, 1.190], ["M5", 52.272, 6.590], ["M5", 52.272, 11.990], ["M5", 52.272, 17.390], ["M5", 52.272, 22.790], ["M5", 52.272, 28.190], ["M5", 52.272, 33.590], ["M5", 52.272, 38.990], ["M5", 52.272, 44.390], ["M5", 52.272, 49.790], ["M5", 52.272, 55.190], ["M5", 52.272, 60.590], ["M5", 52.272, 65.990], ["M5", 52.272, 71.390], ["M5", 57.456, 1.190], ["M5", 57.456, 6.590], ["M5", 57.456, 11.990], ["M5", 57.456, 17.390], ["M5", 57.456, 22.790], ["M5", 57.456, 28.190], ["M5", 57.456, 33.590], ["M5", 57.456, 38.990], ["M5", 57.456, 44.390], ["M5", 57.456, 49.790], ["M5", 57.456, 55.190], ["M5", 57.456, 60.590], ["M5", 57.456, 65.990], ["M5", 57.456, 71.390], ["M5", 62.640, 1.190], ["M5", 62.640, 6.590], ["M5", 62.640, 11.990], ["M5", 62.640, 17.390], ["M5", 62.640, 22.790], ["M5", 62.640, 28.190], ["M5", 62.640, 33.590], ["M5", 62.640, 38.990], ["M5", 62.640, 44.390], ["M5", 62.640, 49.790], ["M5", 62.640, 55.190], ["M5", 62.640, 60.590], ["M5", 62.640, 65.990], ["M5", 62.640, 71.390], ["M5", 67.824, 1.190], ["M5", 67.824, 6.590], ["M5", 67.824, 11.990], ["M5", 67.824, 17.390], ["M5", 67.824, 22.790], ["M5", 67.824, 28.190], ["M5", 67.824, 33.590], ["M5", 67.824, 38.990], ["M5", 67.824, 44.390], ["M5", 67.824, 49.790], ["M5", 67.824, 55.190], ["M5", 67.824, 60.590], ["M5", 67.824, 65.990], ["M5", 67.824, 71.390]]
