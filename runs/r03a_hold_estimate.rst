r03a: hold repair against the clock that sign-off sees
======================================================

The layout of r01 and r02 carried 19,841 hold buffers, 27% of its standard cells. Run r03a
traced the part of them that came from the wire estimates, corrected the estimates of the
planned clock nets, moved the ring_clk padding from the ECO into the tree stage, and rebuilt the
layout from the synthesized netlist of r01 (47,885 cells) at 8 threads. The flow files are
those of d7d738f with the changes of this run, and the power grid is the one with the link
memories' own M7 straps.

Cause
-----

Every SRAM clock pin hangs on a BUFx12f at the mouth of its pin channel, and its net runs about
96 um up the channel on M7 at 0.16 um. The estimates price that net as a default-width signal
wire, 3.2 kohm in the pi model, and the tree stage and the global-route stage balanced and
repaired against it. On the layout of r01 the estimates put the SRAM clock pins 55 to 92 ps
later than the router's extraction at the tree stage, and 31 to 85 ps later on the global
routes (``make clock-estimate``). The trunk nets, at double width, came out 2.2 times too
resistive at the tree stage. Hold repair then saw every SRAM input 22 to 32 ps worse than it
was, and added its 20 ps margin on top.

The hold buffers of r01, counted by the pin at the end of their chain (``make cell-census``),
show that the SRAM inputs were not the largest share:

================================ ============== ==============
pin padded                       tree stage     routed
================================ ============== ==============
SRAM input                       2,700          3,095
scan input (SI)                  1,463          7,968
register data input (D)          2,190          2,785
logic inputs inside a path       4,746          5,849
chains that end on several kinds 91             126
total                            11,190         19,823
================================ ============== ==============

The tree stage's repair stopped at its cap of 11,190 buffers with 9,865 endpoints short of hold.
The shift paths from each flop's output to the next one's scan input took most of the buffers
added at global routing.

Fix
---

``flow/clock_wires.tcl`` corrects each estimate before it is used: the trunk nets take an
estimate at 14.5 ohm/um, and each SRAM clock net becomes a line of 300 ohm plus 10.9 ohm/um and
0.125 fF/um, reduced to a pi model and an Elmore delay. The tree stage balances and repairs on
these values, and the global-route repair now runs in ``flow/route_repair.tcl`` with them.

The first try fitted the line to the router's own extraction (190 ohm plus 1.9 ohm/um). That
layout routed with no violation, but sign-off failed it:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 425 s
           fail hold/func/FF: -0.016711 ns (at least 0), u_bufmgr.g_bank[1].u_bank.sram_data[28]$_DFF_P_/QN to u_bufmgr.g_bank[1].u_bank.u_sram.u_ram/wd_in[28]; 421 of 22213 endpoints miss, by 2.055 ns in all

Sign-off extracts in OpenROAD with the same rules and gives the SRAM clock nets 1.34 to 1.40
kohm where the router's extraction gives 0.36 to 0.40 kohm. The trunk nets agree within 2%.
The SRAM clock pins therefore arrive 12 to 20 ps later for sign-off than for the router's
extraction, which the ECO had timed on. The line is now fitted to sign-off's extraction, and
the ECO times on OpenROAD's extraction of the finished layout (``flow/extract_open.tcl``).

Clock arrival error at the SRAM clock pins against sign-off's extraction, on the routed layout
of r03a, in ps:

=================================== ================ ================ ================
estimate                            tree stage, SS   global, SS       global, FF
=================================== ================ ================ ================
as before, banks                    +75 to +77       +52 to +63       +48 to +58
as before, link memories            +61 to +65       +20 to +24       +19 to +24
corrected, banks                    -4 to +3         -3 to +3         -7 to -2
corrected, link memories            +10 to +14       -4 to +1         -7 to -1
router's extraction, all            -15 to -7 (SS)                    -21 to -11 (FF)
=================================== ================ ================ ================

At the register clock pins the corrected estimates lie within -11 to +11 ps at the tree stage
and within -8 to +14 ps on the global routes, where the uncorrected tree-stage estimate had +1 to
+57 ps.

Hold margin
-----------

The margin covers the launch clock's estimate error less the capture clock's. On the global
routes that is at most 11.0 ps at FF and 16.8 ps at SS for an SRAM input launched under its
own gate, 6.5 and 7.0 ps for two registers under one gate, and 13.8 and 20.8 ps for any two
registers. Hold binds at FF, where the SRAM inputs need 50 ps, and scan chains and SRAM write
paths stay under one gate, so ``HOLD_SLACK_MARGIN`` went from 20 to 10 ps. The rest is left to
the ECO on extracted wires, which added nine hold buffers in the functional mode.

Ring_clk tree
-------------

The tree stage now pads the ring tree between its mux and its root, to the core registers'
mean late arrival at SS: eight BUFx4, mean arrival 332.0 ps against 332.7 ps. The ECO no
longer touches the clock tree.

Results
-------

Standard cells of each stage by cause, taps and fill apart (``make cell-census``):

============================== ====== ====== ====== ====== ====== ====== ====== ======
cause                          r01                         r03a
------------------------------ --------------------------- ---------------------------
stage                          place  cts    route  eco    place  cts    route  eco
============================== ====== ====== ====== ====== ====== ====== ====== ======
netlist cells                  47,121 46,983 46,927 46,927 47,080 47,072 47,072 47,072
clock cells, planned           0      69     69     78     0      76     76     76
clock cells, tree builder      0      399    399    399    0      451    451    451
hold buffers, flow             0      11,190 19,823 19,823 0      5,294  6,740  6,740
hold buffers, ECO                                   18                          13
port, repair and setup cells   5,713  5,583  5,640  5,640  5,696  5,656  5,679  5,679
scan output inverters          10     10     10     10     11     11     11     11
total                          52,844 64,234 72,868 72,895 52,787 58,560 60,029 60,042
============================== ====== ====== ====== ====== ====== ====== ====== ======

The planned clock cells are the trunk, taps, branch buffers and pads, SRAM drivers and ring
pads, and the tree builder's column includes the gate clone. r01's ECO named its 18 hold
buffers as the flow's repair does, and its nine ring pads are among its planned clock cells.
The floorplan stage has 48,085 netlist cells and 24 tie cells in both runs. Of r03a's 6,740
flow hold buffers, 832 pad SRAM inputs, 974 scan inputs, 2,720 register data inputs and 2,214
logic inputs inside a path.

The ECO (``eco.rpt``) added 9 hold buffers in the functional mode and 4 in shift mode, resized
7 cells and routed 25 nets again. The worst slack below is sign-off's, over every path group
with the ports, from ``signoff run ... --only slack,clocks,parasitics,corners,electrical`` with
a private copy of the configuration that names this layout, against r02's whole run, in ps:

================== ========== ========== ========== ==========
mode, corner       setup r02  setup r03a hold r02   hold r03a
================== ========== ========== ========== ==========
func, SS           +22.7      +57.3      +26.1      +21.9
func, FF           +310.1     +305.0     +6.1       +5.2
shift, SS          +971.5     +974.2     +14.8      +16.7
shift, FF          +1043.1    +1043.8    +4.5       +5.2
================== ========== ========== ========== ==========

The same run's other checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 519 s
   PASS  parasitics   3 of 3 items passed, 521 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  corners      11 of 11 items passed, 525 s
   PASS  clocks       13 of 13 items passed, 2613 s
   figures: period_ns=1.111 setup_slack_ns=0.057277 hold_slack_ns=0.005211

================================ ========== ==========
sign-off clock figure            r02        r03a
================================ ========== ==========
clock skew                       51 ps      24 ps
port skew                        34 ps      15 ps
insertion at SS                  328 ps     324 ps
worst clock pin slew at TT       41 ps      27 ps
================================ ========== ==========

The project's clock report, on the router's extraction, gives an insertion of 293.9 to 322.8 ps
and a skew of 28.9 ps at SS (21.1 ps at FF) with the SRAM pins, 92.8% of the core_clk
registers behind a gate, 58.4% utilization and 1.1% SLVT instances. It sees the SRAM pins 12 to
20 ps earlier than sign-off.

Shift mode before the ECO
-------------------------

``make route-slack`` times the routed layout in shift mode on OpenROAD's extraction. It does
not meet hold there:

.. code-block:: text

   slack-check: shift/SS/hold misses: worst -39.7 ps, 1 endpoints below zero
   slack-check: shift/FF/hold misses: worst -16.8 ps, 2 endpoints below zero

Both are paths that the functional constraints leave out of hold repair. The first is
``scan_in[10]`` into ``u_ring_node.rx_data[15]``, the head of the ring chain, whose input delay
the functional constraints give on core_clk, so the path is a crossing there. The second, -0.4
ps at FF, is ``u_ring_node.reg_req`` into the request synchronizer, a ring_clk to core_clk
crossing without a hold check in the functional mode. The ECO's shift-mode repair mends both
with four buffers.

Not checked, or open
--------------------

- The sign-off checks sdc, constrained and exceptions were not run on this layout, nor routing,
  DRC, LVS, IR drop, power or the function checks. The router reported no violation after
  detailed routing and after the ECO.
- The routed layout does not meet shift-mode hold before the ECO, as above. The functional
  constraints would need the ring chain's scan input on ring_clk.
- The router's own extraction, which the finish report and the clock report still use, sees the
  SRAM clock pins 12 to 20 ps earlier than sign-off.
- The SRAM clock line is fitted to ten nets of one layout. The ring pads were sized on the
  functional clocks, and their shift-mode effect is seen only through the slack above.
