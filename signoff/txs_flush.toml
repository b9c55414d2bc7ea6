# Murmanite-TXS release 1.1: the bounded flush, as a functional ECO on release 1.0's layout
include = ["signoff/txs.limits.toml", "signoff/txs_common.toml", "signoff/txs_flush_frozen.toml"]
design = "build/flush/src/design.json"

[files]
synth = "build/flush/syn/txs.v"
def = "build/pnr/txs_flush.def"
gds = "build/pnr/results/asap7/txs/flush/6_final.gds"
