m09: release 1.1 with the fix of F1, and the runs before it
==========================================================

Release 1.1 as built by m07 failed its sign-off through review finding F1:
after a flush beside one-word traffic, two backlogged paths took the NEXT read
and the pick in turn for as long as the traffic lasted. The turn of the flush
took a read from a path that needed it, that path lost one pick, a lower path
took the pick and a head, and after enough turns both paths held a single head.
The fix (RTL patch at e141133) has the turn hold the pick of its cycle as well,
keeps the path picked before the turn first in the read order across it
(``chain_last``), and gives a thin path the read ahead of a path with more
heads (specification, NEXT read order).

ECO trials in the working build
-------------------------------

The first ECO of the fix (e01) stopped after the router's netlist update. The
repair met setup but sized up some released gates of the read select, and the
fill that the ECO put back beside them overlapped them:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (29).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Straight after the netlist change the read address missed by 297 ps in the
router's estimate; the repair brought the worst endpoint to +35.8 ps against
its aim of +45 ps, rebuilding 27 released gates of the read select in new
places. The fill now goes back only where no new, resized or moved cell
stands, and the ECO report lists resized and moved cells by name, so the
frozen table can list the 27 rebuilt gates (36f0462). The second ECO ran
through, twice with the same DEF (``f570c43b01aa7f77``). A sign-off of it in
the working build, with the old pending rows still in place, failed only on
those rows (nothing failed under them) and on the record, whose flush_words
bound differed from m07's recorded one. The rows were removed (8553b59).

m08 and m09
-----------

m08 ran ``make signoff`` on a clean checkout of dfa0f62 and m09 on one of
42dcb19, which adds the pause_priority case to the bench patch and documents
only. Both rebuilt release 1.0 byte for byte (``beb0a331c812ea9b``) with
SIGNOFF PASS and every own check, built the same ECO DEF as the trials, and
gave SIGNOFF PASS for release 1.1 with every own check passed. The two runs
overlapped on the machine for an hour. m08 took 2 hours (21:14 to 23:13) and
m09 1 hour 49 minutes (22:08 to 23:57).

.. code-block:: text

   SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build/pnr/txs_eco.def: OK
   wrote build/pnr/txs_flush.def sha256=f570c43b01aa7f77e81ad983b81c5698c6d67886b46f17cf31def2cac922939a
   PASS  frozen       10 of 10 items passed, 336 s
   PASS  bench        17 of 17 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  slack        36 of 36 items passed, 449 s
   PASS  coverage     3 of 3 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 2015 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS txs_flush: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   equivalence: proved
   base-expect: test=flush_bound,seed=1 fails on release 1.0's RTL, as it must
   flush-census: the census finds the 907 cells that the ECO added
   slack-check: func/SS/setup meets: worst +49.5 ps, 0 endpoints below zero
   slack-check: func/FF/hold meets: worst +5.2 ps, 0 endpoints below zero
   scan-shift: PASS in 4.2 s (24 chains, 10542 flops, 583 shift cycles, 0 scan_out errors, 0 flop errors)

=================================== ================ ================ ================
figure                              1.0              1.1, m07         1.1, m09
=================================== ================ ================ ================
setup slack, SS                     +53.7 ps         +37.2 ps         +50.0 ps
NEXT read address, SS               +53.7 ps         +37.2 ps         +65.8 ps
hold slack, FF                      +5.2 ps          +5.2 ps          +5.2 ps
IR drop, VDD                        1.58%            1.58%            1.58%
placed standard cells               60,620           61,107           61,281
ECO cells added / removed / rebuilt --               522 / 35 / 0     907 / 246 / 27
nets routed again                   --               939              1,766
SLVT share                          1.5%             2.1%             2.5%
lowest enabled words a cycle        --               0.769            0.756
flush_order                         passes           fails (F1)       passes
=================================== ================ ================ ================

The worst setup path is now the pool counter's, from ``spend_last[2]`` through
the eligibility and the pick to ``pool[10]``, 4.8 ps later than in release 1.0
because the ECO mapped the eligibility again with the pick hold in it. The own
slack check reads +49.5 ps at SS where sign-off reads +50.0 ps. The mutant
check leaves one survivor, the path queues' last-head test known from release
1.0. The flush turn now costs a pick as well, so the lowest words a cycle while
a flush waits fell from 0.769 to 0.756, against the goal of 0.75.

``runs/txs_flush_floorplan.png`` is the layout of release 1.1 drawn by ``make
floorplan-image CLOCK_DB=build/pnr/txs_flush.odb`` from the working build's ECO
DEF (``f570c43b01aa7f77``, the same as m08's and m09's).

.. image:: txs_flush_floorplan.png
   :width: 700

After m09 the ECO script's second pass over the released cells, which marked
the resized and moved ones for the fill, was folded into the lists of the
first. The ECO rerun in the working build gave the same DEF
(``f570c43b01aa7f77``) and the same frozen table.

The whole logs are kept outside the repository; the lines above are taken from
them.
