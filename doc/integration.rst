Murmanite-TXS integration notes
===============================

``txs`` is one hardened level, and the host router places it twice, once for
each USB4 port. Each copy is a rectangle of 269.46 by 134.73 um in ASAP7 with
its signal pins on the west, east and south edges, signals on M1 to M7, and
its supply on M9 straps. Both copies share ``core_clk``, ``ring_clk`` and the
test pins, and their register ring nodes sit one after the other on the
router's ring.

Every figure names the run that made it. Run r02 is the sign-off of the ECO
stage's layout, which is the layout of the views below. Figures marked "views"
come from ``make views`` and ``make views-check`` on that layout. Figures that
rest on the SRAMs' typical-only timing views are estimates, as listed at the
end.

Pins
----

Pin shapes are 0.024 by 0.084 um, flush with the die edge, on M4 on the west
and east edges and on M5 on the south edge. The north edge has no pins.
Positions are measured from the south-west corner along the edge.

========================= ===== ===== ==== ================= ============
ports                     edge  layer pins from - to (um)    pitch (um)
========================= ===== ===== ==== ================= ============
``in_pcie_*``             west  M4    91   103.500 - 132.396 0.288
``in_usb3_*``             west  M4    91   72.252 - 101.148  0.288
``in_dp_*``               west  M4    91   41.052 - 69.948   0.288
``in_dma_*``              west  M4    91   9.804 - 38.700    0.288
``in_path_full``          west  M4    16   2.652 - 7.500     0.288
``eg_*``                  east  M4    136  40.380 - 94.380   0.384
``cr_*``                  east  M4    21   30.348 - 38.364   0.384
``scan_in``, ``scan_out`` south M5    48   4.140 - 265.308   8.688 a pair
``ring_in_*``             south M5    65   77.148 - 102.732  0.384
``ring_out_*``            south M5    65   103.116 - 128.748 0.384
``ring_rst_n``            south M5    1    130.716
``ring_clk``              south M5    1    131.724
``scan_clk``              south M5    1    133.740
``core_clk``              south M5    1    134.748
``test_mode``             south M5    1    135.708
``core_rst_n``            south M5    1    136.716
``scan_en``               south M5    1    137.724
========================= ===== ===== ==== ================= ============

That makes 380 pins on the west edge, 157 on the east and 185 on the south,
722 in all (views, r02 layout). Each ``scan_out[k]`` stands 0.384 or 0.432 um
east of its ``scan_in[k]``, and the pairs are spread over the whole south edge.

Port budgets
------------

The block was closed against the budgets below, from the functional-mode
constraints. Every budget counts from the block's mean clock arrival, which the
constraints take as the arrival at one register near that mean (the reference
register). A register outside that launches into the block or captures from it
must therefore be clocked at that arrival. Any difference in the chip's tree
comes straight off the margins in the last two columns.

=============================== ========= ====== ======= ============= ==============
ports                           clock     input  output  worst setup   worst hold
                                          delay  delay   slack at SS   slack at FF
=============================== ========= ====== ======= ============= ==============
``in_*_valid``                  core_clk  500    --      66.4          9.1
other ``in_*`` inputs           core_clk  500    --      331.8         26.6
``in_*_ready``                  core_clk  --     450     120.1         51.3
``in_path_full``                core_clk  --     450     226.4         101.3
``eg_ready``                    core_clk  450    --      316.7         15.3
``cr_*``                        core_clk  450    --      243.8         12.7
``eg_*`` outputs                core_clk  --     560     111.9         47.9
``ring_in_*``                   ring_clk  4000   --      5580.1        8.8
``ring_out_*``                  ring_clk  --     4000    5767.6        35.9
``scan_in``                     core_clk  500    --      343.9         11.6
``scan_out``                    core_clk  --     560     210.8         42.1
=============================== ========= ====== ======= ============= ==============

Delays and slacks are in ps. The minimum delays are 0 on every port: an input
may change from the reference edge on, and an output holds its value until
that edge. The slacks are the worst of each group in the Liberty read-back,
where two copies are timed against exactly these budgets (views, r02 layout).
The r02 sign-off's own port paths agree within a few picoseconds: its worst
setup at SS is 73.1 ps on ``in_*_valid``, and its worst hold at FF is 6.1 ps,
also on ``in_*_valid`` (the models read 3 ps more there). Hold is thin on the
west valid inputs, the east inputs and the ring inputs, so the chip's clock skew
between those neighbours and the block must stay within a few picoseconds, or
the neighbours must add delay. ``scan_out[10]`` ends the ring_clk chain and is
budgeted on ``ring_clk``, while ``scan_in[10]`` is budgeted on ``core_clk`` and
reaches that chain through the block's bound on crossings, so it has no hold
check in functional mode.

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

============ ========== ============== =========================================
clock        pin        period         mean arrival at the registers, r02
============ ========== ============== =========================================
core_clk     134.748 um 1.111 ns       309.0 ps at SS, 189.0 ps at FF
             south, M5  (900 MHz)
ring_clk     131.724 um 10 ns, async   323.0 ps at SS, 189.4 ps at FF
             south, M5  to core_clk
scan_clk     133.740 um 10 ns, shift   328.4 ps at SS, 198.9 ps at FF (shift)
             south, M5  only
============ ========== ============== =========================================

The core_clk insertion delay within the block is 277 to 322 ps at SS with 44 ps
of skew, SRAM clock pins included (clock run c03 on the same RTL; r02's own
clock check passed). The Liberty views carry the insertion as the clock pins'
minimum and maximum clock tree paths, 282 ps early and 356 ps late at SS for a
sharp clock edge (views, r02 layout).
The two copies must get ``core_clk`` with the same arrival at their pins if
paths between them, or between them and shared neighbours, are to keep the
margins above. ``ring_clk`` and ``core_clk`` are asynchronous, and the block
crosses between them only in its own synchronized handshake.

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

The block's static IR drop in r02 was 2.99% on VDD (20.9 mV) and 2.12% on VSS,
with the straps held at the supply, at the sustained workload's power of
67.5 mW for one copy (52.1 mW of it the fixed allowance of 4 mW for each payload
bank and 1.5 mW for each link memory). The drops of the levels add, and the
limit is 3% per rail in all. The block therefore leaves 0.01% on VDD, and 0.88%
on VSS, for the chip's grid down to the straps. That is not enough for any real
grid, so the chip's drop budget and the block's must be settled together before
the chip's grid is planned.

Scan and test
-------------

There are 24 chains, ``scan_in[k]`` to ``scan_out[k]``, with 10,523 scan flops
in all (190 to 519 a chain, r02 layout). Chain 10 holds the ring_clk domain's
190 flops, and every other chain is on core_clk. In shift mode (``test_mode``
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
GDS hashes can be compared with the inputs of the sign-off record.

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
``txs_ff.spef``     extraction differs slightly with the corner's libraries (261 of
                    3.8 million lines)
``txs_func.sdc``,   constraints of both modes as the block was signed off, written
``txs_shift.sdc``   out at SS so that they need no helper procedure
``txs_ss.clocks``,  mean, early and late clock arrival at the reference register of
``txs_ff.clocks``   each corner
=================== ================================================================

``make views-check`` reads the views back, and ``make views-cases`` shows each
read-back failing on broken copies kept in ``tests/cases``. Results on the r02
layout:

================================ ===============================================
read-back                        result (views, r02 layout)
================================ ===============================================
LEF and GDS in KLayout           724 of 724 pins on the DEF's edges and layers,
                                 VDD 12 and VSS 13 straps, size and boundary
                                 equal to the die, 147,966 instances of 176
                                 masters, every standard cell drawn
Liberty, SS, two copies in sta   1,430 ports timed; worst setup 66.4 ps, worst
                                 hold 25.3 ps
Liberty, FF, two copies in sta   1,430 ports timed; worst setup 300.2 ps, worst
                                 hold 8.8 ps
netlist, bench's short run       passes in the four-state simulator with the
                                 kit's cell models
================================ ===============================================

The two-copy top times each copy's ports against the budgets above, counted
from the reference register's early and late arrival, with the clocks
propagated and the block's own bounds on paths between core_clk and ring_clk. OpenSTA subtracts a macro's clock tree delay from its arcs when the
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
  out. The chip must set the same bounds between the two clocks, as the
  read-back does, or ``scan_in[10]``, which reaches the ring_clk chain, is
  timed as a full path from one clock to the other.

The views' parasitics come from the layout tool's extraction, while sign-off
uses its own. On r02's layout the views' worst internal setup slack at SS is
5.9 ps against sign-off's 22.7 ps, and their worst port setup slack 66.4 ps
against 73.1 ps, so the models tend to the safe side for setup. For hold they
read up to 3 ps more than sign-off on the tightest ports (9.1 ps at FF on
``in_*_valid`` against 6.1 ps), so a chip that times hold with these views
should keep that much margin at those ports.

Estimates
---------

The SRAM macros have typical timing views only, timed at SS and FF with 10%
derates. Everything that rests on them is an estimate: the timing of every path
into and out of the banks and link memories, the SRAM clock pins' share of the
skew, and the macros' power, which is the fixed allowance named above. The IR
drop depends on that power, so it is an estimate as well.
