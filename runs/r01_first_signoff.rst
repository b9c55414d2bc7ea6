r01: first routed layout and the first whole sign-off
=====================================================

The synthesized netlist (47,885 cells) was taken from a clean ``build/pnr`` through the
floorplan, placement, the planned clock tree, routing and the finish stage with 8 threads, and
``signoff run signoff/txs.toml`` judged the finish stage's layout. A rebuild from a clean
checkout of the RTL frozen at 1c0b666 gave the same netlist and the same final DEF, byte for
byte.

Routing
-------

The first detailed route left 53 violations, every one at the pins of the east link memory
(``u_linkmem.u_next``), on M4 at x = 231.40 um:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
       srcs: net:_010524_ inst:u_linkmem.u_next.u_regfile
       bbox = (231.4000, 100.0400) - (231.4160, 100.1440) on Layer M4

The fakeregfile LEF stops its M4 obstruction 0.1 um short of the pin edge, while the macro's
own M4 supply stripes run on to 24 nm from the pins. The router dropped each pin's via on the
M5 track at x = 231.468, over that strip, and the via's M4 enclosure broke spacing to the
stripe or touched it. The west link memory has the same strip but was reached on M4 from its
channel. The banks' obstruction covers the whole macro, so their pins are always reached from
outside. Global routing had not hinted at it: the tightest area was at (88.9, 35.3) um under
the banks, at 109% of what detailed routing can fill, and it routed clean. The cluster of
shorts near x = 104 um of the earlier trial did not appear with this placement.

The routing stage now puts an M5 obstruction over each such strip before global routing
(``flow/route_pin_access.tcl``) and removes it after detailed routing.

================================== ============ ============
figure                             before       after
================================== ============ ============
detailed-route violations          53           0
global-route edges over capacity   154          88
================================== ============ ============

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 26 checks passed and three failed:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 457 s
           fail hold/shift/SS: -0.16043 ns (at least 0), u_ring_node.reg_req$_DFFE_PP_/QN to u_regs.u_req_sync.sync_meta$_SDFF_PP0_/D; 638 of 22215 endpoints miss, by 31.53 ns in all
           fail output_hold/shift/SS: -0.084757 ns (at least 0), u_ring_node.ring_out_data[58]$_DFFE_PP_/QN to ring_out_data[58]; 65 of 244 endpoints miss, by 4.966 ns in all
   FAIL  mutants      2 of 3 items passed, 2148 s
           fail pending/all: nothing fails under the pending row txs:mutants:all: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for txs: run once with --record, and commit it

The functional mode met setup and hold at every corner (setup +22.7 ps at SS, hold +6.1 ps at
FF). Every shift-mode miss starts at a ring_clk register: 638 paths into core registers (the
request synchronizer and the configuration registers that take ``reg_wdata``) and the 65
``ring_out`` outputs. In shift mode both roots pass scan_clk, and the ring tree's registers
arrive at 108 ps against 309 ps for the core tree at SS, because only the core tree is padded
to a common arrival. The same gap gave a clock skew of 242 ps in shift mode. The mutants row
was stale (26 of 30 caught in this run), and the record row had never been written.

The ECO stage (``eco/eco.tcl``) now pads the ring tree at its mux by nine BUFx4 to the core
registers' mean arrival and then repairs hold in both modes. A sign-off run of the ECO's
layout, restricted to placement, routing, slack, clocks, DRC and LVS, passed every item of
those checks:

================================== ============== ==============
figure                             finish stage   after the ECO
================================== ============== ==============
worst hold slack, shift, SS        -160 ps        +15.2 ps
worst hold slack, shift, FF        -114 ps        +6.3 ps
hold endpoints missed, shift, SS   638 and 65     0
worst setup slack, func, SS        +22.7 ps       +22.7 ps
worst hold slack, func, FF         +6.1 ps        +8.4 ps
clock skew (shift mode, all)       242 ps         51 ps
port skew                          199 ps         34 ps
cells added by the ECO                            9 pads, 30 hold buffers
router violations                  0              0
================================== ============== ==============

Other figures of the whole run: IR drop 2.99% against the 3% limit, power 67.5 mW (52.1 mW
of it the macros' stated load), 0 DRC markers beyond the stock rules (76 of 378 windows),
61.4% utilization, 697,900 um of wire.

Whole sign-off of the ECO's layout
----------------------------------

The configuration then named the ECO's DEF and GDS, ``make final`` ended with the ECO, and
the layout was rebuilt from a clean ``build/pnr``. This time the ECO timed its own extraction
and added the same nine pads and 18 hold buffers. ``signoff run signoff/txs.toml --record``
on that layout gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 536 s
   PASS  routing      6 of 6 items passed, 1185 s
   PASS  ir           2 of 2 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 1914 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup slack is +22.7 ps (func, SS), the worst hold slack +4.5 ps (shift, FF) and
+6.1 ps in the functional mode (FF). The clock skew is 51 ps, the port skew 34 ps, the
insertion 328 ps at SS. IR drop is 2.99% against the 3% limit, which leaves almost no room
for more power or a thinner grid. The DRC deck ran on 76 of the 378 windows of the die.

Not run here: ``make signoff`` as a whole, whose release target also builds the hand-off
views and runs the project's own checks, which still read the finish stage's layout
(``txs_final``) rather than the ECO's.
