g02 to g07: the 1 GHz grade's first layouts
===========================================

These trials built release 1.5 in the working build (``build/grade``): release 1.2's sources
through the whole flow with ``core_clk`` at 1,000 ps, release 1.0's ECO, release 1.3's pads,
closure and touch steps, and release 1.4's respace, clock touch and respace steps
(``make grade-eco``). Each trial wrote over the one before it in the same folder, so only the
last layout is kept. Figures marked "sign-off" come from ``signoff run signoff/txs_1g.toml
--only ...`` with an output folder of its own; the clock figures come from the project's clock
checks (``make grade-checks``).

The flow
--------

Synthesis at 1,000 ps gave 49,921 cells (6,962 um2, 4.7% SLVT), against release 1.2's 46,984
(6,901 um2) at 1,111 ps. The placement met setup with +48.7 ps on the flow's estimate (release
1.0's flow at 1,111 ps: +59.4 ps). After the tree the flow's repair found 189 setup and 2,075
hold endpoints, and after global routing 36 and 231, which it mended to +4.2 ps and +10.0 ps;
its repair before detailed routing also swapped 4,475 cells' threshold, on paths that met among
them. Detailed routing ended with no violation. Release 1.0's ECO left +9.7 ps on the flow's
constraints (scan enable free).

g02
---

In the pads step the power recovery was taken back at every margin up to 34 ps, so the step
took 6,473 hold pads out, sized 699 flops down and mended setup to +21.4 ps and hold to 8 ps.
The closure and touch steps ended at +5.7 ps of setup on OpenROAD's extraction, and the touch
step's route left one short on M2 at ``u_ring_node.rx_data[36]`` (DRT-9910), which every later
step kept. Sign-off's timing, power and placement checks (``--only timing,power,placement,goals``):

================================= ============ =========
figure                            goal         g02
================================= ============ =========
setup at SS, func / shift         >= +10 ps    +21.1 / +899.3 ps
hold at FF, func and shift        >= +5 ps     +3.8 ps
core_clk skew at SS               <= 45 ps     42.8 ps
logic power                       <= 17.01 mW  15.377 mW
``cell_area_um2``                 <= 9,630.9   8,629.5
================================= ============ =========

The three worst hold endpoints were bank 3 SRAM data inputs (``wd_in[42]``, ``[13]``,
``[58]``) behind hold cells that the touch step had padded to 8 ps. The clock steps' last
route then moved their neighbours. So the clock touch step pads to 12 ps in the grade.

g03
---

With the 12 ps margin, the clock touch step's route moved a wire of the west trunk
(``clk_trunk_west8034``) inside the spacing of the ingress gate's subtree net. The trunk
carries a rule but is a signal net, so no step held it, and the last respace step took the
whole net off and drew it again as an ordinary net, with 55 um of M4 and 16 um of M5. Its
branch buffers then saw a 121 to 184 ps slew where release 1.4 has 69 to 96 ps, and the bank0,
ingress and ungated regions clocked 20 to 25 ps later than the rest. The own checks found it:

- late arrival 377.1 ps at ``u_bufmgr.g_bank[0].u_bank.sram_data[36]``, 4,885 of 10,381 pins
  over 350 ps;
- skew 65.1 ps at SS;
- ``clock-spacing``: "clk_trunk_west8034 (clk_trunk) is routed otherwise than on
  build/grade/pnr/txs_power.def", and three ruled nets with more taper than the flow's own
  layout;
- route slack on OpenROAD's extraction -3.9 ps setup at SS and -2.7 ps hold at FF.

The clock touch step now holds the nets with a rule when the run asks for it
(``POWER_HOLD_RULED_SIGNALS``, set by the grade only).

g04
---

The pads step gave SLVT cells back to LVT wherever 30 ps of setup slack remained
(``POWER_VT_MARGIN``, set by the grade only): 4,428 cells. A step whose route leaves a
violation now routes again the nets at it, and stops if one is left. The power steps closed
with no violation. The first respace step left a notch on the M7 wire of the bank 5 SRAM clock
net (``clk_sram8046``, Rect Only), and routing that net alone again left it, so the step
stopped. The retry now takes off the nets without a rule within 2 um of each violation as well.

g05
---

The retry took off 1,109 nets near the notch and the one at it, routed them again, and still
left a violation on ``clk_sram8046`` (first a Rect Only, then a Same Net spacing on M7 at
(153.36, 36.96) um, where the redrawn net's M7 wire ends in a short M6 stub). The net was clean
in the power steps' layout. Its driver's pin access had moved, because the respace step had
routed new neighbours past the driver and the router had moved the SRAM clock net to make way.
The SRAM clock nets' M5 to M7 wires are 120 and 160 nm wide, and the layers' own spacing table
gives any wire over 32 nm (24 nm on M4 and M5) 72 nm, their rule's spacing, so a held SRAM clock
net keeps its rule. The clock steps now hold them through every route (``POWER_HOLD_RULES``).

g06
---

With the SRAM clock nets and the trunk held through every route of the clock steps, every
step closed with no violation. The trunk kept the power steps' wires, and the clock checks
gave a late arrival of 346.6 ps at most with no pin over, skew 35.8 ps at SS and 28.6 ps at FF,
and insertion 285.6 to 321.3 ps (DEF ``1c752d48``). But the spacing check found eight wires of
five nets 32 to 59 nm from the trunk on M6, where its rule asks 64 nm. The trunk's M6 and M7
wires are written at the layers' width, so the router keeps only 32 nm to it once it is held.
Five nets with ``CTS_NDR_0`` carried more taper than on the flow's own layout (up to 15.3 um on
``_011718_``, bank group 1's gate output). Two of them already had it after the power steps
(``clknet_1_0__f__011718_``, 21.0 um), whose pads step redraws the nets at the leaf buffers that
it sizes down; the respace steps redrew the others.

g07
---

The trunk is held in the clock touch step only (``POWER_HOLD_RULED_SIGNALS``), the SRAM clock
nets in every step. DEF ``92f3e982``. The steps closed with no router violation, no wire lies
inside a rule's spacing, and the clock checks give a late arrival of 345.6 ps at most with no
pin over and skew 35.2 ps at SS. OpenROAD's extraction, as sign-off extracts, gives setup
+21.7 ps at SS and hold +5.7 ps at FF in both modes (bank 4 ``wd_in[9]``; the next is
+9.3 ps). The spacing check still fails in two ways:

- the first respace step moved the west trunk's wires near one branch (M4 5.4 um against 4.6,
  M5 3.6 against 4.1, M6 120.6 against 121.4), so the trunk is "routed otherwise" than in the
  power steps' layout;
- six ``CTS_NDR_0`` nets carry more taper than on the flow's own layout: ``clk_pad8060``
  57.1 um against 0.2, ``_011718_`` 14.7 against 0.3, ``clknet_1_0__f__011718_`` 6.5 against
  1.1, ``clk_branch_sram8047`` 3.3 against 0.1, ``clknet_1_1__f__011718_`` 3.1 against 0.2 and
  ``clk_pad8087`` 1.3 against 0.2.

Taper is the router dropping the rule where it cannot keep it, so these wires have the layers'
spacing only. The late arrival and skew above are measured with them. The release run builds
this configuration.

Not done
--------

Sign-off ran only in part on these trials: timing, power, placement and goals on g02 (while g03
wrote over the layout, so its report names g03's DEF), slack, power, placement and electrical on
g03, slack, power and routing on g07. The one on g06 was stopped with a check run beside it. The grade's own
checks ran in full only on g03. The bench at 1,000 ps, the equivalence, DRC, LVS and IR drop
ran only in the release run.

