# Murmanite-TXS release 1.7 at 900 MHz: release 1.2's function with five defects mended, through the whole flow
include = ["signoff/txs.limits.toml", "signoff/txs_common.toml", "signoff/txs_modes.toml"]
design = "build/repair/design.json"

# The grade's netlist and the release's RTL
[files]
synth = "build/repair/syn/txs.v"
def = "build/repair/pnr/txs_clock.def"
gds = "build/repair/pnr/results/asap7/txs/clock/6_final.gds"

# release 1.2's goals
# the flush bound of release 1.1, from the bench's flush runs: no flush later than 4B + 1 cycles,
# and enabled one-word traffic at 0.75 words a cycle or more while a flush waits
[[goal]]
figure = "bench_min_flush_min_margin_cycles"
min = 0

[[goal]]
figure = "bench_min_flush_min_words_per_cycle"
min = 0.75

[[goal]]
figure = "bench_min_flush_words_min_margin_cycles"
min = 0

# the shares after two flushes cleared early, from the bench's refill_priority case: strict
# priority between groups 3 and 1, and exactly 32 of 40 picks at weights 4 and 1
[[goal]]
figure = "bench_min_refill_priority_top_share_min"
min = 1

[[goal]]
figure = "bench_min_refill_priority_wrr_share_min"
min = 0.8

[[goal]]
figure = "bench_max_refill_priority_wrr_share_max"
max = 0.8

# and no pick held once the catch-up is over: every 40-pick window of the case leaves in 40 cycles
[[goal]]
figure = "bench_min_refill_priority_min_words_per_cycle"
min = 1

# release 1.3's goals, kept, against release 1.2's sign-off (run m10)
# logic power, the workload's power without the macros: at least 10% below release 1.2's
# 67.4202 - 52.1090 = 15.3112 mW, so at most 0.9 x 15.3112 = 13.7800 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.78

# standard cells at least 4% below release 1.2's 8917.4925 um2: 0.96 x 8917.4925 = 8560.7928
[[goal]]
figure = "cell_area_um2"
max = 8560.7928

# setup at SS with a guard band of about 2% of the period on top of the uncertainty
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

# hold at FF with release 1.1's margin
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# release 1.4's goal: core_clk skew at SS at most 45 ps, which release 1.3's smaller clock leaves
# gave while their wires kept their spacing (run m12: 40.4 ps in sign-off); the 80 ps limit stays
[[goal]]
figure = "clock_skew_ns"
max = 0.045
