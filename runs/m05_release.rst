m05: the release target with the release bars at 91e27e2
=========================================================

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of 91e27e2, with an empty build folder of its own. The sign-off ran
with the release bars and compared its figures with the committed record of
m04. An earlier try at 090177b passed ``--record`` and ``--release`` together,
which sign-off refuses ("CI and releases compare figures with the record;
write it in a run of your own"), so the target now takes its flags.

The layout is byte for byte m04's (the ECO stage's DEF has the SHA-256
``beb0a331c812ea9b``), and the clock tree report and the floorplan picture
that the run rebuilt equal the committed ones.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 486 s
   PASS  ir           2 of 2 items passed, 1396 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack-check: shift/FF/hold meets: worst +0.9 ps, 0 endpoints below zero
   insertion: PASS
   skew: PASS
   scan-shift: PASS in 3.8 s (24 chains, 10523 flops, 583 shift cycles, 0 scan_out errors, 0 flop errors)
   views-check-netlist: PASS in 8.7 s ()

Every own check passed, the views were written and read back, and every
broken case failed as it must. The figures are those of m04.
