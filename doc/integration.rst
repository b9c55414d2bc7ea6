Murmanite-TXS integration notes
===============================

``txs`` is one hardened level, and the host router places it twice, once for
each USB4 port. Each copy is a rectangle of 269.46 by 134.73 um in ASAP7 with
its signal pins on the west, east and south edges, signals on M1 to M7, and
its supply on M9 straps. Both copies share ``core_clk``, ``ring_clk`` and the
test pins, and their register ring nodes sit one after the other on the
router's ring.

Every figure names the run that made it. Run m04 is ``make signoff`` on a
clean checkout of commit 23d84a6. It rebuilt the layout up to the ECO stage,
signed it off with SIGNOFF PASS, and wrote the views below from that layout and
read them back (``make views``, ``make views-check`` and ``make views-cases``).
The sign-off with the release bars (``--release``) on the same layout, the
release run, also gave SIGNOFF PASS with the same timing and IR figures.
Figures marked "m04 views" come from the views and their read-back, and
"m04 sign-off" from the sign-off's own reports. Figures that rest on the SRAMs'
typical-only timing views are estimates, as listed at the end.

Pins
----

Pin shapes are 0.024 by 0.084 um, flush with the die edge, on M4 on the west
and east edges and on M5 on the south edge. The north edge has no pins.
Positions are measured from the south-west corner along the edge.

========================= ===== ===== ==== ================= ================
ports                     edge  layer pins from - to (um)    pitch (um)
========================= ===== ===== ==== ================= ================
``in_pcie_*``             west  M4    91   103.500 - 132.396 0.288 or 0.336
``in_usb3_*``             west  M4    91   72.252 - 101.148  0.288 or 0.336
``in_dp_*``               west  M4    91   41.052 - 69.948   0.288 or 0.336
``in_dma_*``              west  M4    91   9.804 - 38.700    0.288 or 0.336
``in_path_full``          west  M4    16   2.652 - 7.500     0.288 or 0.336
``eg_*``                  east  M4    136  40.380 - 94.380   0.384 or 0.432
``cr_*``                  east  M4    21   30.348 - 38.364   0.384 or 0.432
``scan_in``, ``scan_out`` south M5    48   4.140 - 265.308   8.688 to 8.832
                                                             a pair
``ring_in_*``             south M5    65   77.148 - 102.732  0.384 or 0.432
``ring_out_*``            south M5    65   103.116 - 128.748 0.384 or 0.432
``ring_rst_n``            south M5    1    130.716
``ring_clk``              south M5    1    131.724
``scan_clk``              south M5    1    133.740
``core_clk``              south M5    1    134.748
``test_mode``             south M5    1    135.708
``core_rst_n``            south M5    1    136.716
``scan_en``               south M5    1    137.724
========================= ===== ===== ==== ================= ================

That makes 380 pins on the west edge, 157 on the east and 185 on the south,
722 signal pins in all, and the abstract adds the VDD and VSS straps (m04
views, read back from the LEF and checked against the layout's DEF). Each
``scan_out[k]`` stands 0.384 or 0.432 um east of its ``scan_in[k]``. The pairs
are spread over the whole south edge, with a wider gap of 67.6 um between pairs
8 and 9, where the ring and clock pins stand.

Port budgets
------------

The block was closed against the budgets below, from the functional-mode
constraints. Every budget counts from the block's mean clock arrival, which the
constraints take as the arrival at one register near that mean (the reference
register). A register outside that launches into the block or captures from it
must therefore be clocked at that arrival. Any difference in the chip's tree
comes straight off the margins in the last three columns.

====================== ========= ===== ====== =============== =============== ===============
ports                  clock     input output worst setup     worst hold      worst hold
                                 delay delay  at SS           at SS           at FF
====================== ========= ===== ====== =============== =============== ===============
``in_*_valid``         core_clk  500   --     56.7 / 48.3     208.6 / 203.6   95.1 / 90.7
other ``in_*`` inputs  core_clk  500   --     207.9 / 206.8   166.1 / 169.1   71.2 / 73.5
``in_*_ready``         core_clk  --    450    201.0 / 180.3   131.4 / 106.3   71.2 / 58.5
``in_path_full``       core_clk  --    450    247.7 / 221.0   204.5 / 182.9   115.1 / 104.5
``eg_ready``           core_clk  450   --     278.6 / 273.2   67.4 / 67.8     32.2 / 33.8
``cr_*``               core_clk  450   --     203.0 / 199.5   43.6 / 45.6     13.2 / 15.1
``eg_*`` outputs       core_clk  --    560    142.5 / 126.8   127.0 / 101.7   66.2 / 53.2
``ring_in_*``          ring_clk  4000  --     5585.7 / 5578.6 38.4 / 40.0     9.8 / 10.7
``ring_out_*``         ring_clk  --    4000   5772.8 / 5754.2 97.3 / 78.7     46.5 / 35.6
``scan_in``            core_clk, 500   --     222.2 / 219.8   39.3 / 40.7     12.7 / 12.7
                       ring_clk
``scan_out``           core_clk, --    560    285.9 / 262.1   101.4 / 73.6    45.4 / 31.8
                       ring_clk
====================== ========= ===== ====== =============== =============== ===============

Delays and slacks are in ps. The minimum delays are 0 on every port: an input
may change from the reference edge on, and an output holds its value until
that edge. Each slack is the worst of its group, first from the m04 sign-off's
functional-mode timing at that corner, then from the Liberty read-back of the
m04 views, where two copies are timed against exactly these budgets. The
release run's timing gives the same sign-off figures. The sign-off lists the
worst path to every endpoint, so an input's path appears there only where it
is the worst path to its register, while the read-back times every port.

Hold is thin on the ring inputs, the scan inputs and the credit grant inputs,
10 to 13 ps at FF in both, and ``eg_ready`` has about 32 ps. The chip's clock
skew between those neighbours and the block must stay within that, or the
neighbours must add delay. At the typical corner, which sign-off also times,
the thinnest port hold is 19.7 ps on ``scan_in`` (m04 sign-off). Chain 11 is
the ring_clk chain, so ``scan_in[11]`` and ``scan_out[11]`` are budgeted on
``ring_clk`` and every other scan pin on ``core_clk``. The worst ``scan_in``
hold at FF is ``scan_in[11]`` into the ring node (12.7 ps, m04 sign-off).

In scan shift every port has 4 ns in and out on ``scan_clk``.

What the block assumes outside it
---------------------------------

The sign-off of the block, and therefore the views, rest on these conditions
at every port:

- a ``BUFx4_ASAP7_75t_R`` drives every input, and every output drives 10 fF;
- clock uncertainty of 35 ps for setup and 10 ps for hold, and 5% early and
  late derates (10% on the SRAM macros, which have typical views only);
- ``test_mode`` and ``scan_en`` are 0 in functional mode and 1 in shift, held
  static by the chip's test control;
- the resets are asynchronous and each is held low for at least its minimum
  length with both clocks running;
- the chip routes no signal over the block (every layer from M1 to M9 is an
  obstruction in the abstract) and feeds its supply on the M9 straps.

The outputs were loaded with 10 fF only. A longer wire to a neighbour needs a
buffer close to the pin, and the Liberty views give the output drive for other
loads (up to 92 fF in their tables).

Clocks
------

============ ========== ============== ===============================================
clock        pin        period         arrival at the reference register, mean (early
                                       to late), m04 views
============ ========== ============== ===============================================
core_clk     134.748 um 1.111 ns       293.6 ps (269.6 to 317.6) at SS,
             south, M5  (900 MHz)      180.3 ps (167.9 to 192.8) at FF
ring_clk     131.724 um 10 ns, async   296.1 ps (276.4 to 315.8) at SS,
             south, M5  to core_clk    172.3 ps (161.0 to 183.6) at FF
scan_clk     133.740 um 10 ns, shift   317.7 ps at SS, 193.0 ps at FF, mean over
             south, M5  only           the registers in shift (m04 sign-off)
============ ========== ============== ===============================================

The core_clk and ring_clk arrivals are those of ``txs_ss.clocks`` and
``txs_ff.clocks``, at the register that each corner's session took as its
reference. The core_clk insertion delay within the block is 284.9 to 315.9 ps
at SS with 31.0 ps of skew, SRAM clock pins included, and 171.8 to 198.3 ps
with 26.5 ps of skew at FF (m04, the project's clock checks on OpenROAD's
extraction of the layout). Sign-off's own skew figure is 30.9 ps. The
Liberty views carry the insertion as the clock pins' minimum and maximum clock
tree paths. For a sharp rising edge at SS these are 267.4 and 321.3 ps on
``core_clk`` and 290.6 and 301.6 ps on ``ring_clk`` (m04 views).
The two copies must get ``core_clk`` with the same arrival at their pins if
paths between them, or between them and shared neighbours, are to keep the
margins above. ``ring_clk`` and ``core_clk`` are asynchronous, and the block
crosses between them only in its own synchronized handshake.

The 1 GHz grade
---------------

Release 1.5 runs ``core_clk`` at 1.000 ns (1 GHz) and is otherwise placed as
the 900 MHz product: its LEF is byte for byte release 1.4's (same outline,
pins, layers and straps, m20 views against m17's), and so are the port
budgets, the drivers, the loads and the modes. Three things differ for
integration.

- Period. Only this grade may be clocked at 1.000 ns; the product's views
  are closed at 1.111 ns.
  The crossing bounds between ``ring_clk`` and ``core_clk`` and the reset
  bound to the synchronizers become 1,000 ps, and ``ring_clk`` and
  ``scan_clk`` stay at 10 ns.
- Port timing. The budgets are the same absolute delays (500, 450 and 560 ps),
  so every port path has 111 ps less than at 900 MHz. The worst slack of each
  port group in func, from run m20's sign-off timing (ps):

  ====================== ============ =========== ===========
  ports                  setup, SS    hold, SS    hold, FF
  ====================== ============ =========== ===========
  ``in_*_valid``         +160.3       +113.5      +34.5
  other ``in_*`` inputs  +90.4        +103.1      +30.9
  ``in_*_ready``         +94.8        +135.6      +73.3
  ``in_path_full``       +166.9       +231.2      +120.1
  ``eg_ready``           +210.9       +71.1       +29.1
  ``cr_*``               +156.4       +69.5       +25.7
  ``eg_*`` outputs       +75.5        +136.6      +71.6
  ====================== ============ =========== ===========

  Sign-off lists the worst path to every endpoint, so an input's path appears
  here only where it is the worst path to its register; the Liberty
  read-back of the m20 views times every port against these budgets and
  passes at both corners. The thinnest hold is again on the credit grant and
  ``eg_ready`` inputs at FF.
- Insertion. The tree and trunk are the product's. ``core_clk`` arrives at
  the reference register at 295.0 ps (273.3 to 316.7) at SS and 182.2 ps
  (168.8 to 195.5) at FF, and ``ring_clk`` at 293.9 ps (274.6 to 313.1) at SS
  and 171.9 ps (160.7 to 183.0) at FF (m20 views, ``txs_ss.clocks`` and
  ``txs_ff.clocks``). Within the block the insertion is 285.2 to 320.4 ps at
  SS with 35.2 ps of skew, and the late arrival 345.6 ps at most (m20, the
  clock tree report of release 1.5). The registers on port paths sit within
  5% of the period of the mean arrival, 50 ps at 1 GHz.

The grade's views are written like the product's, one corner a session, from
its final layout into ``build/views_grade``, and their ``MANIFEST`` names
commit 2eadfe2 and the DEF ``92f3e982``.

Release 1.6
-----------

Release 1.6 changes the function, not the level: its LEF has the outline,
pins, layers and straps above in both grades, and the port budgets, drivers,
loads and modes are unchanged. Each grade is a layout of its own, so its
views replace release 1.4's (900 MHz) and release 1.5's (1 GHz). They are
written one corner a session from each grade's final layout into
``build/views_repair`` and ``build/views_repair-1g``, and their ``MANIFEST``
names commit 932fa97 and the DEFs ``5242c899`` and ``729aa221`` (run m21).

The Liberty read-back times two copies against the port budgets. Its worst
slack of each port group at SS, in ps (m21 views):

====================== ================== ==================
ports                  900 MHz, setup /   1 GHz, setup /
                       hold               hold
====================== ================== ==================
``in_*_valid``         +83.6 / +111.3     +53.4 / +96.3
other ``in_*`` inputs  +259.4 / +61.4     +106.3 / +68.8
``in_*_ready``         +46.1 / +133.5     +54.4 / +122.7
``in_path_full``       +51.9 / +272.7     +81.0 / +232.3
``eg_ready``           +231.3 / +105.5    +162.7 / +67.8
``cr_*``               +171.6 / +90.3     +103.6 / +80.2
``eg_*`` outputs       +66.6 / +147.1     +58.5 / +102.8
``ring_in_*``          +5,445.9 / +74.2   +5,549.9 / +52.6
``scan_in``            +262.2 / +63.1     +123.5 / +76.5
====================== ================== ==================

At FF the worst hold is +23.6 ps at 900 MHz (``scan_in[11]``) and +20.0 ps at
1 GHz (``ring_in_data[12]``). ``core_clk`` arrives at the reference register
at 294.5 ps (271.9 to 317.2) at SS and 178.9 ps (165.7 to 192.0) at FF in the
900 MHz grade, and at 295.9 ps (272.6 to 319.1) and 180.5 ps (167.0 to
194.0) in the 1 GHz grade; ``ring_clk`` at 295.4 and 172.5 ps, and 293.5 and
172.0 ps (m21 views, ``txs_ss.clocks`` and ``txs_ff.clocks``). Within the
block the insertion at SS is 286.8 to 314.2 ps with 27.4 ps of skew at
900 MHz and 287.3 to 319.8 ps with 32.5 ps at 1 GHz, and the late arrival
338.2 and 345.3 ps at most (the clock tree reports of release 1.6). Only the
1 GHz grade may be clocked at 1.000 ns.

Release 1.7
-----------

Release 1.7 changes the scheduler's pool closing, not the level: its LEF has
the outline, pins, layers and straps above in both grades, and the port
budgets, drivers, loads and modes are unchanged. Both grades are laid out
again, so their views replace release 1.6's. They are written one corner a
session from each grade's final layout into ``build/views_repair`` and
``build/views_repair-1g``, and their ``MANIFEST`` names commit 6235094 and
the DEFs ``44e7c2bb`` and ``7e42cd17`` (run m23). The ``MANIFEST`` also says
that the checkout had local changes: they are the sign-off record and the
layout picture that the run itself writes before the views.

The Liberty read-back times two copies against the port budgets. Its worst
slack of each port group at SS, in ps (m23 views):

====================== ================== ==================
ports                  900 MHz, setup /   1 GHz, setup /
                       hold               hold
====================== ================== ==================
``in_*_valid``         +18.9 / +99.6      +62.1 / +101.3
other ``in_*`` inputs  +206.8 / +92.8     +116.5 / +85.0
``in_*_ready``         +149.0 / +155.8    +61.5 / +104.0
``in_path_full``       +95.8 / +194.0     +126.5 / +206.6
``eg_ready``           +231.5 / +99.8     +168.9 / +59.0
``cr_*``               +201.3 / +75.6     +162.4 / +60.8
``eg_*`` outputs       +58.8 / +136.6     +21.6 / +111.5
``ring_in_*``          +5,380.0 / +70.9   +5,483.9 / +68.8
``scan_in``            +254.5 / +95.0     +123.1 / +58.6
====================== ================== ==================

The 900 MHz grade's ``in_*_valid`` inputs have 18.9 ps against their budget
(``in_pcie_valid``, whose setup time in the Liberty view is 233.1 ps), where
release 1.6 had 83.6 ps; the path inside the block that sets it was not
traced. The budget is met, and the chip's timing of these inputs should keep
its own margin. At FF the worst hold is +26.1 ps at 900 MHz and +20.6 ps at
1 GHz (``ring_in_data[10]`` and ``ring_in_data[13]``).
``core_clk`` arrives at the reference register at 292.3 ps (269.1 to 315.5)
at SS and 179.1 ps (165.7 to 192.5) at FF in the 900 MHz grade, and at
296.5 ps (273.7 to 319.2) and 181.6 ps (168.4 to 194.9) in the 1 GHz grade;
``ring_clk`` at 298.1 and 173.8 ps, and 299.0 and 175.5 ps (m23 views,
``txs_ss.clocks`` and ``txs_ff.clocks``). Within the block the insertion at
SS is 276.1 to 310.6 ps with 34.6 ps of skew at 900 MHz and 284.2 to
314.9 ps with 30.7 ps at 1 GHz, and the late arrival 335.3 and 340.0 ps at
most (the clock tree reports of release 1.7). Only the 1 GHz grade may be
clocked at 1.000 ns.

Resets and bring-up
-------------------

============ ============== =============================================
reset        minimum length what it clears
============ ============== =============================================
core_rst_n   40 ns          path state, credit counters, configuration,
                            free list; ports idle while it lasts
ring_rst_n   40 ns          the ring node; core configuration is kept
============ ============== =============================================

Both are active low, asynchronous at the pin, and pass two-flop synchronizers
inside, so both clocks must run while they are low. The interface
specification (Resets) gives what each reset does alone and when the ports
come back. The order at power-up:

1. Hold ``test_mode`` and ``scan_en`` at 0, and start ``core_clk`` and
   ``ring_clk``.
2. Hold ``core_rst_n`` and ``ring_rst_n`` low for at least 40 ns, then release
   them, together or in either order. The ring master and every node share
   ``ring_rst_n``.
3. From the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises, the
   ring node takes transactions. Program each copy as the interface
   specification describes under Programming a path. The first reads after a
   core reset may answer status 2.
4. Let the link partner start granting credit. A core reset alone clears the
   credit counters, so it is allowed only together with a credit
   re-initialization of that port's link.

Register ring
-------------

The router's ring master sends one transaction at a time and waits for it to
come back. The two copies are nodes of the same ring: the master's output goes
to ``ring_in_*`` of the first copy, its ``ring_out_*`` to ``ring_in_*`` of the
second, and that copy's ``ring_out_*`` back to the master (or to the next node
of the router). A transaction names its node by HOPS, the number of nodes in
front of it, so HOPS 0 reaches the first copy and HOPS 1 the second, and both
copies have their registers at the same addresses. Each node that only passes
a transaction on adds 2 ``ring_clk`` cycles.

The link between the two copies runs on ``ring_clk``. With 4 ns of output
budget on one side and 4 ns of input budget on the other, a direct connection
leaves 2 ns of the 10 ns period for the wire and for the skew between the two
copies' ``ring_clk`` arrivals. The ring pins of each copy sit side by side on
its south edge (``ring_in_*`` west of ``ring_out_*``), so a chain between two
copies placed side by side runs along their south edges.

Power
-----

================ ================================================================
supply           pins
================ ================================================================
VDD              12 straps on M9, 1.6 um wide, every 21.6 um, centred at x =
                 14.15 um and on to 251.75 um, from y = 1.341 to 133.389 um
VSS              13 straps on M9, 1.6 um wide, every 21.6 um, centred at x =
                 3.35 um and on to 262.55 um, from y = 1.341 to 133.750 um
================ ================================================================

The straps run north to south over the whole block and are its supply pins in
the abstract. The chip's grid must land on all of them.

The block's static IR drop in m04 is 1.58% on VDD (11.0 mV at the
descriptor link memory) and 1.39% on VSS (9.7 mV), with the straps held at the
supply, at the sustained workload's power of 67.4 mW for one copy (52.1 mW of
it the fixed allowance of 4 mW for each payload bank and 1.5 mW for each link
memory). The release run gave the same drops. The drops of the levels add, and
the limit is 3% per rail in all. The block therefore uses 1.58% of the budget
on VDD and leaves 1.42% (about 9.9 mV) for the chip's grid down to the straps,
and on VSS it leaves 1.61%. The chip's grid must be planned to that share.

Scan and test
-------------

There are 24 chains, ``scan_in[k]`` to ``scan_out[k]``, with 10,523 scan flops
in all (190 to 519 a chain, m04 layout). Chain 11 holds the ring_clk domain's
190 flops, and every other chain is on core_clk. The m04 scan shift simulation
passed through all 24 chains on the layout's netlist. In shift mode (``test_mode``
and ``scan_en`` at 1) every flop runs on ``scan_clk`` at 10 ns and every clock
gate is open. The SRAMs are not in the chains, and there is no capture mode in
the block. A chain inverts at every stage, because the scan flop has only an
inverting output. ``scan_out`` is defined in shift mode only, and the chip
leaves it unobserved in functional mode.

Views
-----

``make views`` writes the views from the ECO stage's database, one corner a
session, with the layout command of ``tools/tools.mk``, into ``build/views``.
``MANIFEST`` there names the commit of the checkout and the SHA-256 of the
database, DEF and GDS that the views come from, and of every view. The DEF and
GDS hashes can be compared with the inputs of the sign-off record. The m04
views come from commit 23d84a6, and their DEF and GDS hashes equal the inputs
of both m04 sign-offs. Their ``MANIFEST`` adds "checkout with local changes",
because the sign-off had just written its figures into ``runs/signoff.csv``,
a generated record. No source file differed from the commit.

=================== ================================================================
file                contents
=================== ================================================================
``txs.gds``         the block merged with the standard cells; the SRAM macros are
                    empty cells, because the kit provides no layout for them, and
                    must be replaced by the SRAMs' own GDS at the chip
``txs.lef``         abstract: signal pins as above, VDD and VSS straps on M9, the
                    whole die an obstruction on M1 to M9
``txs_ss.lib``,     timing models at SS and FF, each from a session with that corner
``txs_ff.lib``      alone, functional mode, from the constraints without the driving
                    cells
``txs.v``,          netlist without and with the physical-only cells (taps, fill,
``txs_physical.v``  decap)
``txs_ss.spef``,    parasitics from each corner's session; the layout tool's
``txs_ff.spef``     extraction differs slightly with the corner's libraries (415 of
                    3.4 million lines in m04)
``txs_func.sdc``,   constraints of both modes as the block was signed off, written
``txs_shift.sdc``   out at SS so that they need no helper procedure
``txs_ss.clocks``,  mean, early and late clock arrival at the reference register of
``txs_ff.clocks``   each corner
=================== ================================================================

``make views-check`` reads the views back, and ``make views-cases`` shows each
read-back failing on broken copies kept in ``tests/cases``. Results in m04:

================================ ===============================================
read-back                        result (m04 views)
================================ ===============================================
LEF and GDS in KLayout           724 of 724 pins on the DEF's edges and layers,
                                 VDD 12 and VSS 13 straps, size and boundary
                                 equal to the die, 137,951 instances of 177
                                 masters, every standard cell drawn and the two
                                 SRAM masters empty, 724 pin labels
Liberty, SS, two copies in sta   1,430 ports timed; worst setup 48.3 ps, worst
                                 hold 40.0 ps
Liberty, FF, two copies in sta   1,430 ports timed; worst setup 301.2 ps, worst
                                 hold 10.7 ps
netlist, bench's short run       passes in the four-state simulator with the
                                 kit's cell models
six broken copies                each rejected with its expected message: a LEF
                                 pin 1 um inside its edge and one moved to M6, an
                                 empty standard cell in the GDS, an SS Liberty
                                 whose ``cr_valid`` checks name ``scan_clk`` and
                                 one declared in ns, a netlist with the drivers
                                 of two egress bits swapped
================================ ===============================================

The two-copy top times each copy's ports against the budgets above, counted
from the reference register's early and late arrival, with the clocks
propagated and the block's own bounds on paths between core_clk and ring_clk.
OpenSTA subtracts a macro's clock tree delay from its arcs when the
clock is ideal, so a chip that times these views with ideal clocks must give
them the latency of the block's registers, not of its pins.

What the timing models leave out
--------------------------------

The Liberty views model the functional mode's port paths only:

- shift mode, whose ports are timed on ``scan_clk`` in ``txs_shift.sdc``; the
  chip times scan from the netlist, parasitics and that file;
- the asynchronous resets, which carry setup arcs to the first synchronizer
  flops on ``core_clk`` and ``ring_clk`` but no hold. Their real constraint is
  the block's internal bound of one core_clk period from pin to synchronizer,
  and the chip must not time them as synchronous inputs;
- ``test_mode`` and ``scan_en``, held at 0, and the clock muxes they select;
- paths inside the block, its clock domain crossings and its clock gating
  checks;
- the block's bounds between ``core_clk`` and ``ring_clk`` (one core_clk
  period at most, no hold check), which the layout tool's model writer leaves
  out. No port's arcs cross between the two clocks in m04, since the ring_clk
  chain's ``scan_in[11]`` and ``scan_out[11]`` are timed on ``ring_clk``. A
  chip that connects the two clocks through its own logic must still set the
  same bounds, as the read-back does.

The views' parasitics come from the layout tool's extraction, while sign-off
uses its own. In m04 the views' sessions read a worst internal setup slack of
33.6 ps at SS against sign-off's 53.7 ps, and a worst internal hold slack of
4.3 ps at FF against 5.2 ps. Their worst port setup slack is 48.3 ps against
56.7 ps (``in_*_valid``), and every group's setup slack in the table above is
lower in the models, so they tend to the safe side for setup. For hold they
read up to 3.0 ps more than sign-off (other ``in_*`` inputs at SS, 169.1 ps
against 166.1 ps), and 0.9 to 1.9 ps more on the thinnest ports at FF
(``ring_in_*`` 10.7 against 9.8 ps, ``cr_*`` 15.1 against 13.2 ps). A chip
that times hold with these views should keep 3 ps of margin at those ports.

Estimates
---------

The SRAM macros have typical timing views only, timed at SS and FF with 10%
derates. Everything that rests on them is an estimate: the timing of every path
into and out of the banks and link memories, the SRAM clock pins' share of the
skew, and the macros' power, which is the fixed allowance named above. The IR
drop depends on that power, so it is an estimate as well. The IR analysis
also counts each macro as one node joined to all its supply pins, so the drop
inside a macro is left out of the 1.58% and 1.39%.
