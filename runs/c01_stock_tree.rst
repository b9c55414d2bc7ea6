c01: the stock tree on the 16-path block
=======================================

The 16-path netlist of the sizing run s02 was placed with the floorplan and placement scripts
and taken through the stock clock tree stage, global and detailed routing. The tree builder saw
the five regional gates as part of one core_clk tree of 10,236 sinks. We measured the routed
layout with ``scripts/clock_measure.tcl`` (extracted parasitics) to have a baseline for the
planned trunk.

====================================== ================================================
figure                                 value
====================================== ================================================
insertion at SS, min to max            260 to 304 ps (mean 285)
skew at SS, at FF                      44 ps, 22 ps
SRAM clock pin slew at TT              up to 82 ps
worst hold before repair at CTS        -307 ps
hold buffers                           11,273 at CTS (the repair's limit), 13,993 after
worst setup slack, routed, SS          -337 ps, TNS -251 ns
====================================== ================================================

The hold repair at the tree stage ran into its buffer limit against misses of up to 307 ps,
and the global route stage added another 13,993 hold buffers, which took the setup slack with
them. The builder's own report gives a largest slew of 247 ps at a register on the placement
estimate, so the misses at that stage came from the tree as estimated, although the routed tree
is within its limits.

The SRAM clock pins of the stock tree arrive up to 40 ps before the registers of their own
bank group (260 ps against a mean of 300 ps in bank group 1), and their 82 ps of slew at TT is over the 60 ps that the sign-off check holds clock
pins to, if it counts macro pins (it is not documented whether it does). The next run plans the
trunk by hand.
