m06: the release target at 88c15c8
==================================

``make signoff THREADS=8 PNR_THREADS=8`` on a clean checkout of 88c15c8, the
last commit of release 1.0, with an empty build folder of its own. It is the
first whole release run after the two build-file changes that followed m05
(the corner's Liberty in one procedure, and the ECO stage's parasitics from the
flow's own extraction rule).

The run gave SIGNOFF PASS and every own check passed. The layout is byte for
byte m04's and m05's: the ECO stage's DEF has the SHA-256
``beb0a331c812ea9b``. The sign-off record (``runs/signoff.csv``), the clock
tree report and the floorplan picture that the run rewrote equal the committed
ones, so the checkout had no changes at the end.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 461 s
   PASS  ir           2 of 2 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1892 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack-check: shift/FF/hold meets: worst +0.9 ps, 0 endpoints below zero
   insertion: PASS
   skew: PASS
   scan-shift: PASS in 6.1 s (24 chains, 10523 flops, 583 shift cycles, 0 scan_out errors, 0 flop errors)

The figures are m04's (setup +53.7 ps at SS, hold +5.2 ps at FF, IR 1.58%,
insertion 284.9 to 315.9 ps, skew 31.0 ps, 60,620 placed standard cells). The
run took 144 minutes, from 12:49 to 15:13, while other jobs shared the
machine; sign-off alone took 38 minutes of it. The DEF's checksum is kept in
``runs/release-1.0.sha256``, which the release target now checks.
