# Murmanite-TXS: the modes of the 900 MHz product, releases 1.0 to 1.4
[[mode]]
name = "func"
sdc = ["constraints/txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_shift.sdc"]
