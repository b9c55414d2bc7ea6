# A timing model whose cr_valid checks name scan_clk, which the functional mode does not define,
# so the grant's valid has no timed path.
# expect: no max path -from p0_cr_valid
/^    pin("cr_valid") {$/,/^    }$/s/related_pin : "core_clk"/related_pin : "scan_clk"/
