p04: datapath with the scheduling core's trial RTL
==================================================

The path state, credit and scheduler RTL appeared as a trial under synthesis's build folder,
so the stand-in of p01 to p03 gave way to it (still under our own top). The netlist has 70,562
instances, 12,918 flops and 9,415 um2 of cells, against the plan's 48,000 instances and
6,600 um2, so the outline grew to 287.28 x 143.64 um at 53%.

========================================== ==========================================
figure                                     value
========================================== ==========================================
die, core                                  287.28 x 143.64 um, 284.58 x 140.94 um
utilization, start and placed              53%, 57.1% (with scan, taps and repair)
worst setup slack, placement (SS, derated) +29 ps (``u_freelist.candidate``)
worst setup slack after a global route     +2 ps
pick loop, after placement                 +78 ps (``u_sched.spend_last`` to ``u_credit.pool``,
                                           36 cells, all SLVT)
crossing bound, worst                      +45 ps (``u_ring_node.reg_addr`` to ``u_regs.reg_rdata``)
global-route edges over capacity           193
scan                                       24 chains, longest 576 flops, 5 synchronizers
flops behind the five gates                12,208 of 12,728 on core_clk (95.9%)
SLVT share of instances                    11.4%
static IR drop estimate                    2.47% VDD, 1.62% VSS of 0.63 V
========================================== ==========================================

The IR estimate uses a default input activity of 0.2 and the specification's 4 mW a bank and
1.5 mW a link memory; the link memories are the worst nodes. The next worst core paths after
the free list run from the scheduler's spend state into the register decode's overflow flag
(+48 ps) and its reservation owner into the read mux (+52 ps). Hold is not repaired before
the clock tree, and none of the sign-off checks but the early run (constraints and taps, which
passed on the p02 layout) were made.

``txs_place.png`` beside this record is this layout after placement, as ``make place`` draws it
with ``flow/save_image.tcl``: the bank row along the north edge with its pin channels, the
link memories east of it, and the eight boxes of the bank write paths under the banks.
