m07: the release target at c291534, releases 1.0 and 1.1
========================================================

``make signoff`` on a clean checkout of c291534, at the Makefile's default of
eight threads, with an empty build folder of its own. The target now rebuilds
release 1.0, signs it off and runs its own checks, checks its DEF against
``runs/release-1.0.sha256``, and then builds release 1.1 as a functional ECO on
that layout, with its own sign-off, frozen table, equivalence, bench on the old
RTL and own checks. The run took 100 minutes, from 16:32 to 18:12, on an
otherwise quiet machine.

Release 1.0 came out byte for byte as m04 to m06 (DEF ``beb0a331c812ea9b``),
with SIGNOFF PASS and every own check passed. The ECO of release 1.1 gave the
same DEF as a trial in the working build (``ba8bc4550769276d``), so it repeats
at eight threads.

.. code-block:: text

   SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build/pnr/txs_eco.def: OK
   PASS  frozen       10 of 10 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  slack        36 of 36 items passed, 647 s
   ERROR coverage     1 of 2 items passed, 320 s
           error run: run test=flush_order,seed=1 of txs_tb does not pass
   OPEN  bench        16 of 17 items passed, 951 s
   ERROR mutants      0 of 1 items passed, 1043 s
   OPEN  gatesim      22 of 24 items passed, 1321 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL txs_flush (not signed off): 25 passed; failed: coverage, mutants; open: bench, gatesim
   equivalence: proved
   base-expect: test=flush_bound,seed=1 fails on release 1.0's RTL, as it must
   flush-census: the census finds the 522 cells that the ECO added
   slack-check: func/SS/setup meets: worst +37.0 ps, 0 endpoints below zero
   slack-check: func/FF/hold meets: worst +5.2 ps, 0 endpoints below zero
   scan-shift: PASS in 3.2 s (24 chains, 10526 flops, 583 shift cycles, 0 scan_out errors, 0 flop errors)

Release 1.1's sign-off failed only through the flush_order run, which fails
on review finding F1 (after the aborted flush, pick 2 goes to path 1). Bench
and gate-level runs were already on the pending list; coverage and mutants
cannot be measured while a run fails, and their rows were added to the pending
list after this run. No whole ``make signoff`` has run with those rows. A
sign-off of only the bench, coverage, mutants and gate-level checks, run with
the rows in place on the same ECO layout in the working build (DEF
``ba8bc4550769276d``), ended with all four open:

.. code-block:: text

   SIGNOFF PARTIAL txs_flush (not signed off): 0 passed; open: bench, coverage, mutants, gatesim

=================================== ================ ================
figure                              1.0              1.1
=================================== ================ ================
setup slack, SS                     +53.7 ps         +37.2 ps
hold slack, FF                      +5.2 ps          +5.2 ps
IR drop, VDD                        1.58%            1.58%
placed standard cells               60,620           61,107
ECO cells added / removed / resized --               522 / 35 / 0
nets routed again                   --               939
flush_bound worst flush             fails (no end)   307 cycles, bound 611
=================================== ================ ================

The own slack check reads +37.0 ps at SS where sign-off reads +37.2 ps. The
whole log is kept outside the repository; the lines above are taken from it.

The picture of this layout that stood here was replaced by that of the layout
with the fix of F1 (record m09), under the same name.
