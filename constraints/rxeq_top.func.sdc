# rxeq_top, functional mode. Units: ps, fF (ASAP7 Liberty).
# The 16 rxeq_tile instances are timed by the tile's Liberty model; their own budgets are in
# rxeq_tile.func.sdc.
# Port budgets count from the mean clock arrival at the registers.
# scan_en is left free here (no case analysis), so that the flow's repair also sees the shift
# paths; rxeq_top.shift.sdc holds scan_en at 1.

# clocks
# clk: core clock, 1.171875 GHz. pclk: APB clock, 100 MHz, asynchronous to clk.
set period 853.333
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# 5% on-chip variation, early and late, on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
# Every input is driven by BUFx4_ASAP7_75t_L (clocks too) and every output drives 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ADC (clk), south edge
# Locked budget: 300 ps max, 0 min.
set_input_delay {*}$core -max 300 [get_ports {adc_data* adc_valid}]
set_input_delay {*}$core -min 0 [get_ports {adc_data* adc_valid}]

# PCS decisions (clk), north edge
# Locked budget: 340 ps.
set_output_delay {*}$core -max 340 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core -min 0 [get_ports {dec_data* dec_valid}]

# CDR timing error (clk), south edge
# Locked budget: 425 ps.
set_output_delay {*}$core -max 425 [get_ports {ted_data* ted_valid}]
set_output_delay {*}$core -min 0 [get_ports {ted_data* ted_valid}]

# APB3 (pclk), west edge
# Locked budget: 4.5 ns in and out.
set_input_delay {*}$apb -max 4500 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# scan ports (functional view)
# scan_en is quasi-static (0 in functional mode) and reaches every scan flop and clock gate, of
# both clocks; it is referred to clk (one clock per input) and bounded by the max delay below.
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# Reason: scan_en changes only between shift and capture, under the 10 ns scan clock, and is held
# at 0 in functional mode; its tree to every scan flop and clock gate of both clocks (and into the
# tiles) need not settle within one 853 ps clk cycle. Bound it to 9 ns, within one scan clock
# period. A max delay (not a multicycle) so that it also outranks the clk -> pclk bound below for
# the pclk flops. Hold is unchanged, so the flow still repairs hold on scan_en.
set_max_delay -from [get_ports scan_en] 9000
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 300 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Reason: the scan chain ports serve only the shift (scan_en = 1, 10 ns clocks; timed by
# rxeq_top.shift.sdc). In functional mode no flop selects SI, so the paths from scan_in and to
# scan_out (across up to ~600 um to the tiles of the east columns) need not meet 853 ps: bound
# them to 9 ns, within one scan clock period. Hold is unchanged.
set_max_delay -from [get_ports scan_in*] 9000
# Reason: as above, the chain outputs only matter in shift.
set_max_delay -to [get_ports scan_out*] 9000

# asynchronous resets
# rst_n and presetn are asynchronous (specification, Core reset / APB reset) and reach only
# asynchronous clear pins. presetn clears the APB reset synchronizer. rst_n clears the core reset
# synchronizer, the core's ready bit, the first stage of the bank's ready synchronizer and the
# bank's request enable; the last three hold 0 at the release, since their D inputs are low until
# e1+17. The synchronizers
# re-time every release and every use. The arrival is referred to the core clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# Reason: rst_n is asynchronous to every clock and only reaches asynchronous clear pins (the core
# reset synchronizer, the core's ready bit, the bank's ready_hold and request_enable). Bound its wire from the west-edge
# pin to one clk period, so that an assertion lands within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# Reason: no hold (removal) relation exists for an asynchronous reset; the synchronizer re-times it.
set_false_path -hold -from [get_ports rst_n]
# Reason: presetn is asynchronous to every clock and only reaches the asynchronous clear pins of the
# APB reset synchronizer. Bound its wire to one clk period (well inside a pclk period).
set_max_delay -ignore_clock_latency -from [get_ports presetn] $period
# Reason: no hold (removal) relation exists for an asynchronous reset; the synchronizer re-times it.
set_false_path -hold -from [get_ports presetn]

# clk <-> pclk crossings
# The APB-to-core handshake is a four-phase request/acknowledge with held data: the request and the
# acknowledge each pass a two-stage synchronizer, and the command, the staged registers and the
# snapshot values are held stable until the other side has seen the synchronized handshake.
# Reason: pclk -> clk crossing (request into its synchronizer; held command and staged registers).
# The held data is read two clk edges after the request's first stage at the earliest, so one clk
# period bounds its skew against the request.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $period
# Reason: pclk -> clk has no hold relation (asynchronous clocks; data held across the handshake).
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Reason: clk -> pclk crossing (acknowledge and ready bit into their synchronizers; held snapshot
# values). Bounded like the other direction, to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $period
# Reason: clk -> pclk has no hold relation (asynchronous clocks; data held across the handshake).
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
