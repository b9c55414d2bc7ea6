p01, p02: bank write paths held under their banks
=================================================

The top ``rtl/txs.sv`` and the scheduling core did not exist yet, so these runs placed a
netlist of the committed datapath units, register decode and ring node (at the commit
"Datapath: shorten the paths that cross the block") under a top of our own, with a
stand-in for path state, credit and scheduler. The stand-in is not in the repository.

In p01 each bank's 140 write registers sat next to the ingress, 40 to 150 um from their bank
(for bank 7, x from 9 to 212 um against a bank at 182 um). Their 128-bit buses then crossed
the bank row on M6, the only horizontal signal layer over the banks, and the global route
after placement overflowed on 1060 edges, nearly all in the west strip and over bank 0.

In p02 the floorplan holds each bank's own hierarchy in a box just south of its bank, and
sizes the west strip from logic area alone (the link memories' macro area had counted as east
logic, which left the ingress a 27 um strip).

========================================= ============ ============
figure                                    p01          p02
========================================= ============ ============
global-route edges over capacity          1060         295
tracks over capacity                      1114         303
worst slack after placement (ps)          +40          +43
worst slack after the global route (ps)   -36          -29
bank 7 write registers, x (10 to 90%)     9 to 212 um  184 to 195 um
bank-group clock gates                    over banks   under groups
========================================= ============ ============

The worst path after the global route in both runs is the ring node's held register address
into the register decode's read mux (``u_ring_node.reg_addr`` to ``u_regs.reg_rdata``),
bounded to one core_clk period as a crossing: the ring node sits at the south middle and the
register decode 100 um east. Hold was not repaired; these runs stop before the clock tree.
