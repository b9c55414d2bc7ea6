# Murmanite-TXS release 1.1: the bounded flush, as a functional ECO on release 1.0's layout
include = ["signoff/txs.limits.toml", "signoff/txs_common.toml", "signoff/txs_modes.toml", "signoff/txs_flush_frozen.toml"]
design = "build/flush/src/design.json"

[files]
synth = "build/flush/syn/txs.v"
def = "build/pnr/txs_flush.def"
gds = "build/pnr/results/asap7/txs/flush/6_final.gds"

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
