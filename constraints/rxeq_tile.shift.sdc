# rxeq_tile, scan shift mode. Units: ps, fF (ASAP7 Liberty).
# Every clock 10 ns in shift; uncertainty 8 ps hold, 26 ps setup.

# clock clk, shift
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# 5% on-chip variation, early and late, on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Shift mode: scan_en is held at 1 by the tester for the whole shift; every scan flop takes SI and
# every clock gate is open (the specification: scan_en opens every gate).
set_case_analysis 1 [get_ports scan_en]

# electrical
# Every input is driven by BUFx4_ASAP7_75t_L and every output drives 10 fF (interface document).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chain
# The chain's neighbours (the top's flops or the other tile of the column) are clocked by the same
# tree: 2 ns in and out leaves 8 ns for the chain's own wire at 10 ns. Min 0: hold at the pins.
set_input_delay {*}$outside -max 2000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 2000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# functional ports in shift
# Same budgets as in the functional mode (rxeq_tile.func.sdc gives the derivation), so that no
# endpoint is unconstrained while the chain shifts.
set from_top_regs [get_ports {win_data* win_valid win_pam8 win_adapt cfg_coef* cfg_dfe* cfg_thr* cfg_err_dfe* cfg_err_lvl* cfg_err_gain*}]
set_input_delay {*}$outside -max 480 $from_top_regs
set_input_delay {*}$outside -min 40 $from_top_regs
set_input_delay {*}$outside -max 350 [get_ports la_entry*]
set_input_delay {*}$outside -min 0 [get_ports la_entry*]
set to_prefix [get_ports {la_map* mm_sum* lms_tap* lms_dfe* lms_lvl*}]
set_output_delay {*}$outside -max 600 $to_prefix
set_output_delay {*}$outside -min 0 $to_prefix
set_output_delay {*}$outside -max 550 [get_ports dec_code*]
set_output_delay {*}$outside -min 0 [get_ports dec_code*]
