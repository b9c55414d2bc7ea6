Murmanite-TXS release notes
===========================

Release 1.7
-----------

Release 1.7 is release 1.6 with one more fault of the pool reservation mended
(design review, D1), laid out from its RTL in both speed grades as release 1.6
was: the 900 MHz product (``core_clk`` at 1,111 ps) and the 1 GHz grade
(1,000 ps). It supersedes release 1.6. The mend is a patch on release 1.6's
sources (``repair/pool.patch``) with a bench case as a patch on release 1.6's
bench (``repair/pool_bench.patch``), and each grade goes through the whole flow
in ``build/repair`` and ``build/repair-1g`` with release 1.0's ECO and release
1.3's and 1.4's physical steps on its own layout. Outline, pins, floorplan,
grid and trunk are those of release 1.4.

Function
~~~~~~~~

- Under bursty pool credit a cost-4 path gets half the picks against a cost-1
  path of equal weight in its group, as the specification states (Pool
  reservation) and release 1.2 gave. In release 1.6 a pick could leave the
  pool short of the path that it made first in pick order, and a smaller
  packet then took the pool again in the cycle before that path's reservation
  was in force, so the cost-4 path got about a third of the picks.
- A pick that spends pool credit, or a pick of the holder, now closes the pool
  for the next cycle if the pool less that pick's spend leaves a backlogged
  path short of pool credit, each path counted with the packet at its head at
  the pick and the picked path also with its next packet. The test is made
  ahead of the pick for every amount that it can spend, so it takes in every
  backlogged path: the pool also closes for a cycle when it falls short of a
  path that the turn has not reached, or of the packet just sent. While the
  pool covers every backlogged path it never closes, and pool-funded paths
  keep one word a cycle.
- The interface specification and the specification state the rule in the
  same words. The pick pipeline model follows it.

Two grade settings are new, each from a goal that the first layouts missed:
at 900 MHz the pads step takes the clock leaves two sizes smaller rather than
one (``POWER_LEAF_STEPS=2``), and at 1 GHz the clock steps mend setup to
26 ps rather than 22 (plan, Release 1.7 in both grades; run record d06 to
d10). Release 1.7 is built and signed off by run m23 (``make signoff`` on a
clean checkout of 6235094, eight threads). Its 1 GHz DEF is trial d09's again,
byte for byte (``7e42cd17``). Its 900 MHz DEF (``44e7c2bb``) is not trial
d10's (``b491e509``): as d10 ran it, the power steps' script named the fill
cells wrongly when it took the leaves two sizes down, and m23 ran it mended
(c74b563); the sign-off figures are d10's. An earlier release run, m22 at
e3e98df, was cut off by a stop of the machine during the 1 GHz sign-off (run
record m22 and m23).

Build
~~~~~

=================================== ======================== ========================
item                                900 MHz (m23)            1 GHz (m23)
=================================== ======================== ========================
netlist                             49,930 cells             51,720 cells
placed standard cells               59,831                   69,246
power steps                         6,122 hold pads out, 57  6,018 hold pads out, 57
                                    kept; 3,565 cells added; kept; 5,252 cells added;
                                    704 SLVT cells back to   5,407 SLVT cells back to
                                    LVT                      LVT
clock steps                         122 cells added, 3       6,074 cells added, 32
                                    resized, 49 moved; 1,158 resized, 198 moved;
                                    nets routed again; 17 of 13,322 nets routed again;
                                    432 clock nets drawn     31 of 482 clock nets
                                    again                    drawn again
router violations                   0 after every step       0 after every step
DEF                                 ``44e7c2bb``             ``7e42cd17``
=================================== ======================== ========================

Figures against the release it supersedes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ============== ============== ============== ==============
figure                              1.6, 900 MHz   1.7, 900 MHz   1.6, 1 GHz     1.7, 1 GHz
                                    (m21)          (m23)          (m21)          (m23)
=================================== ============== ============== ============== ==============
setup slack, SS, func               +23.5 ps       +23.1 ps       +21.5 ps       +10.3 ps
hold slack, FF, func and shift      +10.4 ps       +10.3 ps       +11.1 ps       +10.9 ps
late arrival at SS, latest pin      338.2 ps       335.3 ps       345.3 ps       340.0 ps
core_clk skew at SS (own)           27.4 ps        34.6 ps        32.5 ps        30.7 ps
logic power at the workload         13.773 mW      13.622 mW      15.396 mW      15.421 mW
``cell_area_um2``                   8,483.1 um2    8,533.9 um2    9,094.8 um2    9,264.2 um2
placed standard cells               59,723         59,831         67,499         69,246
RTL lines / branches covered        99.2 / 98.4%   99.2 / 98.4%   99.0 / 98.2%   99.1 / 98.2%
mutants caught, all / control       96.7 / 100%    96.7 / 100%    96.7 / 100%    96.7 / 100%
egress throughput                   109.05 Gbps    109.05 Gbps    121.25 Gbps    121.25 Gbps
sign-off                            SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
=================================== ============== ============== ============== ==============

The closing test adds 26 lines to the RTL that coverage counts (1,498 against
1,472); at 900 MHz none of the scheduler's lines is among the 12 left
uncovered. The 1 GHz grade lost 11.2 ps of setup slack: release 1.7's first
1 GHz layout ended at +9.7 ps on the classifier's HopID match, which the last
respace step's route moves, and the clock steps' setup margin of 26 ps brought
it to +10.3 ps (run record d06 to d10). Its area and cell count carry the
clock steps' 6,074 added cells (6,071 of them hold cells of the 18 ps
margin), 332 more than release 1.6's. The 900 MHz grade's logic power has
158 uW in hand against its goal, where release 1.6 had 7 uW.

Known faults and limitations of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At 900 MHz and at 1 GHz the project's clock spacing check fails, though no
  wire lies inside a rule's spacing: ruled nets with ``CTS_NDR_0`` carry more
  wire written as taper than on the grade's own routed layout, five nets at
  900 MHz (``clknet_1_0__f__011688_`` 10.6 um against 0.6 um, ``_011688_``
  5.0 um against 0.2 um, three under 2 um) and eight at 1 GHz
  (``clknet_1_0__f__011688_`` 28.6 um against 0.3 um, ``clk_pad8550`` 8.5 um
  against 0.3 um, six under 6 um), and at 1 GHz the west trunk is routed
  otherwise than after the power steps. Release 1.6's 900 MHz layout passed
  this check; with one leaf size in the pads step release 1.7's 900 MHz
  layout has taper on two of these nets as well (trial d11). At 1 GHz
  releases 1.5 and 1.6 failed it on the same terms. The late arrival and
  skew above are measured with these wires (``signoff/pending``; design
  review, K1). ``make signoff`` ended failed on that check alone.
- The pool also closes for a cycle when it falls short of a backlogged path
  that the pick does not make first in pick order, so a path funded from a low
  pool can lose a cycle there, and the bench would not notice a mend that
  closed the pool more often than the rule says (testbench document, Release
  1.7 bench, Gaps).
- The 1 GHz grade's setup slack is 0.3 ps over its goal.
- No run of sign-off's coverage reaches the free list's release of a dropped
  packet's block, nor at 1 GHz the scheduler's takeover of the reservation by
  a higher group, and no known case reaches the bank gates' assertion cause of
  held ingress work (design review, D5).
- Releases 1.0 to 1.5 are not rebuilt by this release's ``make signoff``; they
  build at 805aef5, and release 1.6 builds at 385810f.
- Release 1.4's and 1.5's other limitations hold: the DRC deck's sampled
  windows, the macros without layout in the GDS, IR per macro node.

Release 1.6
-----------

Release 1.6 mends four faults of release 1.2's function that show at the ports
on legal input, and is laid out from its RTL in both speed grades: the
900 MHz product (``core_clk`` at 1,111 ps) and the 1 GHz grade (1,000 ps). It
supersedes releases 1.4 and 1.5, which carry release 1.2's function. The
mends are a patch on release 1.2's sources (``repair/rtl.patch``), with bench
cases as a patch on release 1.2's bench (``repair/bench.patch``), and each
grade goes through the whole flow in a build of its own (``build/repair`` and
``build/repair-1g``, ``repair/repair.mk``): synthesis, placement, the tree and
routing, release 1.0's ECO, and release 1.3's and 1.4's physical steps on the
grade's own layout, as release 1.5 was built. Outline, pins, floorplan, grid
and trunk are those of release 1.4.

Function
~~~~~~~~

- A packet's outcome follows the configuration in force when the port took
  its first beat. The classifier matches each port's input register once,
  against ``ENABLE`` as it stood at the take, and the answer travels with the
  beat through the skid buffer into the packet's registers. A held packet asks
  only for admission to the path it holds, so disabling its path no longer
  drops it, and only a flush releases it. The flushing paths reach the ingress
  from a register (``path_flushing``), a cycle late like the classifier's copy
  of ``ENABLE``.
- Pool-funded paths keep one word a cycle. At the holder's pick the
  reservation passes only to a path that the pool falls short of and
  otherwise ends, and the pool closes for a cycle only when another backlogged
  path is short of pool credit at that pick. After a ``POOL_COUNT`` write no
  path counts as short for a cycle (review finding S5, settled).
- Work held in an ingress (a packet part received, beats in the skid buffer,
  a held packet, completed packets waiting for enqueue, words waiting to be
  written) is a cause of work for the ingress gate and the bank gates in the
  gates' idle assertions and the specification's table. The netlist does not
  change for it.
- The ring node's request is high only in its request state, so a request
  flop that powers up high falls at the first ``ring_clk`` edge and the core
  performs no request that stood before its reset ended.

The interface specification and the specification state the changed rules in
the same words (classification at the take, the reservation, the flush bound's
exception, the gate causes, the staggered reset).

One grade setting is new: the 1 GHz grade's clock touch step pads hold to
18 ps rather than 12, since the last respace step took 8 ps from a bank 5
SRAM data input in trial d03 (plan, Release 1.6 in both grades). Release 1.6
is built and signed off by run m21 (``make signoff`` on a clean checkout of
932fa97, eight threads), which gave trial d03's and d04's DEFs again byte for
byte (run records d01 to d05 and m21).

Build
~~~~~

=================================== ======================== ========================
item                                900 MHz (m21)            1 GHz (m21)
=================================== ======================== ========================
netlist                             49,919 cells             50,276 cells
placed standard cells               59,723                   67,499
power steps                         6,286 hold pads out, 50  5,829 hold pads out, 46
                                    kept; 3,576 cells added; kept; 4,816 cells added;
                                    586 SLVT cells back to   2,716 SLVT cells back to
                                    LVT                      LVT
clock steps                         168 cells added, 18      5,742 cells added, 11
                                    resized, 24 moved; 1,271 resized, 94 moved;
                                    nets routed again; 25 of 12,301 nets routed again;
                                    523 clock nets drawn     31 of 483 clock nets
                                    again                    drawn again
router violations                   0 after every step       0 after every step
DEF                                 ``5242c899``             ``729aa221``
=================================== ======================== ========================

Figures against the releases it supersedes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ============== ============== ============== ==============
figure                              1.4 (m17)      1.6, 900 MHz   1.5 (m20)      1.6, 1 GHz
=================================== ============== ============== ============== ==============
core_clk period                     1.111 ns       1.111 ns       1.000 ns       1.000 ns
setup slack, SS, func               +24.7 ps       +23.5 ps       +22.0 ps       +21.5 ps
hold slack, FF, func and shift      +8.1 ps        +10.4 ps       +5.6 ps        +11.1 ps
late arrival at SS, latest pin      346.6 ps       338.2 ps       345.6 ps       345.3 ps
core_clk skew at SS (own)           41.9 ps        27.4 ps        35.2 ps        32.5 ps
logic power at the workload         13.758 mW      13.773 mW      15.291 mW      15.396 mW
``cell_area_um2``                   8,399.4 um2    8,483.1 um2    8,633.1 um2    9,094.8 um2
placed standard cells               56,816         59,723         60,710         67,499
RTL lines / branches covered        99.6 / 98.9%   99.2 / 98.4%   99.4 / 98.7%   99.0 / 98.2%
egress throughput                   109.05 Gbps    109.05 Gbps    121.25 Gbps    121.25 Gbps
sign-off                            SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
=================================== ============== ============== ============== ==============

The RTL grew by the answer that travels with each beat, the flushing paths'
register, the reservation's short test and the drop release in the free list,
so coverage counts 1,472 lines where release 1.2 had 1,401, and the 12 lines
left uncovered include the new drop release (run record m21). The 1 GHz
grade's area and cell count carry the 5,742 hold cells of the 18 ps margin.

Known faults and limitations of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At 1 GHz the project's clock spacing check fails on two of its terms, though
  no wire lies inside a rule's spacing: eight nets with ``CTS_NDR_0`` carry
  more wire written as taper than on the grade's own routed layout
  (``_011688_`` 54.9 um against 0.2 um, ``clknet_1_0__f__011688_`` 36.8 um),
  and the west trunk is routed otherwise than after the power steps, as in
  release 1.5. The late arrival and skew above are measured with these wires
  (``signoff/pending``). ``make signoff`` ended failed on that check alone.
- Under bursty pool credit a cost-4 path gets about a third of the picks
  against a cost-1 path of equal weight in its group, where the specification
  gives half (design review, D1). Release 1.7 mends it.
- The 900 MHz logic power has 7 uW in hand against its goal.
- The free list's release of a dropped packet's block is reached by no run of
  sign-off's coverage, and the bank gates' new assertion cause by no known
  case (design review, D5).
- Releases 1.0 to 1.5 are not rebuilt by this release's ``make signoff``; they
  build at 805aef5.
- Release 1.4's and 1.5's other limitations hold: the DRC deck's sampled
  windows, the macros without layout in the GDS, IR per macro node.

Release 1.5
-----------

Release 1.5 is a 1 GHz speed grade of release 1.2's function: the same RTL,
bench, outline, pins, floorplan, grid and trunk, with ``core_clk`` at 1,000 ps
in func. Unlike releases 1.1 to 1.4 it is not an ECO. Release 1.2's sources
go through the whole flow at the new period (``make grade-eco``, in
``build/grade``), release 1.0's ECO runs on the routed layout, and then release
1.3's pads, closure and touch steps and release 1.4's respace, clock touch and
respace steps run on the grade's own layout. The port budgets stay as they are
and the crossing and reset bounds become 1,000 ps. The plan's section on the
1 GHz grade gives the classes of paths that release 1.4 fails at 1,000 ps, the
choices and their reasons.

Five settings differ from the product's steps, each set by the grade only:

- the pads step gives an SLVT cell back to LVT wherever its outputs keep 30 ps
  of setup slack;
- the clock touch step pads hold to 12 ps rather than 8;
- the clock touch step holds the trunk's nets, which carry a rule but are
  signal nets;
- every route of the clock steps holds the SRAM clock nets, whose wide wires
  get their rule's spacing from the layers' own spacing table;
- a route that leaves a violation is routed again around it, and the step
  stops if one remains (this one holds for every release; releases 1.3 and 1.4
  leave none and build byte for byte as before).

Release 1.5 is built and signed off by run m20 (``make signoff`` on a clean
checkout of 2eadfe2, eight threads), which also rebuilt releases 1.0 to 1.4
byte for byte against their checksums (run record m20).

Build
~~~~~

=================================== ================================================
item                                release 1.5 (m20)
=================================== ================================================
netlist                             49,921 cells, 6,962 um2 after synthesis at
                                    1,000 ps (release 1.2: 46,984, 6,901 um2)
placed standard cells               60,710 (release 1.4: 56,816)
power steps                         6,473 hold pads out, 44 kept; 5,089 cells
                                    added (hold cells and repair); 4,428 SLVT
                                    cells back to LVT; 699 flops to x1
clock steps                         184 cells added, 27 resized, 32 moved;
                                    1,203 nets routed again; 35 of 498 clock nets
                                    drawn again
router violations                   0 after every step
DEF                                 ``92f3e982``, equal to trial g07's
=================================== ================================================

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ================= ==============================
figure                              1.4 (m17)         1.5 (m20)
=================================== ================= ==============================
core_clk period                     1.111 ns          1.000 ns
setup slack, SS, func / shift       +24.7 / +1041.3   +22.0 / +899.6 ps (goal +10)
hold slack, FF, func / shift        +8.1 / +8.1 ps    +5.6 / +5.6 ps (goal +5)
late arrival at SS, latest pin      346.6 ps          345.6 ps, none over 350 ps
insertion at SS, midpoint           280.4-322.3 ps    285.2-320.4 ps
core_clk skew at SS (own, sign-off) 41.9, 41.8 ps     35.2, 35.2 ps (goal 45)
logic power at the workload         13.758 mW         15.291 mW (goal 17.01)
``cell_area_um2``                   8,399.4 um2       8,633.1 um2 (goal 9,630.9)
SLVT share (own)                    2.4%              2.3%
gate share, enables (own)           92.8%, +571.9 /   92.8%, +445.2 / +95.3 ps
                                    +102.3 ps
static IR drop, VDD                 1.58%             1.62%
egress throughput                   109.05 Gbps       121.25 Gbps
latencies, header / credit          12 / 5 cycles     12 / 5 cycles
flush, refill goals                 met               met (flush 307 cycles, bound
                                                      639; 0.756 words a cycle)
RTL lines / branches covered        99.6% / 98.9%     99.4% / 98.7%
mutants caught, all / control       96.7% / 100%      96.7% / 100%
wires inside a rule's spacing       0                 0
sign-off                            SIGNOFF PASS      SIGNOFF PASS
=================================== ================= ==============================

Release 1.4's column is at 1,111 ps. The bench runs at the design file's
period, so the grade's throughput rises with the clock, in the same cycles.
At 1 GHz the bench leaves two lines and one branch of the ring node and
classifier uncovered that it covers at 900 MHz. The survivor is the same
mutant as release 1.4's (review finding T2). Release 1.4 timed at 1,000 ps
failed 1,090 endpoints (run g01); release 1.5 fails none, and its worst path
in each class has +22.0 ps or more (run record m20).

Trials
~~~~~~

Trials g02 to g07 built the grade in the working build (run record g02 to
g07). The first layout missed hold at FF by 1.2 ps (g02), so the clock touch
step pads to 12 ps. In g03 the clock touch step's route moved a west trunk
wire and the last respace step drew the whole trunk again on M2 to M5, which
made the west regions 20 to 25 ps late (377.1 ps late arrival). g04 gave SLVT
back and stopped on a notch of an SRAM clock net's M7 wire, which a second
route around it did not mend (g05). g06 held the SRAM clock nets and the trunk
in every step, which closed the route and the clock (346.6 ps) but left eight
wires 32 nm from the trunk, whose wires are written at the layers' width.
g07 holds the trunk in the clock touch step only, and run m20 built its
layout again byte for byte.

Known faults and limitations of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The project's clock spacing check fails on two of its terms, though no wire
  lies inside a rule's spacing: six nets with ``CTS_NDR_0`` carry more wire
  written as taper than on the grade's own routed layout (``clk_pad8060``
  57.1 um against 0.2 um, bank group 1's gate output ``_011718_`` 14.7 um),
  and the first respace step moved the west trunk's wires near one branch.
  Taper has the layers' spacing only. The late arrival and skew above are
  measured with these wires (``signoff/pending``).
- Hold at FF keeps 0.6 ps over its goal, at bank 4's ``wd_in[9]``; the next
  pin has +9.3 ps on OpenROAD's extraction.
- ``make signoff`` ended failed on that check alone; every other own check
  and every sign-off check passed.
- ``make signoff-all`` has not run to its end (run m19 ran out of memory).
- Release 1.4's limitations hold for the grade as well, apart from its
  margins.

Release 1.4
-----------

Release 1.4 gives release 1.3's clock back its wiring and leaves everything
else as it is: the same RTL, bench and netlist logic, and release 1.3's cells
but for 48 new ones. Release 1.3's ECO held the clock nets as special nets
while the router worked, and the router spaced the new wires to them at the
layer's spacing, not at their rule's. The nets on the double-spacing rule
gained 20% of capacitance, and the bank regions clocked 14 to 20 ps late.
Release 1.4's ECO runs on release 1.3's routed database in three steps of
the same script (``make clock-eco``). The respace step takes off the wires of
the 520 nets that lie inside a rule's spacing and routes them again with every
net that has a rule left an ordinary net, so that the router keeps the rule's
spacing. The touch step mends hold, setup and the design rules on the
extraction of that layout, with the clock nets held, and a second respace
step routes again the 109 nets that its route drew inside a rule's spacing.
The plan's Clock repair section gives the cause and the choice of means, and
run record c04 the measurement of releases 1.2 and 1.3.

The insertion limit is now judged on the late arrival, which carries the 5%
late derate, at every core_clk register and SRAM clock pin in func at SS. In
shift, scan_clk's late arrival is reported and not judged (plan, Insertion
budget). Releases 1.0 to 1.2 meet the late limit at 339.7 ps. Release 1.3
misses it at 362.8 ps (1,015 pins over), and release 1.4 supersedes it.

Release 1.4 is signed off by run m17 (``make signoff`` on a clean checkout of
3028c8a, eight threads), which rebuilt releases 1.0 to 1.3 byte for byte
against their checksums (run record m15 to m17).

ECO
~~~

=================================== ================================================
item                                release 1.4 (m17)
=================================== ================================================
nets taken off and routed again     520 in the first respace step, 109 in the
                                    second; 120 more at the touch step's cells
cells added                         48: 47 hold cells and one design-rule buffer,
                                    RVT
cells resized                       5, 3 of them in place
cells moved                         10 (hold cells of release 1.3)
fill and decap under new cells      79 removed, the gaps filled afresh
clock nets drawn again              29 of 473, 13 of the 86 with a rule (both
                                    bank gate outputs and three SRAM driver
                                    nets), each with its rule; the trunk as in
                                    release 1.3
frozen table                        ports, pins, pin order, outline, logic,
                                    placement, clock tree and the grid on M8 and
                                    M9 against release 1.3; the ten moved cells
                                    listed as changes
=================================== ================================================

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ================= ==============================
figure                              1.3 (m14)         1.4 (m17)
=================================== ================= ==============================
late arrival at SS, latest pin      362.8 ps, 1,015   346.6 ps, none over 350 ps
                                    pins over 350 ps
insertion at SS, midpoint           283.0-336.9 ps    280.4-322.3 ps
core_clk skew at SS (own, sign-off) 53.9, 53.8 ps     41.9, 41.8 ps (goal 45)
wires inside a rule's spacing       1,379             0
clock nets, capacitance             2,234.8 fF        2,200.6 fF; gate outputs and
                                                      clones 79.9 to 61.5 fF
logic power at the workload         13.773 mW         13.758 mW (goal 13.780)
``cell_area_um2``                   8,395.9 um2       8,399.4 um2 (goal 8,560.8)
placed standard cells               56,768            56,816
setup slack, SS, func / shift       +22.3 / +1041.1   +24.7 / +1041.3 ps (goal +20)
hold slack, FF, func / shift        +8.0 / +8.0 ps    +8.1 / +8.1 ps (goal +5)
gate share, enables (own)           92.8%, +571.2 /   92.8%, +571.9 / +102.3 ps
                                    +103.2 ps
SLVT share (own)                    2.4%              2.4%
static IR drop, VDD                 1.58%             1.58%
workload, latency, flush and        as in release 1.1 unchanged
refill goals
RTL lines / branches covered        99.6% / 98.9%     99.6% / 98.9%
mutants caught, all / control       96.7% / 100%      96.7% / 100%
sign-off                            SIGNOFF PASS      SIGNOFF PASS
=================================== ================= ==============================

The table of ``make clockfix-table`` in the run record gives every figure of
the README's table for both releases, and the clock capacitance by class.

Probes and trials
~~~~~~~~~~~~~~~~~

The ECO's steps were chosen on copies of run m14's database, each measured on
OpenROAD's extraction of its DEF with the project's clock checks (run record
m15 to m17 gives each one's figures).

- Probe q1 routed release 1.3's layout again with the nets that have a rule
  left ordinary nets. The router found the rule's spacing broken at 704 places
  and wrote the clock wire there as taper, which drops the rule, rather than
  moving the neighbour. So the neighbours have to be taken off.
- Probe q2 took the 520 nets inside a rule's spacing off and routed them
  again. Every region met the late limit (345.9 ps at most), but hold at FF
  fell to +1.7 ps at the bank SRAMs' data inputs, because the bank registers
  that launch them clocked earlier again while the SRAM clock nets kept their
  time. The touch step pads it.
- Trials t1 and t2 (a7e95cf) ran respace and then the touch step with the
  ruled nets left ordinary. Both gave DEF ``97c6f2b5``. The touch step's route
  redrew ``clk_pad7090``, bank group 1's pad net, beside its new nets and
  wrote 26 um of it as taper, with neighbours at the layer's spacing (review
  finding K1).
- Trial t3 (98e15aa) holds every clock net in the touch step and routes again,
  in a second respace step, the 109 nets that the touch step drew inside a
  rule's spacing. Its DEF (``28fcaa39``) is the one that run m17 built again.

Widening the held special shapes by the rule's spacing (probe p1) and routing
obstructions around them (probe p2) left router violations and were not
repeated (review finding P6). Run m15 built t1's layout and failed only the
frozen check, on three cells resized in place that its table listed. m16 was
stopped, and m17 signed off t3's layout.

Known faults and limitations of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The late arrival keeps 3.4 ps under the limit, the skew 3.1 ps under its
  goal and the logic power 22 uW under its goal. The three meet at the bank
  group 0 registers (review table, K3).
- Shift mode's late arrival is reported, not judged. The insertion limit
  names core_clk, which reaches no register in shift because both root muxes
  pass scan_clk there. scan_clk arrives 20.7 ps later than core_clk at every
  pin (367.3 ps at most in run m17), and all of it arises at scan_clk's port
  buffer ahead of the root mux (review table, K5, closed).
- Release 1.3's limitations hold for release 1.4 too, apart from the clock.

Release 1.3
-----------

Release 1.3 recovers power and area on release 1.2's routed layout and leaves
the function as it is: the same RTL, bench and netlist logic, in fewer and
smaller cells. The flow had padded hold in short buffers against its own clock
estimate with a 10 ps margin, and on the extracted clock most padded ends need
less. The ECO (``eco/power/power_eco.tcl``, run by ``make power-eco`` on release
1.2's routed database) works in three steps, each a flow variant with its own
database. The pads step takes those 7,773 pads out, gives the setup slack
beyond 25 ps at SS to RVT and smaller cells, sizes flops of drive x2 to x4 down
to x1 where setup allows, takes the last buffers of core_clk's tree a size
down, and pads hold again in the kit's hold cells (HB1xp67 to HB4xp67 in RVT)
to 8 ps at FF in both modes. The closure step, on OpenROAD's extraction of
that layout, reads the constraints again, repairs the slew and load limits in
RVT cells with 20% of each limit in hand, and mends setup to 23 ps and hold to
8 ps. The touch step does the same once more on the extraction of the
closure's layout, with setup to 22 ps. Every clock driver and port buffer
keeps its cell, every tap its place, and in each detailed route the clock nets
and the hold cells' nets that no change reaches keep their wires (held as
special nets). The plan's Power and area section gives the measurement of
release 1.2 that led to these means, and the trials below (e03 to e27) the
choices among them.

Release 1.3 is signed off by run m14 (``make signoff`` on a clean checkout of
1c4e6e2, eight threads): SIGNOFF PASS, 29 checks passed, every goal met, every
own check passed, and releases 1.0, 1.1 and 1.2 rebuilt byte for byte against
their checksums. Run m13 at da1d877 had built the same layout and failed only
because ``signoff/pending`` still held the two rows of m12's failures, under
which nothing failed any more (run record m13 and m14).

ECO
~~~

=================================== ================================================
item                                release 1.3 (m14)
=================================== ================================================
hold pads taken out                 7,773 of 7,827; 54 next to held port buffers
                                    stay
cells added                         3,144: 2,874 hold cells (HB1xp67 to HB4xp67
                                    in the pads step, buffers in the closure and
                                    touch steps) and 270 buffers of the setup and
                                    limit repairs
cells resized                       39,608, of which 35,940 threshold swaps in
                                    place; 448 flops to x1; 347 clock leaf
                                    buffers a size smaller
cells moved                         102 (the repairs' own moves; no tap)
fill and decap under new cells      1,142 removed, the gaps filled afresh
nets routed again                   54,717 without wires before the three
                                    detailed routes (sign-off counts 39,373
                                    changed); 390 of 473 clock nets, all at the
                                    resized leaf buffers
frozen table                        ports, pins, pin order, outline, logic,
                                    placement, clock tree and the grid on M8 and
                                    M9 against release 1.2; the removed, moved and
                                    resized clock cells listed as changes
=================================== ================================================

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ================= ==============================
figure                              1.2 (m10)         1.3 (m14)
=================================== ================= ==============================
logic power at the workload         15.311 mW         13.773 mW (-10.05%, goal -10%)
power_mw (with the macros)          67.420 mW         65.882 mW
clock / sequential / combinational  3.631 / 7.638 /   3.360 / 7.293 / 3.120 mW
                                    4.042 mW
``cell_area_um2``                   8,917.5 um2       8,395.9 um2 (-5.8%, goal -4%)
placed standard cells               61,397            56,768
setup slack, SS, func / shift       +56.2 / +1044.3   +22.3 / +1041.1 ps (goal +20)
hold slack, FF, func / shift        +3.4 / +3.4 ps    +8.0 / +8.0 ps (goal +5)
hold slack, SS                      +17.9 ps          +25.6 ps
insertion and skew, SS (own)        285.0-315.9, 30.9 283.0-336.9, 53.9 ps
gate share, enables (own)           92.8%, +619.5 /   92.8%, +571.2 / +103.2 ps
                                    +93.3 ps
SLVT share (own)                    2.5%              2.4%
static IR drop, VDD                 1.58%             1.58%
utilization                         59.1%             57.6%
slew and load limits, taps          met               met
workload, latency, flush and        as in release 1.1 unchanged
refill goals
RTL lines / branches covered        99.6% / 98.9%     99.6% / 98.9%
mutants caught, all / control       96.7% / 100%      96.7% / 100%
sign-off                            SIGNOFF PASS      SIGNOFF PASS
=================================== ================= ==============================

The power came off the hold pads, the flops, the netlist logic, the clock
tree and the buffers, in that order. The recovery takes
every path with slack to spare to its margin, the pick loop and the NEXT read
address among them, so a later functional ECO starts from +23.5 ps (pool
counter) and +23.9 ps (NEXT read address) there, on OpenROAD's timing of the
m14 layout; the worst path is an ingress register at +22.3 ps.
The margin on the power goal is 7 uW.

Trials and release runs
~~~~~~~~~~~~~~~~~~~~~~~

The means and margins of the ECO were chosen in trials on release 1.2's
layout. Each trial was measured with ``make -f eco/power/trial.mk``, on
OpenROAD's extraction and with the power computed as sign-off computes it, and
run records e03 to e16 and e21 to e27 give every one of them.

- A single step (e03) ended at +6.4 ps of setup, because its repairs timed the
  nets that they changed on stale or missing parasitics. From e04 on a second
  step mends setup and hold on the extraction of the first step's layout.
- Clock leaves in RVT (e05 to e09) save only 0.117 mW and slow every leaf. In
  e08 and e09 the layout ended at -1.2 and -1.0 ps on an input path, whose
  budget follows the mean clock arrival. From e10 on the leaves go one size
  smaller in LVT.
- e11, e12 and e14 ended under the setup goal at
  ``u_enqueue.ingress_clk_en`` although their closure read its margin there,
  because the constraints as the flow wrote them time the ports on release
  1.2's reference register (review finding P1). From e15 on the closure reads
  the constraints again.
- e16, the script of fbcfbdf, answers review findings P1 to P3 at the make
  rules' margins. It is 10.4% below release 1.2 in logic power and 6.1% in
  cell area, with +23.6 ps of setup at SS and +11.5 ps (func) and +11.8 ps
  (shift) of hold at FF on OpenROAD's timing, and the clock checks pass on it
  (insertion 280.6 to 321.1 ps and skew 40.5 ps at SS).

Run m12 built e16's layout in a release run. Sign-off met every goal and
found two faults that no trial had looked for. The repairs had moved 149 taps
(5,068 cells more than 30 um from a tap), and some hold cells drove more than
their slew and load limits (524 pins at SS). The script of b5993f6 puts the
taps back before it legalizes and repairs the design rules at the start of
the closure step. Its trial e17 clears both (13.765 mW, 8,389.8 um2, +23.2 ps
of setup) but ends 4.3 ps short of hold at ten SRAM inputs at FF, because the
closure's routing draws SRAM clock nets again (review finding P4). A third
pass of the closure moved them again each time (e18, e19), and 12 ps more hold
in hand at the SRAM inputs moved more wires and did no better (e20). Run
record m12 gives these runs.

Trials e21 to e27 hold the clock nets' wires through the routing, which took
most of that gap away, and found two more causes. The closure's limit repair
made 387 hold cells SLVT buffers, which gave up their delay, so it now works in
RVT alone (25 uW less). And every layout since e17, e17 itself among them (31
pins), had hold cells over the slew limit once routed, since their long nets
to the SRAM inputs were drawn afresh or gained coupling from the new nets
beside them. The limits are now repaired with 20% in hand, and once more in
the touch step on the extraction. e27, at the make rules' margins, gives
13.772 mW (-10.05%), 8,395.9 um2, +22.3 ps of setup, +8.0 ps of hold at FF and
no pin over a limit at SS, TT or FF, 8 uW under the power goal. Runs m13 and
m14 built that layout in release runs, and m14 signed it off (13.773 mW, 7 uW
under the goal).

Holding the clock wires has a cost that the trials did not measure. The new
wires came closer to the clock nets with a non-default spacing rule, the bank
regions clock 15 to 18 ps later than in m12, and the late arrival passes
350 ps at 1,015 pins (review finding P6). Release 1.4 repairs it.

Known faults and limitations of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.3 misses the late-arrival limit: while the router works, the held
  clock nets are special nets, and the new wires came closer to those with a
  non-default spacing rule, so the bank regions clock 15 to 18 ps later than
  in m12, the skew at SS is 53.9 ps (limit 80), and the late arrival exceeds
  350 ps at 1,015 core_clk pins (362.8 ps at worst), while the midpoint stays
  at 336.9 ps (review table, P6 and P3). ``make signoff-all`` lists it in
  ``signoff/pending`` (``own:txs_power:late-arrival``). Release 1.4 repairs it
  and supersedes release 1.3.
- The router's power recovery either keeps its whole result or takes it
  back; the script runs it again with 3 ps more margin when it is taken back.
- Release 1.2's limitations hold for release 1.3 too.

Release 1.2
-----------

Release 1.2 keeps strict priority between groups and the weights within a
group for backlogged paths under any packet length, which releases 1.0 and 1.1
did not once two paths had run short of heads (review finding F6). With
one-word packets, one NEXT read and one pick a cycle keep the heads of the
backlogged paths at a constant total, and two paths with one head each,
counting a read under way, then took the read and the pick in turn for as long
as the traffic lasted: a group 3 path got half of the port beside a group 1
path, and paths of one group got equal shares whatever their weights. Two
paths enabled again after flushes that were cleared early start that way. In
release 1.2 the scheduler holds its pick for a cycle after a cycle in which an
enabled path that had wanted a read is short of heads (the refill hold). The
short path gets its read while no head leaves, and once no path is short the
scheduler's own order decides every pick again. The hold costs at most the
heads that paths lacked when they joined the backlog, four for a path enabled
again, and the twelve runs of release 1.1's bench, the sustained workload
among them, hold no cycle on release 1.2 (interface specification,
Scheduling, refill hold).

The change is 17 registers in the path queues (``want_before``, the paths that
wanted a read in the cycle before, and ``short_hold``) and the OR of the hold
with the flush turn at the scheduler's input. The NEXT read order is release
1.1's. A first version held the pick for every short path and cost a word
every four or five cycles where an adapter feeds its path about every other
cycle (finding F12); it never reached a release. As for release 1.1, the RTL
and bench changes are patches (``eco/refill``), applied after release 1.1's,
and the ECO runs on release 1.1's routed database with the same scripts
(``eco/flush/release.mk``), so releases 1.0 and 1.1 rebuild byte for byte from
the same commit.

Release 1.2 is the layout built from commit 31e48bb by run m10 (``make
signoff`` on a clean checkout, at the default of eight threads). The run
rebuilt release 1.0 (``beb0a331c812ea9b``) and release 1.1
(``f570c43b01aa7f77``) byte for byte, as checked against
``runs/release-1.0.sha256`` and ``runs/release-1.1.sha256``, and built release
1.2's ECO (DEF ``152d6a3ea3bf46c4``, the same as in every ECO of the working
build). Release 1.2's sign-off (``signoff/txs_refill.toml``) gave SIGNOFF PASS (29 passed),
with the frozen table against release 1.1's layout, equivalence with the
patched netlist and RTL, coverage, mutants, release 1.1's flush goals and the
refill_priority goals. Every own check passed on the ECO's layout (``make
refill-checks``), and the bench on release 1.1's RTL fails in refill_priority
as it must (``make refill-bench-base``). The default target signs off only
the newest release in full; ``make signoff-all`` signs off all three.

ECO
~~~

=================================== ================================================
item                                release 1.2 (m10)
=================================== ================================================
new registers                       17 (``want_before[15:0]``, ``short_hold``),
                                    appended to the scan chain of ``scan_out[23]``
cells added                         117, the 17 registers among them, 19 tie cells
                                    for constant inputs of the NEXT register file
                                    that the repair split, and 11 buffers
cells removed                       1, the port buffer of ``scan_out[23]`` (the
                                    ECO's count and a DEF comparison without fill,
                                    decap and taps; sign-off counts 20)
released gates resized or moved     0
fill and decap under new cells      166 removed, the gaps filled afresh
nets routed again                   84
frozen table                        ports, pins, pin order, outline, placement,
                                    clock tree and the grid on M8 and M9 unchanged
                                    against release 1.1; the 17 registers and the
                                    removed buffer listed as changes
=================================== ================================================

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ================= ==============================
figure                              1.1 (m09)         1.2 (m10)
=================================== ================= ==============================
setup slack, SS (func)              +50.0 ps, pool    +56.2 ps, an input
                                    counter; NEXT     (``in_pcie_valid``); NEXT read
                                    read address      address +56.7 ps, pool
                                    +65.8 ps          counter +57.8 ps
hold slack, FF (func and shift)     +5.2 ps           +3.4 ps
hold slack, SS                      +28.8 ps          +17.9 ps
static IR drop, VDD                 1.58%             1.58%
power at the workload               67.4 mW           67.4 mW
placed standard cells               61,281            61,397
utilization                         59.0%             59.1%
SLVT share                          2.5%              2.5%
insertion and skew, SS              285.0-315.9, 31.0 285.0-315.9, 30.9 ps
gate share, enables                 92.8%, +619.5 ps  92.8%, +619.5 ps / +93.3 ps
                                    / +93.3 ps
workload, latency                   109.05 Gbps, 12,  unchanged
                                    5 cycles
flush of B blocks beside one-word   307 cycles at     unchanged
traffic                             worst (bound
                                    611), 0.756 words
                                    a cycle
priority and weights after two      fails: top share  1.000 and 0.800, no pick held
flushes cleared early               0.875, weight-4   after the catch-up
(refill_priority)                   share 0.725
RTL lines / branches covered        99.6% / 98.9%     99.6% / 98.9%
mutants caught, all / control       96.7% / 100%      96.7% / 100%
=================================== ================= ==============================

The ECO hung its 17 registers on the clock leaf of a released register of the
same module behind the same gate. Two registers already on that leaf,
``u_pathq.blocks[7][0]`` and ``u_sched.res_owner[2]``, now get their clock
about 5 ps later, and the hold of the paths into them fell to +3.4 and +4.4 ps
at FF (from +8.3 ps for the first) and to +17.9 and +19.0 ps at SS. Both still
meet with the extracted parasitics at every corner, but the margin at FF is
now under the 5 ps that the timing ECO of release 1.0 aimed for. The NEXT read
address lost 9.1 ps to the loads that the ECO added on its nets, and is no
longer the worst path (specification, NEXT read order).

Known faults and limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``chain_last`` is told apart by no bench run. On release 1.2 it spares a
  held cycle after a flush turn, in a state with two thin paths at the turn
  that the bench does not reach (finding F10; testbench document, Release 1.2
  bench). pause_priority runs only the three pause lengths at which release
  1.0 reaches F7, found by a sweep, and tells no part of release 1.2 apart.
- The catch-up of the refill hold is bounded in held cycles, not in time; the
  bench allows refill_priority 8 cycles (interface specification, Scheduling).
- Two adapters sending one-word packets share the enqueue, so a top-group path
  fed that way gets about half the picks (finding F8), as in release 1.1.
- Hold at FF is +3.4 ps, for the reason above.
- The pick pipeline model checks the hold with two paths and no flush turn in
  its refill run, and checks no shares; the cycle model of the read order
  checks shares without NEXT, credit or flushes (Protocol models document).
- The survivor of the mutant draw in the path queues' last-head test stands.
- Release 1.1's and 1.0's limitations below hold for release 1.2 too, but for
  the sharing of finding F6.


Release 1.1
-----------

Release 1.1 bounds the path flush. A flush that waits for the NEXT read port
now takes every fourth cycle (K = 4), in which it gets the read and nobody is
picked, so a flush of B blocks is done within 4B + 1 cycles under any traffic,
and enabled paths sending one-word packets back to back keep at least 0.75
words a cycle meanwhile (interface specification, Path flush). In release 1.0
such a flush waited for as long as the one-word traffic lasted (review finding
C2). Because the turn holds the pick as well as the read, every enabled path
keeps its heads through it, and priority and the weighted shares hold during
and after a flush. A first version of the change took only the read, and two
backlogged paths could then share the port for good after a flush (finding F1).
The NEXT read order also gives a thin path (two heads or fewer) the read ahead
of a path with more heads, which cures the same sharing after a pause in
one-word traffic, present since release 1.0 (finding F7).

The change touches the path queues and one gate at the scheduler's input. Two
registers count the cycles that a flush has waited (``flush_wait``), one gives
the next cycle to the flush (``flush_turn``, which also closes the pick as
``pick_hold``), and 16 keep the path picked before a turn first in the read
order (``chain_last``). It was made as a functional ECO on release 1.0's routed
database, so release 1.0 still rebuilds byte for byte from the same commit. The
RTL and bench changes are patches in ``eco/flush``, which the build applies to
copies of the sources. The patched RTL is synthesized as release 1.0's was, the
released layout's scan chains and gate clones are carried into a target
netlist, and the router has the released layout take it on with every released
cell locked. New cells are placed near their loads, the setup slack that the
edit cost is repaired, fill and decap go back wherever no new, resized or moved
cell stands, and only the changed nets are routed again (specification, NEXT
read order; ``eco/flush``).

Release 1.1 is the layout built from commit 42dcb19 by run m09 (``make
signoff`` on a clean checkout, at the default of eight threads). The same run
rebuilt release 1.0 byte for byte (its DEF's SHA-256 is ``beb0a331c812ea9b``,
as checked against ``runs/release-1.0.sha256``) and signed it off again, SIGNOFF
PASS. Release 1.1's sign-off (``signoff/txs_flush.toml``) gave SIGNOFF PASS,
with the frozen table, equivalence with the patched netlist and with the
patched RTL, coverage, mutants and the flush goals. Every own check passed on
the ECO's layout (``make flush-checks``), as did the bench on release 1.0's
RTL, where flush_bound fails as it must (``make flush-bench-base``).

ECO
~~~

=================================== ================================================
item                                release 1.1 (m09)
=================================== ================================================
new registers                       19 (``flush_wait[1:0]``, ``flush_turn``,
                                    ``chain_last[15:0]``), appended to the scan
                                    chain of ``scan_out[20]``
cells added                         907, the 19 registers among them
gates removed                       246 gates of the released netlist (the ECO's
                                    count; sign-off counts 266)
released gates rebuilt              27, resized and placed anew by the timing
                                    repair in the read select (26 of them also
                                    change their cell)
fill and decap under new cells      866 removed, the gaps filled afresh
nets routed again                   1,766 (sign-off's count), 720 of them without
                                    wires before detailed routing
frozen table                        ports, pins, pin order, outline, placement,
                                    clock tree and the grid on M8 and M9 unchanged;
                                    the 19 registers, 246 removed and 27 rebuilt
                                    gates listed as changes
=================================== ================================================

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ================= ==============================
figure                              1.0 (m09)         1.1 (m09)
=================================== ================= ==============================
setup slack, SS (func)              +53.7 ps          +50.0 ps, pool counter;
                                                      NEXT read address +65.8 ps
hold slack, FF (func and shift)     +5.2 ps           +5.2 ps
hold slack, SS                      +29.2 ps          +28.8 ps
static IR drop, VDD                 1.58%             1.58%
power at the workload               67.4 mW           67.4 mW
placed standard cells               60,620            61,281
utilization                         58.8%             59.0%
SLVT share                          1.5%              2.5%
insertion and skew, SS              284.9-315.9, 31.0 285.0-315.9, 31.0 ps
gate share, enables                 92.8%, +619.5 ps  92.8%, +619.5 ps / +93.3 ps
workload, latency                   109.05 Gbps, 12,  unchanged
                                    5 cycles
flush of B blocks beside one-word   no end            307 cycles at worst (bound
traffic                                               611), 0.756 words a cycle
RTL lines / branches covered        99.6% / 98.8%     99.6% / 98.9%
mutants caught, all / control       93.3% / 100%      96.7% / 100%
=================================== ================= ==============================

The worst setup path moved from the read address to the pool counter's path
through the eligibility and the pick, which take the pick hold and were mapped
again by the ECO. That path lost 4.6 ps against release 1.0, and the read
address gained 12 ps through the repair (specification, NEXT read order).

Known faults and limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two backlogged paths that each hold one head with no read under way still
  take the read and the pick in turn (review finding F6, medium, present since
  release 1.0). The bench case refill_priority of release 1.2 reaches that
  state on release 1.1's RTL and fails there; release 1.2 fixes it.
- Two adapters sending one-word packets share the enqueue, so a top-group path
  fed this way gets about half of the picks without any of its packets waiting
  (finding F8, interface specification, Ingress).
- ``chain_last`` is covered by no bench run (finding F10), and pause_priority
  reaches the fault it checks only at three pause lengths.
- The survivor of the mutant draw in the path queues' last-head test stands as
  in release 1.0 (testbench document, Mutants).
- Our own equivalence check proves the patch's synthesized netlist equal to the
  patched RTL; the ECO's routed netlist rests on sign-off's equiv and rtl
  checks.
- Release 1.0's limitations below hold for release 1.1 too, but for the flush
  bound.

Release 1.0
-----------

Release 1.0 of ``txs`` is the layout built from commit 23d84a6 by run m04
(``make signoff THREADS=8 PNR_THREADS=8`` on a clean checkout). That run
rebuilt synthesis, the layout and its ECO stage, signed the ECO stage's layout
off, wrote the hand-off views from it and read them back, and ran the
project's own checks. A second sign-off of the same layout with the release
bars (``signoff run signoff/txs.toml --release``, the release run) passed as
well. Run m05 rebuilt the release from a clean checkout of 91e27e2 with
``make signoff SIGNOFF_FLAGS=--release``: the sign-off with the release bars
passed against the committed record, every own check and read-back passed
again, and the layout is byte for byte m04's, so the views belong to 23d84a6
and 91e27e2 alike. Later commits change documents and run records, the ECO's
make rule (its rerun gave the released DEF byte for byte) and the timing
scripts' Liberty loading (figures unchanged). The integration notes give the
pins, port budgets, clocks, supply and scan of the block.

Sign-off
~~~~~~~~

================ ============ ====================================================
run              verdict      checks
================ ============ ====================================================
m04 (record)     SIGNOFF PASS 28 passed; not applicable: frozen, antenna, rebuilt,
                              levels, faults, record (figures written to the
                              record, not compared)
release run      SIGNOFF PASS 29 passed, the record check included; not
                              applicable: frozen, antenna, rebuilt, levels, faults
m05 (release)    SIGNOFF PASS 29 passed, the record check included, in the
                              release target from a clean checkout of 91e27e2
================ ============ ====================================================

Both give a worst setup slack of +53.7 ps (functional mode, SS) and a worst
hold slack of +5.2 ps (functional and shift mode, FF), a static IR drop of
1.58% on VDD and 1.39% on VSS, and 67.4 mW at the sustained workload.

Hand-off views
~~~~~~~~~~~~~~

The views are written by ``make views`` into ``build/views``, whose
``MANIFEST`` holds the commit and the SHA-256 of the layout and of every view.
The DEF and GDS hashes there equal the inputs of both sign-offs.

================================= ==================================================
file                              read-back in m04
================================= ==================================================
``txs.gds``, ``txs.lef``          read in KLayout against the layout's DEF: 724 of
                                  724 pins on their edges and layers (722 signal,
                                  VDD 12 and VSS 13 straps on M9), 137,951 instances
                                  of 177 masters, the two SRAM masters empty, 724
                                  pin labels; pass
``txs_ss.lib``                    two copies timed in OpenSTA against the port
                                  budgets: 1,430 ports, worst setup 48.3 ps, worst
                                  hold 40.0 ps; pass
``txs_ff.lib``                    the same at FF: worst setup 301.2 ps, worst hold
                                  10.7 ps; pass
``txs.v``                         the bench's short run in the four-state simulator
                                  with the kit's cell models; pass
``txs_physical.v``                netlist with taps, fill and decap; not read back
``txs_ss.spef``, ``txs_ff.spef``  parasitics of each corner's session; not read
                                  back
``txs_func.sdc``,                 constraints of both modes; the functional one is
``txs_shift.sdc``                 read by the Liberty read-back
``txs_ss.clocks``,                clock arrival at the reference register; read by
``txs_ff.clocks``                 the Liberty read-back
================================= ==================================================

Each read-back was also seen to reject a broken copy (``make views-cases``,
m04), with its expected message:

========================== ==========================================================
broken copy                rejected with
========================== ==========================================================
LEF pin inside the edge    ``LEF: pin eg_valid is not on the east edge (inside)``
LEF pin on another layer   ``LEF: pin core_clk is on M6, the DEF has it on M5``
GDS with an empty cell     ``GDS: cell INVx1_ASAP7_75t_L is empty``
Liberty with lost arcs     ``no max path -from p0_cr_valid``
Liberty in the wrong unit  ``negative max slack -714415.1 ps at p0_in_pcie_ready``
netlist with two bits      ``byte 0 is d4, expected b4``
swapped
========================== ==========================================================

Own checks
~~~~~~~~~~

Every check of the project's own passed in m04 on the ECO stage's layout.

=================================== ================================================
check                               result (m04)
=================================== ================================================
floorplan and scan                  all items passed; 24 chains, 10,523 flops
cell census                         60,620 standard cells, taps and fill apart, none
                                    unclassified
route-stage shift hold              +29.2 ps at SS, +0.9 ps at FF, before the ECO
insertion, core_clk                 284.9 to 315.9 ps at SS (at most 350 ps)
skew, core_clk                      31.0 ps at SS, 26.5 ps at FF, SRAM pins included
                                    (at most 80 ps)
gate share                          9,589 of 10,333 registers (92.8%, at least 85%)
gate enables                        worst setup +619.5 ps (SS), hold +93.3 ps (FF)
utilization                         58.8% (at most 70%)
SLVT share                          924 of 60,620 instances (1.5%, at most 32%)
clock slew                          worst 98.3 ps at SS, 91.4 ps at FF; not judged,
                                    because the constraints set no clock-path limit
scan shift                          24 chains, 583 shift cycles, no errors
reset X, RTL and netlist            no unknown control output after reset, at three
                                    clock phases each
clock tree report                   written to the clock tree report and its picture
floorplan picture                   written to ``runs/txs_floorplan.png``
=================================== ================================================

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs have typical timing views only. Timing at the SRAM pins is an
  estimate, and so are the macros' power (the fixed allowance of 4 mW a bank
  and 1.5 mW a link memory) and the IR drop that rests on it.
- The macros have no layout in the GDS, because the kit gives abstracts only.
  They must be replaced by the SRAMs' own GDS at the chip.
- The IR analysis counts each macro as one node joined to all its supply pins,
  so the drop inside a macro is left out.
- The DRC deck ran on 76 of the die's 378 windows in both sign-offs. The other
  302 were not checked.
- Hold at FF has +5.2 ps of margin, in both modes.
- Two mutants survive sign-off's mutant check, which still passes its bars
  (28 of 30 caught). The scheduler gate's enable held open (``txs.sv``) is
  caught by the RTL's gate assertion and the bench's probe, but the mutant
  check cannot count either of them. The path queues' last-head test
  (``txs_pathq.sv``) changes nothing that the specification fixes, and no
  check drawn from the specification tells it apart.
- A path flush has no completion bound while enabled paths send one-word
  packets back to back, since the flush then never gets the NEXT read port
  (interface specification, Path flush).


Figures of every release
------------------------

The README's table of targets carries the newest releases. This table keeps
every column from release 1.0 on. Each column comes from the run in its
heading: run m09 at 42dcb19 for releases 1.0 and 1.1, m10 at 31e48bb for 1.2,
m14 at 1c4e6e2 for 1.3, m17 at 3028c8a for 1.4 and m20 at 2eadfe2 for 1.5;
release 1.6's columns stand in a second table below.
Release 1.5's column is at 1,000 ps against its own goals (setup +10 ps, logic
power 17.01 mW, ``cell_area_um2`` 9,630.9 um2), and its spacing row is the
taper and trunk miss of its known faults.

======================================= ============= ============= =============== =============== =============== =============== ================
target                                  limit or goal 1.0 (m09)     1.1 (m09)       1.2 (m10)       1.3 (m14)       1.4 (m17)       1.5, 1 GHz (m20)
======================================= ============= ============= =============== =============== =============== =============== ================
egress throughput, sustained workload   >= 80 Gbps    109.05 Gbps   109.05 Gbps     109.05 Gbps     109.05 Gbps     109.05 Gbps     121.25 Gbps
lowest egress words per cycle           >= 0.99       1.000         1.000           1.000           1.000           1.000           1.000
header latency, last beat to header     <= 14 cycles  12            12              12              12              12              12
credit latency, grant to pick           <= 5 cycles   5             5               5               5               5               5
flush of B blocks, any traffic, cycles  <= 4B + 1     no end        307 (bound 611) 307 (bound 611) 307 (bound 611) 307 (bound 611) 307 (bound 639)
enabled words a cycle while it waits    >= 0.75       1.000         0.756           0.756           0.756           0.756           0.756
top / weight-4 share, cleared flushes   1.000 / 0.800 not run       fails (F6)      1.000 / 0.800   1.000 / 0.800   1.000 / 0.800   1.000 / 0.800
RTL lines / branches covered            >= 90%        99.6% / 98.8% 99.6% / 98.9%   99.6% / 98.9%   99.6% / 98.9%   99.6% / 98.9%   99.4% / 98.7%
mutants caught, all / control           85% / 70%     93.3% / 100%  96.7% / 100%    96.7% / 100%    96.7% / 100%    96.7% / 100%    96.7% / 100%
logic power at the workload             1.3: -10%     15.264 mW     15.293 mW       15.311 mW       13.773 mW       13.758 mW       15.291 mW
standard-cell area (``cell_area_um2``)  1.3: -4%      8,839.7 um2   8,903.0 um2     8,917.5 um2     8,395.9 um2     8,399.4 um2     8,633.1 um2
setup slack, worst mode, SS             >= 0; 1.3: 20 +53.7 ps      +50.0 ps        +56.2 ps        +22.3 ps        +24.7 ps        +22.0 ps
hold slack, worst mode, FF              >= 0; 1.3: 5  +5.2 ps       +5.2 ps         +3.4 ps         +8.0 ps         +8.1 ps         +5.6 ps
core_clk late arrival at SS, latest pin <= 350 ps     339.7 ps      339.7 ps        339.7 ps        362.8 ps (miss) 346.6 ps        345.6 ps
core_clk insertion at SS, midpoint      --            284.9-315.9   285.0-315.9     285.0-315.9     283.0-336.9     280.4-322.3     285.2-320.4
core_clk skew at SS, SRAM pins included <=80; 1.4: 45 31.0 ps       31.0 ps         30.9 ps         53.9 ps         41.9 ps         35.2 ps
flops behind the regional gates         >= 85%        92.8%         92.8%           92.8%           92.8%           92.8%           92.8%
gate enables, worst setup / hold (ps)   >= 0          +619.5/+93.3  +619.5/+93.3    +619.5/+93.3    +571.2/+103.2   +571.9/+102.3   +445.2/+95.3
SLVT share of instances                 <= 32%        1.5%          2.5%            2.5%            2.4%            2.4%            2.3%
static IR drop, worst rail              <= 3%         1.58%         1.58%           1.58%           1.58%           1.58%           1.62%
router violations, DRC, LVS             0, clean      0, clean      0, clean        0, clean        0, clean        0, clean        0, clean
wires inside a clock rule's spacing     1.4: 0        0             0               0               1,379           0               0 (taper open)
slew and load limits                    met           met           met             met             met             met             met
taps within 30 um of every cell         met           met           met             met             met             met             met
placed standard cells                   --            60,620        61,281          61,397          56,768          56,816          60,710
scan shift, 24 chains; reset X check    pass          pass; pass    pass; pass      pass; pass      pass; pass      pass; pass      pass; pass
hand-off views read back                pass          pass          pass            pass            pass            pass            pass
ECO: cells added / removed / resized    --            --            907 / 246 / 27  117 / 1 / 0     3,144 / 7,773 / 48 / 0 / 5      full flow
                                                                                                    39,608
sign-off                                SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
======================================= ============= ============= =============== =============== =============== =============== ================

Release 1.6's columns come from run m21 at 932fa97, at 900 MHz against
release 1.4's goals and at 1 GHz against release 1.5's:

======================================= ================ ================== ================ ==================
target                                  limit or goal    1.6, 900 MHz (m21) goal at 1 GHz    1.6, 1 GHz (m21)
======================================= ================ ================== ================ ==================
egress throughput, sustained workload   >= 80 Gbps       109.05 Gbps        >= 80 Gbps       121.25 Gbps
lowest egress words per cycle           >= 0.99          1.000              >= 0.99          1.000
header latency, last beat to header     <= 14 cycles     12                 <= 14 cycles     12
credit latency, grant to pick           <= 5 cycles      5                  <= 5 cycles      5
flush of B blocks, any traffic, cycles  <= 4B + 1        307 (bound 611)    <= 4B + 1        307 (bound 639)
enabled words a cycle while it waits    >= 0.75          0.756              >= 0.75          0.756
top / weight-4 share, cleared flushes   1.000 / 0.800    1.000 / 0.800      1.000 / 0.800    1.000 / 0.800
RTL lines / branches covered            >= 90%           99.2% / 98.4%      >= 90%           99.0% / 98.2%
mutants caught, all / control           85% / 70%        96.7% / 100%       85% / 70%        96.7% / 100%
logic power at the workload             <= 13.78 mW      13.773 mW          <= 17.01 mW      15.396 mW
standard-cell area (``cell_area_um2``)  <= 8,560.79 um2  8,483.1 um2        <= 9,630.89 um2  9,094.8 um2
setup slack, worst mode, SS             >= +20 ps        +23.5 ps           >= +10 ps        +21.5 ps
hold slack, worst mode, FF              >= +5 ps         +10.4 ps           >= +5 ps         +11.1 ps
core_clk late arrival at SS, latest pin <= 350 ps        338.2 ps           <= 350 ps        345.3 ps
core_clk insertion at SS, midpoint      --               286.8-314.2        --               287.3-319.8
core_clk skew at SS, SRAM pins included <= 45 ps         27.4 ps            <= 45 ps         32.5 ps
flops behind the regional gates         >= 85%           92.5%              >= 85%           92.5%
gate enables, worst setup / hold (ps)   >= 0             +519.8 / +112.8    >= 0             +336.8 / +125.5
SLVT share of instances                 <= 32%           1.2%               <= 32%           1.3%
static IR drop, worst rail              <= 3%            1.56%              <= 3%            1.61%
router violations, DRC, LVS             0, clean         0, clean           0, clean         0, clean
wires inside a clock rule's spacing     0                0                  0                0 (taper open)
slew and load limits                    met              met                met              met
taps within 30 um of every cell         met              met                met              met
placed standard cells                   --               59,723             --               67,499
scan shift, 24 chains; reset X check    pass             pass; pass         pass             pass; pass
hand-off views read back                pass             pass               pass             pass
sign-off                                SIGNOFF PASS     SIGNOFF PASS       SIGNOFF PASS     SIGNOFF PASS
======================================= ================ ================== ================ ==================

Three rows have other sources. The logic power of releases 1.0 and 1.1 comes
from run m11 (``make signoff-all`` at c186723), which signed off releases 1.0
to 1.2 again with the same figures. The late arrival of releases 1.0 and 1.1
comes from the late check of 5bb788e, run on the layouts that run m14 rebuilt
to their checksums, and that of release 1.2 from m10's clock table (run record
c04). The spacing row is the project's ``clock-spacing`` check
(``eco/clock/ndr_spacing.py``) on each release's DEF, which every release run
holds to its checksum.

Logic power is ``power_mw`` less ``macro_power_mw``. The power at the workload
with the macros' estimate was 67.4 mW for releases 1.0 to 1.2 and 65.9 mW for
1.3 and 1.4. The share row is the refill_priority case of the bench, which
fails on release 1.1's RTL and so checks review finding F6. The clock figures
come from the project's clock checks on OpenROAD's extraction of each layout,
as sign-off extracts it. The late arrival carries the 5% late derate and is
judged in func. Release 1.3's is a listed miss (``signoff/pending``), and
release 1.4 supersedes release 1.3.
