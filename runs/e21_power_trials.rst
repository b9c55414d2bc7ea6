e21 to e27: the power ECO with held clock wires and a touch step
================================================================

What was run
------------

Each trial ran ``eco/power/power_eco.tcl`` step by step in a scratch build from
release 1.2's routed layout of the working build, at eight threads, with the
make rules' margins (hold 8 ps, recovery 25 ps, pads setup 20 ps, closure
setup 23 ps) unless a row says otherwise. e22 to e27 reuse e21's pads step.
Its cells and wires are the same under the later script (its hold cells are
new and have no wires when the routing starts, and its held clock nets are the
same), but not their names: e21's script numbered the shift mode's hold cells
from twice the count of the functional mode's (``power_hold5237`` on), since it
counted a dictionary's keys and values, and the later script numbers them on
from the functional mode's (``power_hold2619`` on). Run m13 built the pads step
with the later script, and its closure and touch steps gave e25's and e27's
reports figure for figure, and its change report e27's. Each layout
was measured as e17 was (``runs/m12_release_1_3.rst``): its DEF written, OpenROAD's
extraction, ``flow/route_slack.tcl`` for both modes at SS and FF, logic power
and cell area by the scratch copy of ``eco/power/trial_power.tcl``, and
OpenROAD's ``report_check_types -max_slew -max_capacitance -violators`` at SS
(FF and TT for e27). Sign-off, the clock checks, IR drop, DRC and scan shift
were not run on trials. The tap positions of e27 were compared with release
1.2's DEF: none of the 2,896 moved.

Cause
-----

Trial e17 left ten SRAM data inputs 4.3 ps short of hold at FF because the
closure's detailed route drew SRAM clock nets again (review finding P4). The
script now turns every clock net that keeps its wire into a special net with
special wires of the same shapes before each detailed route, sets its own wire
aside, and puts it back afterwards. The router then treats those shapes as
fixed metal. A check run on e17's closure database (hold, route, restore, DEF
compared with the input) routed with 0 violations in 64 s and gave every held
clock net its input wiring back.

Trials
------

===== ======================================================= ======== ======= ========= ========= ==========
trial change                                                  setup SS hold FF logic mW  area um2  slew over
                                                              ps       func ps                     at SS
===== ======================================================= ======== ======= ========= ========= ==========
e21   clock nets held in both steps; closure                  +21.1    +1.4    13.775    8,388.7   20
e21   and a touch step: hold to 8 ps on the closure's         +21.2    +7.5    13.777    8,389.8   21
      extraction
e22   e21's pads; closure's limit repair in RVT only          +21.4    +3.7    13.750    8,381.3   16
e22   and the touch step of e21                               +21.2    +8.2    13.752    8,382.3   17
e22   and a touch step that repairs the limits first          +21.3    +6.0    13.752    8,382.9   4
e23   e21's pads; closure keeps 20% of the limits in hand     +19.3    +5.2    13.769    8,392.9
e23   and a touch step with limits (20%) and hold             +19.4    +7.5    13.771    8,395.6
e24   e21's pads; hold cells' nets held as well, no margin    +22.6    +3.4    13.752    8,381.3   42
e24   and a touch step with limits (no margin) and hold       +22.5    +4.7    13.755    8,383.5   7
e25   e21's pads; hold cells' nets held, 20% margin           +18.9    +4.6    13.769    8,392.9
e25   and a touch step with limits, setup to 21 ps, hold      +20.2    +7.7    13.773    8,395.8   0
e26   e24's closure; touch with 20% margin, setup to 21 ps    +20.9    +5.4    13.767    8,394.0
e27   e25's closure; touch with setup to 22 ps                +22.3    +8.0    13.772    8,395.9   0
===== ======================================================= ======== ======= ========= ========= ==========

Hold in shift mode at FF was +8.4 ps in every trial, and setup at FF and hold
at SS stayed far from their limits. A blank slew column was not measured.

Reading
-------

- Held clock nets (e21): the closure's hold at FF came out 6.8 ps under its
  own reading (+8.2 to +1.4 ps) instead of 12.5 ps in e17, and no SRAM clock or
  trunk net is drawn again. The rest of the gap is at SRAM data inputs whose
  hold cell the closure's limit repair had changed: ``power_hold1199`` went from
  HB1xp67 (71 ps) to BUFx2 in SLVT (18 ps), and the net that it drives to the
  SRAM pin was routed afresh and shorter than estimated. A touch step that
  pads hold once more on OpenROAD's extraction of the closure's layout closed
  it to +7.5 ps.
- RVT only in the limit repair (e22): it had made 387 hold cells SLVT
  buffers, which gave up their delay, and 173 hold buffers followed. In RVT the
  closure added 71 cells, and logic power fell by 25 uW.
- Slew: every layout so far had hold cells over the 320 ps slew limit at SS
  once routed, e17 among them (31 pins). Some were routed afresh and longer
  than estimated (``power_hold869``: 378 ps), others kept their wire and
  gained coupling from new neighbours (``power_hold1106``: the net's capacitance
  went from 8.5 to 14.4 fF with the same wire, 313 to 446 ps). A touch step
  that repairs the limits on the extraction mends what it sees but moves
  neighbours again (e22: 4 left, e24: 7). Keeping 20% of each limit in hand in
  both the closure and the touch step left none (e25, e27), and costs about
  18 uW.
- Holding the hold cells' nets as well (e24) spared setup (+22.6 ps at the
  closure against +21.4 ps in e22) and had no effect on slew, since the
  coupling comes from the nets drawn beside them.
- Setup: with 20% margin the closure changes more nets (2,130 routed again
  against 1,623) and loses 4.2 ps against its estimate (e25: +23.1 read,
  +18.9 routed). The touch step mends setup on the extraction; its own routing
  took 1.0 ps (e25) and 1.5 ps (e26), so its margin is 22 ps, 2 ps over the goal.
- A 20% margin in the touch step alone (e26) made it change 147 cells and
  route 631 nets, and its hold came out at +5.4 ps.

e27 is the script of 62a9817 at the make rules' margins (touch setup 22 ps,
limits 20%). It meets every goal of release 1.3 that a trial can measure:
logic power 13.772 mW (-10.05% against 15.311 mW; the goal is at most
13.780 mW), cell area 8,395.9 um2 (-5.8%), setup +22.3 ps at SS, hold +8.0
(func) and +8.4 ps (shift) at FF, no pin over the slew or load limit at SS, TT or
FF, no tap moved. The power margin is 8 uW. Its change report counts 390 of
the 473 clock nets drawn again against release 1.2, all of them nets at the
347 leaf buffers that the pads step sizes down (their input branches and
their leaves); no SRAM clock, branch or trunk net is among them.
