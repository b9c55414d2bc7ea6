p05: first placement of the whole block
=======================================

The committed RTL at 3df52c4 (16 paths) was synthesized at the slow corner and
placed on the generated floorplan with the stock flow's placement steps, the
scan swap after the floorplan, the stitch after the first global placement and
timing repair with both corners loaded. The constraints are the functional
ones, with the 5% derates, 10% on the macros and the full uncertainty.

============================== ==========================================
figure                         value
============================== ==========================================
synthesized instances          47,856 (10,523 flops, 5 clock gates)
placed standard cells          52,984, taps (2,904) and macros (10) apart
die                            270.0 x 135.0 um
utilization after placement    56% (19,946 um2 of cells and macros)
worst setup slack, SS          +56 ps, TNS 0
worst hold slack, ideal clock  -8 ps (repaired after the tree)
global-route estimate          1,013 edges over the adjusted capacity,
                               every one with free tracks
static IR drop estimate        2.39% and 1.89% on the two rails
scan chains                    24, 466 to 467 flops, one gate subtree each
============================== ==========================================

The synthesis estimate had been -147 ps, in the classifier's admission path;
repair during placement closed it. The worst path after placement is the
bounded ring crossing from ``u_ring_node.reg_addr`` to ``u_regs.reg_rdata``
with +92 ps against its 1,111 ps bound, and the worst core_clk path has +56 ps.
The floorplan and scan check passed every item on this layout.

Not run here: the clock tree, routing and sign-off of this netlist.
