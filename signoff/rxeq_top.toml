# rxeq_top: sixteen equalizer tiles and the logic around them
include = "signoff/rxeq_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/8_eco.odb"
gds = "build/top/rxeq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top.shift.sdc"]

[[macro]]
name = "rxeq_tile"
lef = "build/tile/rxeq_tile.lef"
gds = "build/tile/rxeq_tile.gds"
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
hold = { scan_en = 0, "rxeq_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the placed netlist, with a lockup latch before the scan_in of each tile that follows another; a tile reads scan_in only at the SI pin of its first scan flop, which takes SI only with scan_en = 1, so in functional mode every tile's scan_in is held at 0 in both netlists (the tiles' own equiv and rtl checks compare with scan_en = 0)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between each tile's chain and the next element of its chain, which sit on other clock branches"

[[allow]]
what = "constant_output"
names = ["apb_rdata[11]", "apb_rdata[12]", "apb_rdata[13]", "apb_rdata[15]", "apb_rdata[16]", "apb_rdata[17]", "apb_rdata[18]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[24]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "the APB bank's writable fields end at bit 10 and the bits above a field read 0; above bit 10 only the read-only ID register (0x52584551: bits 14, 19, 20, 22, 25, 28 and 30) sets any bit, so these 14 bits read 0 at every address (interface, APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no writable field of the APB bank lies above bit 10 (STEP's k_lvl is the highest, at bits 10:8), so PWDATA bits 31:11 are not stored (interface, APB registers)"

# clock-domain crossings between pclk and clk (specification, APB and core handshake)
[[crossing]]
scheme = "synchroniser"
from = ["ack", "core_ready"]
gated_by = ["u_apb.bank_live"]
reason = "acknowledge and core ready, each into a two-flop synchronizer of the APB bank"

[[crossing]]
scheme = "synchroniser"
from = ["req"]
to = ["u_control.u_req_sync.meta"]
gated_by = ["reset"]
reason = "the APB bank's request into the core's two-flop synchronizer, which the core reset sets"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.bank_live", "u_apb.u_reset_sync.meta"]
reason = "the APB reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_n", "u_core_reset.u_sync.meta"]
reason = "the core reset into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_apb.core_down"]
reason = "rst_n sets core_down asynchronously so that no reset pulse is missed; core_down clears only on the rising edge of the synchronized core-ready bit, which cannot come within two pclk cycles of the release of rst_n"

[[crossing]]
scheme = "qualified"
from = ["ctrl_pam8", "ctrl_adapt", "ctrl_k_tap", "ctrl_k_lvl", "ctrl_k_dfe", "ctrl_gain", "preset_level", "preset_dfe", "preset_coef", "cmd_apply", "cmd_load", "cmd_snapshot"]
reason = "command and staged registers of the APB bank, held from the request until the acknowledge returns; the core samples them only at the landing edge, which follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["snap_pam8", "snap_adapt", "snap_coef", "snap_dfe", "snap_level"]
reason = "snapshot registers of the core, held from the acknowledge until the next request; the APB bank copies them when the synchronized acknowledge rises"

# Feed points: the chip's bumps, each rail on a 43.2 um grid, one point on the nearest M9 strap
# (flow/power_sources.tcl prints these lines from build/top/3_pdn.odb).
[power]
sources.VDD = [["M9", 8.000, 10.800], ["M9", 8.000, 54.000], ["M9", 8.000, 97.200], ["M9", 8.000, 140.400], ["M9", 8.000, 183.600], ["M9", 51.200, 10.800], ["M9", 51.200, 54.000], ["M9", 51.200, 97.200], ["M9", 51.200, 140.400], ["M9", 51.200, 183.600], ["M9", 94.400, 10.800], ["M9", 94.400, 54.000], ["M9", 94.400, 97.200], ["M9", 94.400, 140.400], ["M9", 94.400, 183.600], ["M9", 137.600, 10.800], ["M9", 137.600, 54.000], ["M9", 137.600, 97.200], ["M9", 137.600, 140.400], ["M9", 137.600, 183.600], ["M9", 180.800, 10.800], ["M9", 180.800, 54.000], ["M9", 180.800, 97.200], ["M9", 180.800, 140.400], ["M9", 180.800, 183.600], ["M9", 224.000, 10.800], ["M9", 224.000, 54.000], ["M9", 224.000, 97.200], ["M9", 224.000, 140.400], ["M9", 224.000, 183.600], ["M9", 267.200, 10.800], ["M9", 267.200, 54.000], ["M9", 267.200, 97.200], ["M9", 267.200, 140.400], ["M9", 267.200, 183.600], ["M9", 310.400, 10.800], ["M9", 310.400, 54.000], ["M9", 310.400, 97.200], ["M9", 310.400, 140.400], ["M9", 310.400, 183.600], ["M9", 353.600, 10.800], ["M9", 353.600, 54.000], ["M9", 353.600, 97.200], ["M9", 353.600, 140.400], ["M9", 353.600, 183.600], ["M9", 396.800, 10.800], ["M9", 396.800, 54.000], ["M9", 396.800, 97.200], ["M9", 396.800, 140.400], ["M9", 396.800, 183.600], ["M9", 440.000, 10.800], ["M9", 440.000, 54.000], ["M9", 440.000, 97.200], ["M9", 440.000, 140.400], ["M9", 440.000, 183.600], ["M9", 483.200, 10.800], ["M9", 483.200, 54.000], ["M9", 483.200, 97.200], ["M9", 483.200, 140.400], ["M9", 483.200, 183.600], ["M9", 526.400, 10.800], ["M9", 526.400, 54.000], ["M9", 526.400, 97.200], ["M9", 526.400, 140.400], ["M9", 526.400, 183.600], ["M9", 569.600, 10.800], ["M9", 569.600, 54.000], ["M9", 569.600, 97.200], ["M9", 569.600, 140.400], ["M9", 569.600, 183.600], ["M9", 612.800, 10.800], ["M9", 612.800, 54.000], ["M9", 612.800, 97.200], ["M9", 612.800, 140.400], ["M9", 612.800, 183.600], ["M9", 656.000, 10.800], ["M9", 656.000, 54.000], ["M9", 656.000, 97.200], ["M9", 656.000, 140.400], ["M9", 656.000, 183.600]]
sources.VSS = [["M9", 27.600, 21.600], ["M9", 27.600, 64.800], ["M9", 27.600, 108.000], ["M9", 27.600, 151.200], ["M9", 70.800, 21.600], ["M9", 70.800, 64.800], ["M9", 70.800, 108.000], ["M9", 70.800, 151.200], ["M9", 114.000, 21.600], ["M9", 114.000, 64.800], ["M9", 114.000, 108.000], ["M9", 114.000, 151.200], ["M9", 157.200, 21.600], ["M9", 157.200, 64.800], ["M9", 157.200, 108.000], ["M9", 157.200, 151.200], ["M9", 200.400, 21.600], ["M9", 200.400, 64.800], ["M9", 200.400, 108.000], ["M9", 200.400, 151.200], ["M9", 243.600, 21.600], ["M9", 243.600, 64.800], ["M9", 243.600, 108.000], ["M9", 243.600, 151.200], ["M9", 286.800, 21.600], ["M9", 286.800, 64.800], ["M9", 286.800, 108.000], ["M9", 286.800, 151.200], ["M9", 330.000, 21.600], ["M9", 330.000, 64.800], ["M9", 330.000, 108.000], ["M9", 330.000, 151.200], ["M9", 373.200, 21.600], ["M9", 373.200, 64.800], ["M9", 373.200, 108.000], ["M9", 373.200, 151.200], ["M9", 416.400, 21.600], ["M9", 416.400, 64.800], ["M9", 416.400, 108.000], ["M9", 416.400, 151.200], ["M9", 459.600, 21.600], ["M9", 459.600, 64.800], ["M9", 459.600, 108.000], ["M9", 459.600, 151.200], ["M9", 502.800, 21.600], ["M9", 502.800, 64.800], ["M9", 502.800, 108.000], ["M9", 502.800, 151.200], ["M9", 546.000, 21.600], ["M9", 546.000, 64.800], ["M9", 546.000, 108.000], ["M9", 546.000, 151.200], ["M9", 589.200, 21.600], ["M9", 589.200, 64.800], ["M9", 589.200, 108.000], ["M9", 589.200, 151.200], ["M9", 632.400, 21.600], ["M9", 632.400, 64.800], ["M9", 632.400, 108.000], ["M9", 632.400, 151.200]]
