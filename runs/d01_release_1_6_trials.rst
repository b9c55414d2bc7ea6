d01 to d05: release 1.6's first layouts and a probe
===================================================

These trials built release 1.6 (release 1.2's function with the four mended defects) in the
working build, each grade in its own folder (``build/repair`` at 1,111 ps, ``build/repair-1g`` at
1,000 ps), through the whole flow and then release 1.3's and 1.4's physical steps with the grade
settings of release 1.5 (``make repair-layout``, ``make repair-1g-layout``). Each trial wrote over
the one before it in the same folder, so only the last layouts are kept. Figures marked
"sign-off" come from ``signoff run signoff/txs_repair.toml`` or ``txs_repair_1g.toml`` with an
output folder of their own, with ``--only slack,power,placement`` unless the text says
otherwise. The clock spacing figures come from the project's own check
(``eco/clock/ndr_spacing.py``).

d01: release 1.2 through the 900 MHz flow
-----------------------------------------

To tell the flow's settings from the repair, release 1.2's sources went through the same
900 MHz flow first. Release 1.4 was built from release 1.3's layout, so this is the first time
release 1.2's function was laid out with every step in one run.

================================= ============ ========== ========== ==========
figure (sign-off)                 goal         d01        d02        d03
================================= ============ ========== ========== ==========
setup at SS, func                 >= +20 ps    +23.3 ps   +24.2 ps   +23.5 ps
hold at FF                        >= +5 ps     +11.0 ps   +6.4 ps    +10.4 ps
logic power                       <= 13.78 mW  13.791 mW  13.858 mW  13.773 mW
``cell_area_um2``                 <= 8,560.79  8,397.0    8,506.0    8,483.1
================================= ============ ========== ========== ==========

Logic power is ``power_mw`` less ``macro_power_mw``; the release run m21 built d03's 900 MHz
DEF and d04's 1 GHz DEF again byte for byte.

d01 missed the power goal by 11 uW, so release 1.2's function carries no margin on it through a
fresh run, and the clock spacing check failed on taper on five ruled nets. DEF ``e4f2ddee``.

d02: release 1.6, first layouts
-------------------------------

900 MHz, full sign-off (DEF ``5d6cec62``). Every layout check passed (routing, DRC, LVS, IR,
electrical, clocks), skew 34.5 ps, but logic power was 13.858 mW, 78 uW over the goal. The
difference to d01 sat in the clock leaf buffers (+152 uW): the tree builder gave this netlist 76
BUFx24 leaves. The sign-off bench failed too, in the short run's pool_rate write case with one
path (0.988 words a cycle, backlog 168 cycles against 180): that sign-off read the bench as it
stood before its commit, with packets of 1 to 12 bytes, two beats for 9 to 12, and a floor of
4 packets. The committed bench sends one-beat packets there and closes the window at 24 packets
(testbench document, Pool-funded paths at one word a cycle).

1 GHz (DEF ``30d7ab29``). Sign-off's slack check read +9.1 ps of setup against the goal of
+10 ps. The worst path started at the configuration registers at the east edge and ran through
``cfg_path_enable`` and ``cfg_path_flush`` into the ingress release flags at the west edge, 25
stages across the die, with the NEXT read address at +9.1 ps behind it. The clock spacing check
failed on taper on four ruled nets.

Fix: ``path_flushing`` is a register on the ungated clock, a cycle late like the classifier's
copy of ``ENABLE`` (commit 4c7013e); the interface's flush bound allows for the cycle.

d03: registered flushing paths
------------------------------

900 MHz (DEF ``5242c899``): setup +23.5 ps, hold +10.4 ps, logic power 13.773 mW (7 uW under
the goal), ``cell_area_um2`` 8,483.1, and the clock spacing check passed. The clock steps added
168 cells.

1 GHz (DEF ``0e990cb3``): setup +23.5 ps, logic power 15.293 mW, ``cell_area_um2`` 8,684.5, but
hold at FF +2.1 ps against the goal of +5 ps, at a bank 5 SRAM data input. The clock touch step
had padded it to 12 ps on OpenROAD's extraction, and the last respace step's route moved its
neighbours and took 8 ps of it. The spacing check failed on taper (``_011688_`` 56.4 um) and on
the west trunk, routed otherwise than on the grade's own layout, as in release 1.5.

Fix: the 1 GHz grade's clock touch step pads hold to 18 ps (``REPAIR_1G_SETTINGS``, commit
cf41155). The 900 MHz grade keeps 12 ps.

d04: 1 GHz with an 18 ps hold margin
------------------------------------

DEF ``729aa221``. The clock steps added 5,742 hold cells (140 in d03), which is the cost of the
margin: 67,499 placed cells, ``cell_area_um2`` 9,094.8 (goal 9,630.9), logic power 15.397 mW
(goal 17.01), setup +21.5 ps, hold +11.1 ps. Every goal of the grade was met. The clock spacing
check still failed on its taper and trunk terms, as on release 1.5 (run m20), and the release
lists it in ``signoff/pending``.

d05: probe of the pool share under bursty credit
------------------------------------------------

A review finding (D1) said that a cost-4 path loses turns to a cost-1 path under the release's
reservation rule when pool credit comes in bursts. A scenario of its own, outside the committed
bench, ran on copies of release 1.6's and release 1.2's sources in Verilator: path A (cost 4,
193 to 256 bytes) and path B (one beat) in group 2, no dedicated credit, ``POOL_ALLOC`` 4095,
``POOL_COUNT`` 0, the sink always ready, A at ``WEIGHT`` 0 and B at 0, 2 or 4. Only pool grants
return credit: bursts of 1, 2, 3, 4, 5, 8 and 16 credits, as one grant or as one-credit grants in
successive cycles, at rates from 0.05 to 1.5 credits a cycle, a window of 2,000 cycles after
warm-up, seeds 1 and 2 (864 runs, all passing the bench's own checks). A's packets times B's
weight over B's packets is 1.00 where the two alternate as the round-robin states.

=================================== ============== ==============
single grants, 0.1 credits a cycle  release 1.6    release 1.2
=================================== ============== ==============
B at weight 0, bursts of 1, 2, 5    1.00           1.00
B at weight 0, bursts of 3 and 4    0.50           0.98, 1.00
B at weight 0, bursts of 8 and 16   0.73, 0.75     1.00, 1.02
B at weight 2, bursts of 4 to 8     0.75 to 0.82   1.00
B at weight 4, bursts of 3 and 5    0.82, 0.85     0.99, 1.00
pool never dry                      0.99 to 1.01   0.99 to 1.01
=================================== ============== ==============

Trains of one-credit grants cost A more on release 1.6 (0.50 to 0.76 in the worst cases) and
not on release 1.2 (0.98 to 1.05). The credits that A misses go to B, so no throughput is lost.
The per-cycle trace shows the cause: B, holding the reservation, is picked with the pool at 4;
A is not short by the counters in that cycle, so the pool stays open; in the next cycle no
reservation is in force yet, A cannot go on 3 credits, and B is picked again. Counted from
A's last pick, the wait bound of 8 pool credits held at B's weight 0 and 2 on release 1.6 and
was passed at weight 4 (9 credits), where the interface no longer states it. The finding stays
open (design review, D1). The probe did not try the fix that the finding proposes, and did not
run the four-state simulator.

Not checked
-----------

Only d02's 900 MHz layout had a full sign-off; the others had the slack, power and placement
checks. The 900 MHz power margin of d03 (7 uW) depends on the tree builder's choice of leaf
buffers, which d02 shows can move it by 150 uW, and no step of the flow holds it. The 1 GHz
margin of 18 ps was chosen from d03's one endpoint, not from a sweep.
