c02: the planned core_clk trunk
===============================

Same placement as c01, with ``flow/cts_plan.tcl`` and ``flow/cts_balance.tcl`` in the clock
tree stage: root buffer at the south entry, one trunk buffer per side at the top of the riser,
the trunk on M6 and M7 at double width and spacing, two ungated taps, the tree builder below the
gates and taps only, and every branch padded to the slowest region's mean arrival. The layout
was routed, and each figure below is from extracted parasitics unless the table says otherwise.

Four trials decided the present form.

=============================================== ============ ========== ========== ==============
trial                                           insertion SS skew at SS skew at FF worst slew, TT
=============================================== ============ ========== ========== ==============
stock tree (c01)                                260 to 304   44         22         82 (SRAM pin)
first planned trunk, SRAM pins held off the     259 to 309   50         29         79 at SS (gate
tree builder and re-hung behind own drivers                                        clock pin)
branch buffer beside every gate                 286 to 344   59         31         -
clone of the ingress gate, branches measured at 292 to 339   46         42         106 (SRAM pin)
the trunk's own wire rate
SRAM clock nets at the layers' next widths      293 to 316   23         26         48 (SRAM pin)
=============================================== ============ ========== ========== ==============

Times are in ps. The first planned trunk left the long trunk wires ending on the gates' clock
pins, 79 ps of slew at SS at the ingress gate, so a small buffer now stands beside every gate.
That buffer cost 25 ps, and the balance then padded every branch to an estimate that was 20 to
30 ps too slow on the long branches. The placement estimate prices the trunk at the platform's
signal wire rate (32 ohm/um), while the trunk runs at double width on M6 and M7. We compared
the estimate at several rates with the extracted arrival at each gate and tap:

============== ======== ======= ======= ======= ======== =========== ===========
wire rate      ingress  bank0   bank1   sched   framer   west tap    east tap
============== ======== ======= ======= ======= ======== =========== ===========
32 ohm/um      170.8    157.2   121.4   158.4   217.5    240.2       253.2
16 ohm/um      142.3    134.6   116.1   134.9   198.7    209.5       230.4
extracted      142.6    136.3   118.8   135.9   202.7    209.6       231.8
============== ======== ======= ======= ======= ======== =========== ===========

The balance therefore measures at 16 ohm/um (``CTS_BALANCE_WIRE_RES``) and restores the
platform's rates before timing repair. Changing the M6 and M7 layer rates moved nothing, so the
estimate does not price these nets by layer. At the same time 383 ingress registers that
placement had put beside the framer, 140 um from their gate, moved behind a clone of the
ingress gate, and the ingress branch no longer sets the target.

The SRAM clock nets run 95 um up the pin channels, where no row can take a buffer, to pins of
25 fF. At double width two of them still took M5 for part of the way and reached 106 ps at TT.
With the layers' next legal widths (0.16 um on M6 and M7, 0.12 um on M5) every SRAM pin is at
48 ps or less at TT, and the skew at SS halved.

Final trial, against the stock tree of c01:

=============================================== ============== ===============
figure                                          c01            c02
=============================================== ============== ===============
worst setup slack, routed, SS (ps)              -337           -29
setup TNS, routed, SS (ps)                      -251,292       -204
worst hold slack, routed, FF (ps)               +11            +8
hold buffers (tree stage, global route stage)   11,273, 13,993 11,336, 733
global-route edges over capacity                243            435
router violations                               42             53
cell and macro area (um2)                       22,258         21,696
=============================================== ============== ===============

The worst setup path runs from an ingress record register to the DESC memory's write data,
across the die, with both clocks within 2 ps of each other, so it is a datapath path. The
router's violations are all on M4 and V4 at the link memories' pins, none on a clock net. Most
hold buffers serve scan inputs and SRAM inputs against the flow's 20 ps hold margin.

Not checked: the extraction ran with connection faults allowed, because the router left shorts
at the link memories' pins; the sign-off command was not run on this layout; and the placement
is of the sizing netlist, not of the present RTL.
