m10: release 1.2, the refill hold, and the trials before it
===========================================================

Release 1.2 answers review finding F6: two backlogged paths that each held one
head with no NEXT read under way took the read and the pick in turn for good,
whatever their groups and weights. After a cycle in which an enabled path that
had wanted a read is short of heads, the scheduler now picks nothing for a
cycle, so the short path gets its read while no head leaves (specification,
NEXT read order; interface specification, Scheduling).

Trials in the working build
---------------------------

e02 is the ECO of the first version of the patch (cc0b8cf, a hold after every
short path) and of the version that replaced it (c7d79f0, a hold only for a
short path that had wanted a read in the cycle before), each built three times
in the working build with the same DEF for the second version
(``152d6a3ea3bf46c4``). The first version was never taken to sign-off: its
review found that it held a pick every four or five cycles where an adapter
feeds its path about every other cycle (finding F12), 20 held cycles in the
flush_bound run. A sign-off of the second version in the working build (its own
output folder, without ``--record``) passed every check but the record, which
had no row yet for the new configuration:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 373 s
   PASS  bench        17 of 17 items passed, 846 s
   PASS  coverage     3 of 3 items passed, 1101 s
   PASS  mutants      2 of 2 items passed, 1985 s
   PASS  goals        13 of 13 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL txs_refill (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

m10
---

m10 ran ``make signoff`` on a clean checkout of 31e48bb (THREADS=8,
PNR_THREADS=8), from 03:42 to 04:37 by the machine's clock.
It rebuilt releases 1.0 and 1.1 byte for byte and built release 1.2's ECO with
the DEF of the trials, signed release 1.2 off in full and ran every own check
of release 1.2. The default target signs off only the newest release in full;
the rows of 1.0 and 1.1 in ``runs/signoff.csv`` stay those of m09, whose
layouts m10 rebuilt unchanged.

.. code-block:: text

   build/pnr/txs_eco.def: OK
   wrote build/pnr/txs_flush.def sha256=f570c43b01aa7f77e81ad983b81c5698c6d67886b46f17cf31def2cac922939a
   build/pnr/txs_flush.def: OK
   wrote build/pnr/txs_refill.def sha256=152d6a3ea3bf46c494c4e8e1b3617dc89e3810b63ca60023e3943fd6832f07f9
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  frozen       10 of 10 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 779 s
   PASS  bench        17 of 17 items passed, 930 s
   PASS  mutants      2 of 2 items passed, 1686 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS txs_refill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   equivalence: proved
   base-expect: test=flush_bound,seed=1 fails on release 1.1's RTL, as it must
   refill-census: the census finds the 117 cells that the ECO added
   slack-check: func/SS/setup meets: worst +53.6 ps, 0 endpoints below zero
   slack-check: func/FF/hold meets: worst +3.3 ps, 0 endpoints below zero
   scan-shift: PASS in 2.6 s (24 chains, 10559 flops, 583 shift cycles, 0 scan_out errors, 0 flop errors)

=================================== ================ ================ ================
figure                              1.0 (m09)        1.1 (m09)        1.2 (m10)
=================================== ================ ================ ================
setup slack, SS                     +53.7 ps         +50.0 ps         +56.2 ps
NEXT read address, SS               +53.7 ps         +65.8 ps         +56.7 ps
pool counter path, SS               +54.6 ps         +50.0 ps         +57.8 ps
hold slack, FF                      +5.2 ps          +5.2 ps          +3.4 ps
hold slack, SS                      +29.2 ps         +28.8 ps         +17.9 ps
IR drop, VDD                        1.58%            1.58%            1.58%
placed standard cells               60,620           61,281           61,397
ECO cells added / removed / rebuilt --               907 / 246 / 27   117 / 1 / 0
nets routed again (sign-off)        --               1,766            347
SLVT share                          1.5%             2.5%             2.5%
refill_priority, top / weight 4     --               fails (F6)       1.000 / 0.800
=================================== ================ ================ ================

The worst setup path of release 1.2 is an input, ``in_pcie_valid`` to the
enqueue's clock enable, at +56.2 ps against its port budget; the NEXT read
address lost 9.1 ps against release 1.1 through the loads that the ECO added
on its nets, and the pool counter's path gained 7.8 ps. The worst hold at FF
is +3.4 ps, from ``u_sched.el_ded01[9]`` to ``u_pathq.blocks[7][0]``, and the
next is ``u_sched.res_owner[0]`` to ``res_owner[2]`` at +4.4 ps. Both capture
registers hang on the clock leaf on which the ECO hung its 17 new registers,
beside a released register of the same module behind the same gate, so their
clock now arrives about 5 ps later (198.1 against 192.9 ps in the ECO's own
timing). At SS the worst hold fell from +28.8 to +17.9 ps: the first of these
paths is now the worst there, and the second, release 1.1's worst at SS, went
from +28.8 to +19.0 ps. The project's own slack
check reads +53.6 ps setup and +3.3 ps hold where sign-off reads +56.2 and
+3.4. The mutant check leaves one survivor, the path queues' last-head test
known from release 1.0. Sign-off counts 20 cells removed where the ECO's report
and a comparison of the two DEFs without fill, decap and taps find one, the
port buffer of ``scan_out[23]``.

``runs/txs_refill_floorplan.png`` is the layout of release 1.2 drawn by
``scripts/floorplan_image.py --color unit`` from the working build's ECO DEF
(``152d6a3ea3bf46c4``, the same as m10's).

.. image:: txs_refill_floorplan.png
   :width: 700

The whole logs are kept outside the repository; the lines above are taken from
them.

m11
---

m11 ran ``make signoff-all`` on a clean checkout of c186723 (THREADS=8,
PNR_THREADS=8) from 04:39, to sign every release off in full at a commit whose
code is m10's (the later commits change documents, run records and test
inputs only). By 06:27 it had rebuilt release 1.0 and signed it off with its
views and own checks, and built release 1.1 and signed it off with its own
checks; both DEFs matched their checksums, and the recording sign-offs left
``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build/pnr/txs_eco.def: OK
   SIGNOFF PASS txs_flush: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   equivalence: proved
   base-expect: test=flush_bound,seed=1 fails on release 1.0's RTL, as it must
   flush-census: the census finds the 907 cells that the ECO added
   slack-check: func/SS/setup meets: worst +49.5 ps, 0 endpoints below zero
   slack-check: func/FF/hold meets: worst +5.2 ps, 0 endpoints below zero
   build/pnr/txs_flush.def: OK

It then built release 1.2's ECO with m10's DEF (``152d6a3ea3bf46c4``) and
signed it off, SIGNOFF PASS (29 passed) at 07:07, with the same figures, and
every own check of release 1.2 passed, the views' read-backs and broken cases
and the clock tree report included. The run ended at about 07:13 with no step
failed, and the checkout was left unchanged, so every recorded figure was the
same.

.. code-block:: text

   SIGNOFF PASS txs_refill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   equivalence: proved
   base-expect: test=flush_bound,seed=1 fails on release 1.1's RTL, as it must
   refill-census: the census finds the 117 cells that the ECO added
   slack-check: func/SS/setup meets: worst +53.6 ps, 0 endpoints below zero
   slack-check: func/FF/hold meets: worst +3.3 ps, 0 endpoints below zero
   scan-shift: PASS in 4.7 s (24 chains, 10559 flops, 583 shift cycles, 0 scan_out errors, 0 flop errors)
