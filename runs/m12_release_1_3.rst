m12: release 1.3, the power and area recovery
=============================================

Release 1.3 recovers power and area on release 1.2's routed layout with a
physical ECO (``eco/power/power_eco.tcl``, two steps, trials e03 to e16 in
``e03_power_trials.rst``). No RTL or bench changes.

m12
---

m12 ran ``make signoff`` on a clean checkout of e91717b (THREADS=8,
PNR_THREADS=8), from 10:47 to 12:04 by the machine's clock. It rebuilt
releases 1.0, 1.1 and 1.2 byte for byte, built release 1.3's ECO, signed it
off in full and ran every own check of release 1.3. The ECO gave the DEF of
trial e16 (``33a74f14``), so the committed frozen table, which came from e16,
was this ECO's.

.. code-block:: text

   build/pnr/txs_eco.def: OK
   build/pnr/txs_flush.def: OK
   build/pnr/txs_refill.def: OK
   wrote build/pnr/txs_power.def sha256=33a74f14fd65ee8ca10151765f25e34b85f770ebeadaaeabbd34a76a39fe06ff
   FAIL  placement    3 of 4 items passed, 88 s
           fail taps: 99.738 um (at most 30), from FILLER_133_2301 at (125.604, 37.26) to a tap; 5068 cells are too far
   FAIL  electrical   3 of 13 items passed, 611 s
           fail slew/func/SS: 524 pins over; worst power_hold1992/Y 0.6175 ns (at most 0.32), power_hold1988/Y 0.605 ns (at most 0.32)
           fail capacitance/func/SS: 5 pins over; worst power_hold1992/Y 26.29 fF (at most 23.04), power_hold1988/Y 25.79 fF (at most 23.04)
           fail slew/func/TT: 15 pins over; worst power_hold1992/Y 0.3882 ns (at most 0.32), power_hold1988/Y 0.3802 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 625 s
   PASS  coverage     3 of 3 items passed, 669 s
           lines: 99.572 % (at least 90), 1395 of 1401 covered
           branches: 98.887 % (at least 90), 533 of 539 covered
   PASS  frozen       11 of 11 items passed, 794 s
   PASS  bench        17 of 17 items passed, 1008 s
   PASS  power        4 of 4 items passed, 1320 s
   PASS  rtl          7 of 7 items passed, 1471 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  gatesim      24 of 24 items passed, 1773 s
   PASS  drc          3 of 3 items passed, 2188 s
   PASS  mutants      2 of 2 items passed, 2264 s
           all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 23 (all): txs_pathq.sv:386: bit 4 of 'blocks[p] + 8'(enq_hit[p])' stuck at 0
   PASS  goals        19 of 19 items passed, 0 s
   SIGNOFF FAIL txs_power (not signed off): 27 passed; failed: placement, electrical; not applicable: antenna, rebuilt, levels, faults, record

The electrical lines for FF and for shift mode repeat those above (five pins
over the load limit at every corner, 524 and 15 pins over the slew limit at SS
and TT). Every own check passed: the frozen table equals the ECO's, the census
finds the 2,909 cells that the ECO added, the route slack on the router's
extraction meets in both modes at both corners (+23.2 ps setup at SS, +11.5 ps
hold at FF), the clock checks, the scan shift through 24 chains and its three
broken cases, the four-state check on the RTL and the netlist, the views with
their read-backs and broken cases, and the clock tree report.

Causes
------

Taps. The repairs of both steps move released cells to make room for new
ones, and the taps went with them: 149 of the 2,896 moved, some to other rows,
and row 133 kept one tap of five. The trials compared placement only through
the frozen table, which leaves taps out since sign-off compares none, and no
trial ran sign-off's placement check. The fix puts every tap back in its
released place and orientation, fixed, before the new, resized and moved
cells are legalized.

Slew and load. The pads step pads hold with the kit's hold cells alone, and a
hold cell sometimes ends up driving a long wire or several loads: 524 pins
over the 320 ps slew limit at SS. No step of the ECO repaired the design
rules, and the trials timed only setup and hold. The fix runs the flow's
design rule repair at the start of the closure step, on the extraction of the
pads step's layout, before its setup and hold repair.

After m12: trials e17 to e20
----------------------------

e17 ran the script with both fixes (b5993f6) in the working build, both steps
at the make rules' margins, and was measured as the trials before it (DEF,
OpenROAD's extraction, ``flow/route_slack.tcl``, and the power step re-done
with the scratch copy of ``eco/power/trial_power.tcl``). Every tap stands
where release 1.2 has it. OpenROAD's report at SS
(``report_check_types -max_slew -max_capacitance -violators``) lists 31 hold
cell outputs over the slew limit and none over the load limit; this record
first said none, read from that report before it had ended (trials e21 to e27,
``e21_power_trials.rst``, found the cause). The closure
step's design rule repair resized 482 cells and added 18 buffers for 496 slew
and 13 load violations. Logic power is 13.765 mW (-10.1%), cell area
8,389.8 um2, setup +23.2 ps at SS. But hold at FF fell to -4.3 ps at ten
SRAM data inputs of banks 4 and 5, which the closure step had read at
+8.2 ps: its routing took the wires off SRAM clock nets that no change
touched and drew them again (review finding P4), and those SRAMs now clock
later.

e18 and e19 ran the closure's work a third time on the extraction of e17's
layout. With an 8 ps hold margin (e18) the step read +8.1 ps and the routed
layout gave +2.6 ps. With 14 ps (e19) it read +14.1 ps and the layout gave
+4.5 ps of hold and -7.8 ps of setup at two ends. Each routing pass moves the
SRAM clock nets again, so the step does not converge, and it was dropped.
e20 took e17's pads step and a closure that kept 12 ps more hold in hand at
the SRAM inputs (an added hold uncertainty on the SRAM clock pins in the
step's session only). It inserted 608 hold cells where e17's closure had 173,
and the routed layout gave +2.4 ps of hold at FF (bank 6) and -4.8 ps of setup
at an ingress register, with 752 global-route edges over capacity against
340. The extra margin moved more wires, and with them the SRAM clocks again,
so it was not kept. The next fix is to keep the wires of the clock nets
through the ECO's routing (P4). The committed script is e17's (frozen table from e17's
report); it has not been through a release run.

Figures before and after
------------------------

Every figure below is sign-off's (m10 for release 1.2, m12 for 1.3) unless it
names an own check.

=================================== ================= ==================
figure                              1.2 (m10)         1.3 (m12)
=================================== ================= ==================
logic power (power_mw less          15.311 mW         13.725 mW (-10.4%)
macro_power_mw)
power_mw                            67.420 mW         65.833 mW
clock / sequential / combinational  3.631 / 7.638 /   3.342 / 7.317 /
                                    4.042 mW          3.066 mW
``cell_area_um2``                   8,917.49 um2      8,369.31 um2 (-6.1%)
placed standard cells               61,397            56,533
setup slack at SS, func / shift     +56.2 / +1044.3   +23.6 / +1039.6 ps
hold slack at FF, func / shift      +3.4 / +3.4 ps    +11.5 / +11.5 ps
hold slack at SS                    +17.9 ps          +35.9 ps
core_clk insertion at SS (own)      285.0-315.9 ps    280.6-321.1 ps
core_clk skew (sign-off)            30.8 ps           40.4 ps
static IR drop                      1.58%             1.58%
utilization                         59.1%             57.5%
ECO: added / removed / resized /    117 / 1 / 0 / 0   2,909 / 7,773 /
moved (own report)                                    39,582 / 249
nets routed again (sign-off)        347               39,074
lines / branches covered            99.6% / 98.9%     99.6% / 98.9%
mutants caught, all / control       96.7% / 100%      96.7% / 100%
sign-off                            SIGNOFF PASS      SIGNOFF FAIL
                                                      (placement,
                                                      electrical)
=================================== ================= ==================

The whole logs are kept outside the repository; the lines above are taken from
them.
