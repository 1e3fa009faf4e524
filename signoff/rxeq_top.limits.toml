# rxeq_top: the specification's limits for the block's top level
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each tile takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.853333           # 1.171875 GHz
uncertainty_ns = [0.008, 0.026]

# APB clock, functional
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# ADC samples
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# decisions to the PCS
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

# timing error to the CDR
[[timing.port]]
name = ["ted_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# APB3
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload and measured latencies
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_ted_latency_cycles"
max = 17
