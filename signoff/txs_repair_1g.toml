# Murmanite-TXS release 1.7 at 1 GHz: release 1.2's function with five defects mended, through the whole flow
include = ["signoff/txs.limits.toml", "signoff/txs_common.toml"]
design = "build/repair-1g/design.json"

# Both modes read the product's constraints with core_clk at 1000 ps. The port budgets stay as they
# are, since the router channel and the logical layer do not speed up with this block's clock.
[[mode]]
name = "func"
sdc = ["constraints/txs_func.sdc"]
vars = { TXS_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/txs_shift.sdc"]
vars = { TXS_CORE_PERIOD = "1000" }

# The grade's netlist and the release's RTL
[files]
synth = "build/repair-1g/syn/txs.v"
def = "build/repair-1g/pnr/txs_clock.def"
gds = "build/repair-1g/pnr/results/asap7/txs/clock/6_final.gds"

# the grade
[[goal]]
figure = "period_ns"
max = 1.0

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

# logic power, the workload's power without the macros, at release 1.2's energy a cycle: its
# 67.4202 - 52.1090 = 15.3112 mW at 900 MHz (run m10) is 15.3112 x 10 / 9 = 17.012 mW at 1 GHz,
# taken as 17.01 mW, so speed is not bought with leakage
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.01

# standard cells at most 8% over release 1.2's 8917.4925 um2: 1.08 x 8917.4925 = 9630.8919
[[goal]]
figure = "cell_area_um2"
max = 9630.8919

# setup at SS with a guard band of 1% of the period on top of the uncertainty
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

# hold at FF with release 1.1's margin
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# core_clk skew at SS at most 45 ps, as release 1.4; the 80 ps limit stays
[[goal]]
figure = "clock_skew_ns"
max = 0.045
