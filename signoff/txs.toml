# Murmanite-TXS, one flat level
include = ["signoff/txs.limits.toml", "signoff/txs_common.toml", "signoff/txs_modes.toml"]
design = "design.json"

[files]
synth = "build/syn/txs.v"
def = "build/pnr/txs_eco.def"
gds = "build/pnr/results/asap7/txs/eco/6_final.gds"
