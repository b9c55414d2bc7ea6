m20: release 1.5, the 1 GHz grade
=================================

Run m20 was ``make signoff`` on a clean checkout of 2eadfe2 at eight threads (02:30 to 04:05).
It rebuilt releases 1.0 to 1.4 and held each DEF to its committed checksum, built release 1.5
through the whole flow and its physical steps (``make grade-eco``), signed it off with
``signoff/txs_1g.toml`` and ran the grade's own checks (``make grade-checks``).

.. code-block:: text

   build/pnr/txs_eco.def: OK
   build/pnr/txs_flush.def: OK
   build/pnr/txs_refill.def: OK
   build/pnr/txs_power.def: OK
   build/pnr/txs_clock.def: OK

Every stage of release 1.5 gave the working build's layout again (``txs_eco.def``
``b9b86467``, the pads and closure steps, ``txs_power.def`` ``0c0182e5``), and the final DEF is
``92f3e982``, trial g07's. Releases 1.3 and 1.4 ran the changed step script with none of the
grade's settings and came out byte for byte as before.

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  crossings    6 of 6 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  macros       11 of 11 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 542 s
   PASS  parasitics   3 of 3 items passed, 565 s
   PASS  electrical   13 of 13 items passed, 565 s
   PASS  slack        36 of 36 items passed, 571 s
   PASS  corners      11 of 11 items passed, 571 s
   PASS  bench        17 of 17 items passed, 758 s
   PASS  coverage     3 of 3 items passed, 894 s
   PASS  rtl          7 of 7 items passed, 969 s
   PASS  routing      6 of 6 items passed, 1008 s
   PASS  power        4 of 4 items passed, 1142 s
   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  exceptions   3 of 3 items passed, 1893 s
   PASS  clocks       13 of 13 items passed, 1894 s
   PASS  constrained  19 of 19 items passed, 1894 s
   PASS  sdc          24 of 24 items passed, 1895 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        21 of 21 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txs_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The coverage and mutant lines:

.. code-block:: text

   lines     99.429 % (at least 90), 1393 of 1401 covered
   branches  98.701 % (at least 90), 532 of 539 covered
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   survivor 23 (all): txs_pathq.sv:386: bit 4 of 'blocks[p] + 8'(enq_hit[p])' stuck at 0 in
     'blocks[p] + 8'(enq_hit[p]) <= 8'(count_kept)', in the logic of u_pathq.next0_valid

The survivor is release 1.4's (review finding T2). The bench runs at the design file's period,
1.000 ns, and leaves two lines and one branch of the classifier and ring node uncovered that it
covers at 1.111 ns. The rtl check proved all but 7 of 33,247 compare points and ran the rest
(``u_freelist.free_blocks``) over 20,000 random cycles, as for release 1.4.

The 21 goals, with the figures of the run:

===================================== ============== ============
goal                                  bound          m20
===================================== ============== ============
``period_ns``                         <= 1.000       1.000
``setup_slack_func_SS_ns``            >= 0.010       0.0220
``setup_slack_shift_SS_ns``           >= 0.010       0.8996
``hold_slack_func_FF_ns``             >= 0.005       0.0056
``hold_slack_shift_FF_ns``            >= 0.005       0.0056
``clock_skew_ns``                     <= 0.045       0.0352
``logic_power_mw``                    <= 17.01       15.291
``cell_area_um2``                     <= 9,630.89    8,633.14
bench goals (workload, latency,       locked and     met: 121.25 Gbps, 1.0 words a
flush, refill)                        release 1.2's  cycle, 12 and 5 cycles, flush
                                                     307 of 639, 0.756, 1.0 / 0.8
die area                              36,300-36,310  36,304.3
===================================== ============== ============

Own checks
----------

Every own check of ``grade-checks`` passed but one: the floorplan check, the cell census of the
flow's stages, the census of the power and clock steps against their reports (5,089 and 184
cells added) with their bad cases, route slack on OpenROAD's extraction (+21.7 ps setup at SS,
+5.7 ps hold at FF), the clock checks (late arrival 345.6 ps with no pin over, skew 35.2 ps,
gate share 92.8%, enables +445.2 / +95.3 ps, SLVT 2.3%, utilization 58.2%), scan shift through
24 chains with its three broken cases, the four-state check with its case, the views with their
read-backs and six broken cases, the clock tree report and the picture, and the spacing
check's two bad layouts (release 1.3's and a taper case). The spacing check itself failed:

.. code-block:: text

   ndr_spacing: FAIL: _011718_ (CTS_NDR_0) has 14.7 um of wire written as taper against 0.3 um on build/grade/pnr/txs_eco.def
   ndr_spacing: FAIL: clk_branch_sram8047 (CTS_NDR_0) has 3.3 um of wire written as taper against 0.1 um on build/grade/pnr/txs_eco.def
   ndr_spacing: FAIL: clk_pad8060 (CTS_NDR_0) has 57.1 um of wire written as taper against 0.2 um on build/grade/pnr/txs_eco.def
   ndr_spacing: FAIL: clk_pad8087 (CTS_NDR_0) has 1.3 um of wire written as taper against 0.2 um on build/grade/pnr/txs_eco.def
   ndr_spacing: FAIL: clknet_1_0__f__011718_ (CTS_NDR_0) has 6.5 um of wire written as taper against 1.1 um on build/grade/pnr/txs_eco.def
   ndr_spacing: FAIL: clknet_1_1__f__011718_ (CTS_NDR_0) has 3.1 um of wire written as taper against 0.2 um on build/grade/pnr/txs_eco.def
   ndr_spacing: FAIL: clk_trunk_west8034 (clk_trunk) is routed otherwise than on build/grade/pnr/txs_power.def

No wire lies inside a rule's spacing. The taper comes from routes that redraw a ruled net beside
the nets they route (review finding K1): two of the nets already had it after the pads step,
whose route redraws the nets at the leaf buffers it sizes down, and the respace steps added the
rest. The first respace step moved the west trunk near one branch (run record g02 to g07). With
that failure the target ended "signoff: a step above failed".

Failing classes at 1,000 ps, before and after
---------------------------------------------

Release 1.4's layout timed at 1,000 ps (run g01) against release 1.5's (this run), each on its
sign-off's SS extraction with ``make -f grade/measure.mk`` and ``grade/classes.py``. Release
1.5 has no endpoint under +10 ps, so its layout was taken to +60 ps (``MEASURE_MARGIN=60``) to
give each class's worst path.

===================== ======================= ======================================
class                 1.4 at 1,000 ps (g01):  1.5 (m20): failing, under +10 ps, under
                      failing, under +10 ps,  +60 ps, worst (ps), stages
                      worst (ps)
===================== ======================= ======================================
pick loop             386, 465, -86.3         0, 0, 175, +22.0, 21
NEXT read address     7, 7, -84.7             0, 0, 7, +23.2, 26
other SRAM inputs     18, 18, -74.0           0, 0, 17, +24.2, 18
ingress input paths   0, 0, --                0, 0, 0, --
ingress ready outputs 2, 2, -26.7             0, 0, 0, --
egress outputs        6, 16, -33.2            0, 0, 0, --
credit grant inputs   0, 0, --                0, 0, 0, --
gate enables          3, 3, -79.1             0, 0, 2, +24.0, 21
the rest              668, 915, -82.3         0, 0, 329, +22.1, 24
===================== ======================= ======================================

The port classes have nothing within +60 ps in release 1.5; sign-off gives their worst at
+75.5 ps (``eg_*``) and +90.4 ps (``in_*`` inputs). The pick loop's worst path is 21 stages
(13 SLVT, 9 LVT) against 28 on release 1.4's layout.

What failed or went unchecked
-----------------------------

- ``clock-spacing`` failed as above, and ``make signoff`` ended failed on it.
- ``make signoff-all`` was not run; it has never run to its end over every release (run m19).
- Releases 1.0 to 1.4 were held to their checksums only, not signed off again.
- The DRC deck ran on 76 of the die's 378 windows, as for every release.
