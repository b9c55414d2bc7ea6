# Murmanite-TXS, one flat level: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling, twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0     # each payload bank at full load
macro_mw.fakeregfile_128x64 = 1.5  # each link memory at full load

[timing]
max_delay_ns = 1.111               # crossings and asynchronous inputs, one core_clk period

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# west ingress
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east egress, with eg_ready across the same channel as the credit grant
[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east credit grant
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test pins in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# mission throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_egress_gbps"
min = 80.0

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_credit_latency_cycles"
max = 5

[[goal]]
figure = "bench_min_egress_words_per_cycle"
min = 0.99

# outline at RTL freeze: 53% starting utilization, twice as wide as tall (269.46 x 134.73 um die)
[[goal]]
figure = "die_area_um2"
min = 36300.0
max = 36310.0
