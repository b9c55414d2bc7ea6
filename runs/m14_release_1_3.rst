m13 and m14: release 1.3 signed off
===================================

Release 1.3 recovers power and area on release 1.2's routed layout with a
physical ECO (``eco/power/power_eco.tcl``, three steps: pads, closure and
touch). The script of these runs keeps the clock nets' and the hold cells'
wires through each detailed route (review finding P4), repairs the slew and
load limits in RVT cells with 20% in hand, and ends with the touch step on the
extraction of the closure's layout (trials e21 to e27,
``e21_power_trials.rst``). No RTL or bench changes.

m13
---

m13 ran ``make signoff`` on a clean checkout of da1d877 (THREADS=8,
PNR_THREADS=8), from 15:46 to 17:02 by the machine's clock. It rebuilt
releases 1.0, 1.1 and 1.2 byte for byte, built release 1.3's ECO, signed it
off in full and ran every own check of release 1.3. The closure and touch
steps gave trial e25's and e27's step reports figure for figure, and the
change report and the frozen table equal e27's. Sign-off met every goal and
failed two checks, only because ``signoff/pending`` still held m12's two rows:

.. code-block:: text

   FAIL  placement    4 of 5 items passed, 83 s
           fail pending/taps: nothing fails under the pending row txs_power:placement:taps: remove the row
   FAIL  electrical   13 of 14 items passed, 534 s
           fail pending/*: nothing fails under the pending row txs_power:electrical:*: remove the row
   PASS  goals        19 of 19 items passed, 0 s
   SIGNOFF FAIL txs_power (not signed off): 27 passed; failed: placement, electrical; not applicable: antenna, rebuilt, levels, faults, record

The rows were removed (2010e05) and the run repeated as m14. Every own check
of m13 passed.

m14
---

m14 ran ``make signoff`` on a clean checkout of 1c4e6e2 (THREADS=8,
PNR_THREADS=8), from 17:02 to 18:03 by the machine's clock, and gave the same
layout as m13 (DEF ``4b02a5d5``).

.. code-block:: text

   build/pnr/txs_eco.def: OK
   build/pnr/txs_flush.def: OK
   build/pnr/txs_refill.def: OK
   wrote build/pnr/txs_power.def sha256=4b02a5d5f04b8a91b920eb8e146e82249c6c2b519c724185f475c196b5e31ef9
   PASS  placement    4 of 4 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 352 s
           lines: 99.572 % (at least 90), 1395 of 1401 covered
           branches: 98.887 % (at least 90), 533 of 539 covered
   PASS  electrical   13 of 13 items passed, 518 s
   PASS  slack        36 of 36 items passed, 531 s
   PASS  bench        17 of 17 items passed, 562 s
   PASS  frozen       11 of 11 items passed, 664 s
   PASS  lvs          7 of 7 items passed, 685 s
   PASS  routing      6 of 6 items passed, 936 s
   PASS  power        4 of 4 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  mutants      2 of 2 items passed, 1539 s
           all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 23 (all): txs_pathq.sv:386: bit 4 of 'blocks[p] + 8'(enq_hit[p])' stuck at 0
   PASS  clocks       13 of 13 items passed, 1915 s
   PASS  goals        19 of 19 items passed, 0 s
   SIGNOFF PASS txs_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The coverage and mutant lines are the items of those checks in sign-off's
report of the run (``report.json``), with the source path shortened.

Every own check passed: the frozen table equals the ECO's and an edited copy
fails; the census finds the 3,144 cells that the ECO added; the route slack on
OpenROAD's extraction meets in both modes at both corners (+21.9 ps setup at
SS in func); the clock checks (insertion 283.0 to 336.9 ps at SS, 171.6 to
204.4 ps at FF; skew 53.9 and 32.9 ps; gate share 92.8%; every enable met,
+571.2 ps setup and +103.2 ps hold at worst; SLVT 2.4%; clock slew); the scan
shift through 24 chains (10,559 flops, 583 cycles) and its three broken cases;
the four-state check on the RTL and the netlist at three reset phases and its
broken case; the views with their read-backs and broken cases; the clock tree
report; and the wrong checksum fails.

Figures before and after
------------------------

Every figure below is sign-off's (m10 for release 1.2, m14 for 1.3) unless it
names an own check.

=================================== ================= ==================
figure                              1.2 (m10)         1.3 (m14)
=================================== ================= ==================
logic power (power_mw less          15.311 mW         13.773 mW
macro_power_mw)                                       (-10.05%)
power_mw                            67.420 mW         65.882 mW
clock / sequential / combinational  3.631 / 7.638 /   3.360 / 7.293 /
                                    4.042 mW          3.120 mW
internal / switching / leakage      25.703 / 5.329 /  24.437 / 5.117 /
                                    1.388 mW          1.328 mW
``cell_area_um2``                   8,917.49 um2      8,395.86 um2 (-5.8%)
placed standard cells               61,397            56,768
setup slack at SS, func / shift     +56.2 / +1044.3   +22.3 / +1041.1 ps
hold slack at FF, func / shift      +3.4 / +3.4 ps    +8.0 / +8.0 ps
hold slack at SS                    +17.9 ps          +25.6 ps
core_clk insertion at SS (own)      285.0-315.9 ps    283.0-336.9 ps
core_clk skew (sign-off)            30.8 ps           53.8 ps
static IR drop                      1.58%             1.58%
utilization                         59.1%             57.6%
ECO: added / removed / resized /    117 / 1 / 0 / 0   3,144 / 7,773 /
moved (own report)                                    39,608 / 102
nets routed again (sign-off)        347               39,373
clock nets drawn again (own)        --                390 of 473
lines / branches covered            99.6% / 98.9%     99.6% / 98.9%
mutants caught, all / control       96.7% / 100%      96.7% / 100%
sign-off                            SIGNOFF PASS      SIGNOFF PASS
=================================== ================= ==================

What the runs did not settle
----------------------------

- The clock of the bank regions is 15 to 18 ps later than in m12: the held
  clock nets with a non-default spacing rule gained 40 to 60% of capacitance
  from new neighbours (review finding P6). The skew at SS is 53.9 ps and the
  late arrival exceeds 350 ps at 1,015 core_clk pins (362.8 ps at worst);
  the clock checks judge the midpoint (336.9 ps at most), and P3 stays open.
- The power goal is met by 7 uW (13.773 against at most 13.780 mW).

The whole logs are kept outside the repository; the lines above are taken from
them.
