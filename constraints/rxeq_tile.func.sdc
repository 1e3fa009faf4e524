# rxeq_tile, functional mode. Units: ps, fF (ASAP7 Liberty).
# clk 853.333 ps; uncertainty 8 ps hold, 26 ps setup.
# Port budgets count from the mean clock arrival at the tile's registers.
# scan_en is left free here (no case analysis), so that the flow's repair also sees the shift
# paths; rxeq_tile.shift.sdc holds scan_en at 1.
#
# Set ::rxeq_timing_model to 1 before reading this file to leave the clock port without a driving
# cell: write_timing_model would count that driver into every arc.

# clock clk
set period 853.333
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# 5% on-chip variation, early and late, on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
# Every input is driven by BUFx4_ASAP7_75t_L and every output drives 10 fF (interface document).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {!([info exists ::rxeq_timing_model] && $::rxeq_timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from top registers (edge e-1)
# win_* and cfg_coef (tile edge 2), cfg_dfe (edge 4), cfg_thr (edge 5), cfg_err_dfe and cfg_err_gain
# (edge 10) and cfg_err_lvl (edge 11) come straight from
# registers of the top (pin/history/window and broadcast registers), across up to ~650 um of wire:
#   top clk->Q ~60 ps + ~650 um of buffered wire ~400 ps  ->  480 ps max.
# The tile keeps 853 - 480 - 26 = ~347 ps for its input buffering and the setup of its first register.
# Min 40 ps: the top's registers of each column are clocked at the tile registers' mean arrival
# (its tree matches the tile's insertion delay), and their clock-to-output at FF (~20 ps) plus the
# buffered wire to the pin (at least ~20 ps) come before any change reaches the pin. The top's
# timing checks this minimum against the hold arcs of the tile's model, and repairs on its side a
# pin that arrives earlier. With a minimum of 0 the tile put two HB4xp67 delay cells behind each of
# these pins, which cost setup across the hierarchy when the top's wire slew reached them.
set from_top_regs [get_ports {win_data* win_valid win_pam8 win_adapt cfg_coef* cfg_dfe* cfg_thr* cfg_err_dfe* cfg_err_lvl* cfg_err_gain*}]
set_input_delay {*}$outside -max 480 $from_top_regs
set_input_delay {*}$outside -min 40 $from_top_regs

# la_entry (edge 11): registered by the top at edge 10 in the spine, right at the tile's pin edge,
# and used in the tile without a register (decision select and coding before the edge-11 register):
#   top clk->Q ~60 ps + prefix fan-out buffering and ~100 um of wire ~290 ps  ->  350 ps max,
# leaving the tile ~477 ps for select, code and setup.
set_input_delay {*}$outside -max 350 [get_ports la_entry*]
set_input_delay {*}$outside -min 0 [get_ports la_entry*]

# outputs, straight from tile registers
# All outputs leave from a tile register (clk->Q ~60 ps plus an output buffer and at most ~70 um of
# wire inside the tile, ~150 ps), so the top keeps most of the cycle:
#   la_map (edge 7)   -> top prefix levels 1 and 2 at edge 8 in the spine:         600 ps
#   mm_sum, lms_* (13) -> top partial sums of 16 terms and counts at edge 14:     600 ps
#   dec_code (11)     -> top dec_data register at edge 12, north band, <~100 um:  550 ps
set to_prefix [get_ports {la_map* mm_sum* lms_tap* lms_dfe* lms_lvl*}]
set_output_delay {*}$outside -max 600 $to_prefix
set_output_delay {*}$outside -min 0 $to_prefix
set_output_delay {*}$outside -max 550 [get_ports dec_code*]
set_output_delay {*}$outside -min 0 [get_ports dec_code*]

# scan ports (functional view)
# scan_en is quasi-static (0 in functional mode); scan_in/scan_out chain to the top's own flops or
# the other tile of the column: 300 ps each way.
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 300 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
# Reason: scan_en changes only between shift and capture, under the 10 ns scan clock, and is held
# at 0 in functional mode; its tree to every scan flop and clock gate need not settle within one
# 853 ps cycle. 11 cycles (9.39 ns) still fit in one scan clock period. The -hold 10 keeps hold on
# the usual edge, so the flow still repairs hold on scan_en.
set_multicycle_path -setup 11 -from [get_ports scan_en]
# Reason: keeps scan_en's hold check on the launch edge (the setup multicycle above would move it).
set_multicycle_path -hold 10 -from [get_ports scan_en]
