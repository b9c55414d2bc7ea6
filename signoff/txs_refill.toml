# Murmanite-TXS release 1.2: the refill hold, as a functional ECO on release 1.1's layout
include = ["signoff/txs.limits.toml", "signoff/txs_common.toml", "signoff/txs_modes.toml", "signoff/txs_refill_frozen.toml"]
design = "build/refill/src/design.json"

[files]
synth = "build/refill/syn/txs.v"
def = "build/pnr/txs_refill.def"
gds = "build/pnr/results/asap7/txs/refill/6_final.gds"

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
