m15 to m17: release 1.4 signed off
==================================

Release 1.4 repairs release 1.3's clock wiring with a physical ECO on release
1.3's routed database (plan, Clock repair; review table, release 1.4). The
measurement that led to it is in run record c04. No RTL or bench changes.

Probes and trials
-----------------

All ran on copies of run m14's release 1.3 database, at eight threads, and
were measured on OpenROAD's extraction of their DEFs with
``eco/power/trial.mk`` and the project's clock checks.

- q1: a detailed route of release 1.3's layout with every net that has a rule
  left an ordinary net and nothing taken off. The router reported the rule's
  spacing broken at 704 places and wrote those wires as taper (0 violations).
- q2: the 520 nets that ``eco/clock/ndr_spacing.py`` finds inside a rule's
  spacing taken off and routed again, the ruled nets ordinary. No wire inside
  a rule's spacing, 11 ruled nets redrawn near pins, late arrival 345.9 ps,
  skew 41.5 ps, logic power 13.756 mW, but hold +1.7 ps at FF at the bank
  SRAMs' data inputs.
- t1 and t2: the ECO of a7e95cf (respace, then the touch step with the ruled
  nets ordinary). Both gave DEF ``97c6f2b5``. The review found that the touch
  step's route had redrawn ``clk_pad7090`` with 26 um of taper (K1).
- t3: the ECO of 98e15aa (respace, touch with every clock net held, respace
  again) at the make rules' settings. DEF ``28fcaa39``: no wire inside a
  rule's spacing, no new taper, the trunk as in release 1.3, late arrival
  346.6 ps, skew 41.9 ps, setup +24.7 ps, hold +8.1 ps at FF, logic power
  13.757 mW. The touch step added 47 hold cells and one design-rule buffer
  (RVT), resized 5 cells and moved 10, and the second respace step routed
  109 nets again.

t3 against release 1.3, on OpenROAD's extraction as sign-off extracts:

================================== =============== ===============
figure                             release 1.3     trial t3
================================== =============== ===============
late arrival at SS, latest pin     362.8 ps        346.6 ps
pins over 350 ps late              1,015           0
core_clk skew at SS (own check)    53.9 ps         41.9 ps
setup at SS, func                  +22.3 ps        +24.7 ps
hold at FF, func / shift           +8.0 / +8.0 ps  +8.1 / +8.4 ps
logic power                        13.773 mW       13.757 mW
``cell_area_um2``                  8,395.9 um2     8,399.4 um2
wires inside a rule's spacing      1,379           0
================================== =============== ===============

Two earlier probes of review finding P6, on the pads step of release 1.3
(p1, special shapes widened by the rule's spacing, and p2, routing
obstructions of that width), left router violations and were not repeated
(review table, release 1.3).

Release runs
------------

m15 ran ``make signoff`` on a clean checkout of 47b15ee (t1's ECO) from 19:47.
It rebuilt releases 1.0 to 1.3 byte for byte and gave t1's DEF. Sign-off of
release 1.4 met all 20 goals (logic power 13.759 mW, skew 41.8 ps, setup
+24.7 ps, hold +8.3 ps) and failed one check, because the frozen table listed
three cells that the ECO resized in place, which sign-off counts as no change:

.. code-block:: text

   FAIL  frozen       10 of 11 items passed, 282 s
           fail listed: 3 frozen.except names that match no change: _085057_, power_hold1125, power_hold1859
   SIGNOFF FAIL txs_clock (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every own check of m15 passed. m16 started at 98e15aa with the same table and
was stopped after six minutes, in synthesis, once m15's failure was read. The
table now lists only the moved cells (3028c8a).

m17 ran ``make signoff`` on a clean checkout of 3028c8a (THREADS=8,
PNR_THREADS=8) from 20:25 to 21:24 by the machine's clock. It rebuilt
releases 1.0, 1.1, 1.2 and 1.3 byte for byte against their checksums, built
release 1.4's ECO (DEF ``28fcaa39``, equal to t3's), signed it off in full and
ran every own check:

.. code-block:: text

   build/pnr/txs_eco.def: OK
   build/pnr/txs_flush.def: OK
   build/pnr/txs_refill.def: OK
   build/pnr/txs_power.def: OK
   PASS  frozen       11 of 11 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 741 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  mutants      2 of 2 items passed, 1484 s
           note: survivor 23 (all): txs_pathq.sv:386: bit 4 of 'blocks[p] + 8'(enq_hit[p])' stuck at 0 ...
   PASS  clocks       13 of 13 items passed, 1675 s
   PASS  goals        20 of 20 items passed, 0 s
   SIGNOFF PASS txs_clock: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage: lines 99.572% (1,395 of 1,401), branches 98.887% (533 of 539).
Mutants: 29 of 30 caught (96.7%), control 20 of 20 (100%); the survivor is
the path queues' last-head test (review finding T2). Sign-off's routing check
notes that it holds nets with a rule to the LEF's spacing, not to the rule's,
so the rule's spacing rests on the project's ``clock-spacing`` check.

The own checks, all passed: the frozen table equals the ECO's and an edited
one fails; the census finds the 48 cells that the ECO added and fails the bad
layout; route slack (+22.6 ps setup at SS and +8.1 ps hold at FF on the
router's view); clock checks (insertion, skew, late arrival, gate share,
enables, utilization, SLVT share, clock-path slew); scan shift through all 24
chains with three broken chain files failing; the four-state reset check at
three phases on RTL and netlist, with its broken case; hand-off views written
and read back with their broken cases; the clock tree report; the spacing
check, with release 1.3's layout and the taper case failing; the wrong
checksum case.

``make clockfix-table clockfix-table-case`` was not part of 3028c8a's release
targets. It ran afterwards on m17's build from a checkout of 948e806, which
adds only that target. Its table, release 1.3 against release 1.4:

   ======================================== ================= ========================= ========================= =====================
   figure                                   limit or goal     release 1.3               release 1.4               change
   ======================================== ================= ========================= ========================= =====================
   egress throughput, sustained workload    >= 80 Gbps        109.05 Gbps               109.05 Gbps               +0.00 Gbps
   lowest egress words per cycle            >= 0.99           1.000                     1.000                     +0.000
   header latency, last beat to header      <= 14 cycles      12                        12                        +0
   credit latency, grant to pick            <= 5 cycles       5                         5                         +0
   flush of B blocks, any traffic, cycles   <= 4B + 1         307 (bound 611)           307 (bound 611)           +0
   enabled words a cycle while it waits     >= 0.75           0.756                     0.756                     +0.000
   top / weight-4 share, cleared flushes    1.000 / 0.800     1.000 / 0.800             1.000 / 0.800             +0.000 / +0.000
   RTL lines / branches covered             >= 90%            not in the record         99.6% / 98.9%             --
   mutants caught, all / control            85% / 70%         not in the record         96.7% / 100.0%            --
   logic power at the workload              <= 13.780 mW      13.773 mW                 13.758 mW                 -0.015 mW (-0.11%)
   standard-cell area (cell_area_um2)       <= 8,560.8 um2    8,395.9 um2               8,399.4 um2               +3.6 um2 (+0.04%)
   setup slack, worst mode and corner       >= +20 ps at SS   +22.3 ps                  +24.7 ps                  +2.4 ps
   hold slack, worst mode and corner        >= +5 ps at FF    +8.0 ps                   +8.1 ps                   +0.1 ps
   core_clk insertion delay at SS, midpoint reported          283.0-336.9               280.4-322.3               -2.6 ps / -14.6 ps
   core_clk late arrival at SS, worst pin   <= 350 ps         362.8 ps, 1,015 pins over 346.6 ps, 0 pins over     -16.2 ps, -1,015 pins
   core_clk skew at SS, SRAM pins included  <= 80 ps          53.9 ps                   41.9 ps                   -12.0 ps
   core_clk skew in sign-off                <= 80 ps; 1.4: 45 not in the record         41.8 ps                   --
   flops behind the regional gates          >= 85%            92.8%                     92.8%                     +0.0%
   gate enables, worst setup / hold (ps)    >= 0              +571.2/+103.2             +571.9/+102.3             +0.7 / -0.8
   SLVT share of instances                  <= 32%            2.4%                      2.4%                      +0.0%
   static IR drop, worst rail               <= 3%             not in the record         1.58%                     --
   router violations, DRC, LVS              0, clean          not in the record         0, DRC 0, LVS pass        --
   slew and load limits                     met               not in the record         met                       --
   taps within 30 um of every cell          met               not in the record         met                       --
   placed standard cells                    --                56,768                    56,816                    +48
   scan shift, 24 chains; reset X check     pass              not in the record         judged by clockfix-checks --
   hand-off views read back                 pass              not in the record         judged by clockfix-checks --
   ECO: cells added / removed / resized     --                3,144 / 7,773 / 39,608    48 / 0 / 5                --
   sign-off                                 SIGNOFF PASS      not in the record         SIGNOFF PASS              --
   ======================================== ================= ========================= ========================= =====================

What the ECO changed:

   ================================================= ===== ========================================================================
   change                                            count detail
   ================================================= ===== ========================================================================
   cells added                                       48    BUFx2_ASAP7_75t_R 48
   cells removed                                     0
   cells resized                                     5     1 of them threshold swaps
   cells moved                                       10
   fill and decap cells removed under new cells      79
   nets taken off and routed again, respace step     520   flow variant clock_respace, nets without wires before its detailed route
   nets taken off and routed again, clock_touch step 120   flow variant clock_touch, nets without wires before its detailed route
   nets taken off and routed again, respace step     109   flow variant clock, nets without wires before its detailed route
   nets routed again, all steps                      749
   clock nets drawn again                            29    of 473 clock nets
   ================================================= ===== ========================================================================

Clock capacitance by class (fF), and the nets of each class with other nets'
wires inside their rule's spacing:

   ======== ======================= ==== ================================================ ============== ============== ====== ====================== ======================
   clock    class                   nets rules (nets)                                     release 1.3 fF release 1.4 fF change in spacing release 1.3 in spacing release 1.4
   ======== ======================= ==== ================================================ ============== ============== ====== ====================== ======================
   core_clk trunk                   5    none 2, clk_trunk 3                              57.2           56.3           -1.5%  0                      0
   core_clk branches                24   none 24                                          2.3            2.4            +2.8%  0                      0
   core_clk gate outputs and clones 13   CTS_NDR_0 13                                     79.9           61.5           -23.0% 13                     0
   core_clk SRAM clock nets         38   CTS_NDR_0 28, clk_sram 10                        114.2          112.9          -1.2%  22                     0
   core_clk upper tree levels       45   none 22, CTS_NDR_0 23                            413.8          389.5          -5.9%  13                     0
   core_clk leaf nets               349  none 349                                         1567.4         1578.0         +0.7%  0                      0
   core_clk all nets                474  none 397, CTS_NDR_0 64, clk_sram 10, clk_trunk 3 2234.8         2200.6         -1.5%  48                     0
   ring_clk trunk                   9    none 1, CTS_NDR_0 8                              6.7            6.2            -6.7%  5                      0
   ring_clk upper tree levels       6    none 5, CTS_NDR_0 1                              35.8           27.9           -22.1% 1                      0
   ring_clk leaf nets               12   none 12                                          25.9           25.9           +0.0%  0                      0
   ring_clk all nets                27   none 18, CTS_NDR_0 9                             68.4           60.0           -12.2% 6                      0
   ======== ======================= ==== ================================================ ============== ============== ====== ====================== ======================

The late arrival by region at SS (func judged, scan_clk in shift reported):
bank0 346.6 ps, bank1 342.5, framer 323.8, ingress 329.4, sched 334.1,
ungated 326.7; in shift 367.3 ps at most, 1,279 pins over 350 ps.

.. figure:: m17_bank_clock_wires.png

   Release 1.4 (run m17), the window of ``c04_bank_clock_wires.png``: M4, x
   140.4 to 146.4 um and y 35.1 to 38.1 um. Clock nets with a rule are red
   with their rule's spacing in pink, other wires grey; no wire of another net
   reaches into the spacing.

Failed or not checked
---------------------

- m15 failed the frozen check (above); m16 was stopped.
- m18, ``make signoff-all`` on a clean checkout of 6e2ceb4 from 21:29, was
  stopped at 22:06 in release 1.0's sign-off (every check that had ended had
  passed), since it could not end within the session. In its place, on m17's
  build at 6d20cd2: sign-off of release 1.3 (``signoff run
  signoff/txs_power.toml``, its own output folder) gave SIGNOFF PASS, 30
  checks with the record compared, with ``signoff/pending`` holding the
  ``own:txs_power:late-arrival`` row, which sign-off does not read; and
  release 1.3's clock checks through make with ``CLOCK_PENDING_KEY=txs_power``
  listed the two bank regions' misses and ended ``late: OPEN``, exit 0. The
  rest of ``make signoff-all`` (releases 1.0 to 1.2 and 1.4 in full, release
  1.3's other own checks in that target) has not run with release 1.4.
  Release 1.3's late arrival in the README comes from run m14's clock tables,
  and that of releases 1.0 and 1.1 from the late check on m14's rebuilt
  layouts.
- The before-and-after table ran after the release run, at 948e806, on its
  build.
- Shift mode's late arrival is reported, not judged (review finding K5).
- The trial power script's chain through a new cell ahead of an older hold
  cell has no case (K4).
