# rxeq_top, scan shift mode. Units: ps, fF (ASAP7 Liberty).
# Chains 0-7: the top's clk flops and tiles 2c, 2c+1; chain 8: the pclk flops. All on the west edge.

# clocks, shift
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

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
# Every input is driven by BUFx4_ASAP7_75t_L (clocks too) and every output drives 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains
# Tester budget in shift: 3 ns in and out of the 10 ns period. Min 0: hold at the pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# functional ports in shift
# Same budgets as in the functional mode (see rxeq_top.func.sdc), so that no endpoint is
# unconstrained while the chains shift.
set_input_delay {*}$core -max 300 [get_ports {adc_data* adc_valid}]
set_input_delay {*}$core -min 0 [get_ports {adc_data* adc_valid}]
set_output_delay {*}$core -max 340 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core -min 0 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core -max 425 [get_ports {ted_data* ted_valid}]
set_output_delay {*}$core -min 0 [get_ports {ted_data* ted_valid}]
set_input_delay {*}$apb -max 4500 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# Reason: rst_n is asynchronous to every clock and only reaches asynchronous clear pins (the core
# reset synchronizer, the core's ready bit, the bank's ready_hold and request_enable); bound its wire to one functional
# clk period (853.333 ps).
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 853.333
# Reason: no hold (removal) relation exists for an asynchronous reset; the synchronizer re-times it.
set_false_path -hold -from [get_ports rst_n]
# Reason: presetn is asynchronous to every clock and only reaches the APB reset synchronizer's
# asynchronous pins; bound its wire to one functional clk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 853.333
# Reason: no hold (removal) relation exists for an asynchronous reset; the synchronizer re-times it.
set_false_path -hold -from [get_ports presetn]

# clk <-> pclk crossings
# The two clocks stay asynchronous in shift (separate sources); no chain crosses between them
# (chain 8 holds all pclk flops). Functional crossings are bounded as in the functional mode.
# Reason: pclk -> clk crossing (request synchronizer, held command and staged registers).
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 853.333
# Reason: pclk -> clk has no hold relation (asynchronous clocks; data held across the handshake).
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Reason: clk -> pclk crossing (acknowledge and ready synchronizers, held snapshot values).
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 853.333
# Reason: clk -> pclk has no hold relation (asynchronous clocks; data held across the handshake).
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
