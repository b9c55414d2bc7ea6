r03b: power grid over the link memories
=======================================

Run r02 signed off with a static drop of 2.99% on VDD against the 3% limit. The IR check
judges the drop at the typical supply of 0.7 V, with the macros at their stated full load.
The worst point was not at the banks but at the link memories:

.. code-block:: text

   drop/VDD  2.9891 % (at most 3), 20.9 mV at u_linkmem.u_desc.u_regfile (215.416, 116.688)
   drop/VSS  2.121 % (at most 3), 14.8 mV at u_linkmem.u_next.u_regfile (227.032, 116.304)

The banks dropped 6 to 9 mV and the logic at most 9 mV, except just south of the link
memories, where it reached 15 mV. A link memory draws 1.5 mW on 8.4 x 33.6 um, which is about twice the
power density of a bank (4 mW on 16.7 x 84 um). Only one M5 strap pair every 5.4 um and an M6
strap of each net every 10.8 um cross it, and the nearest M7 straps of VDD lie 7 um west and
15 um east of u_desc (x = 208.55 and 230.15 um).

Cause
-----

We reran the sign-off's own IR script on the r02 layout with the resistance of one layer at a
time set to zero. The M5 and M6 straps between the memory and the M7 straps hold most of the
drop, M7 a quarter of it, and the vias, the M8 and M9 mesh and the cell rails very little:

=================== ================= =================
layer made ideal    worst VDD (mV)    worst VSS (mV)
=================== ================= =================
none (r02)          20.9              14.8
M5                  7.7               5.3
M6                  8.2               6.1
M7                  15.2              11.7
M1, V1 and M2       19.8              14.1
V4                  20.0              14.1
V5                  20.1              14.3
V6                  20.5              14.4
V7                  20.4              14.6
V8                  20.8              14.7
M8 or M9            20.9              14.8
=================== ================= =================

So the M4 pins meeting the M5 straps and the M8 to M9 vias are not the problem. The current
has too far to go sideways on the thin straps below M7.

Fix
---

The link memories now have a macro grid of their own with two M7 straps of each net over each
memory, at a pitch of half the memory's width (4.18 um), joined to the core's M6 straps below
and M8 straps above. The M6 to M7 vias keep the core's cut pitch of 0.078 um, and the layout
has the same via definitions as r02. The macro grid replaces the core's M7 straps over the
memories and their 1 um halo, so the core's VSS strap at x = 219.35 um now ends at y = 90.55 um
and the VDD strap at x = 230.15 um at y = 93.8 um. M5, M6, M8 and M9 are unchanged, and so is
everything over the bank row.

Each candidate was judged by rebuilding the grid of the r02 layout from the grid script,
with the signal wiring left as it was, and running the sign-off's IR script on it:

=========================================== ========== ========== ==========================
grid                                        VDD (mV)   VSS (mV)   signal tracks taken
=========================================== ========== ========== ==========================
r02                                         20.9       14.8
M5 pairs at 2.7 um over the link memories   21.2       17.3       worse, the straps stop
                                                                  at the memories' edges
M7 at 10.8 um over the whole core           14.7       10.5       160 more on M7 over the
                                                                  bank row, and one more
                                                                  strap in each bank channel
M6 at 5.4 um over the whole core            11.7       10.2       96 more on M6 over the
                                                                  bank row
one M7 pair over each link memory           14.7       12.7       20 more on M7 over the
                                                                  memories
two M7 pairs over each link memory          11.1       9.7        60 more on M7 over the
                                                                  memories
the same, M8 moved 5.4 um north             9.6        14.5       none
=========================================== ========== ========== ==========================

M6 over the banks is the only horizontal signal layer, and its straps were made sparser once
because global routing overflowed there, so a denser M6 was ruled out. Moving M8 only traded
VSS for VDD. The chosen grid is the fifth row.

Track use
---------

Counted on the routed r02 wiring, inside the box over both link memories and the channel
between them (x = 211.2 to 231.2 um, y = 99.7 um to the core's top):

====== ======== =========================== =========================== ==================
layer  tracks   under supply straps, r02    under supply straps, now    signal use, r02
====== ======== =========================== =========================== ==================
M5     416      32                          32                          9%
M6     525      36                          36                          30%
M7     312      20                          80                          5%
====== ======== =========================== =========================== ==================

Signal use is the wire length on the free tracks over their whole length in the box. Eleven
M7 wires of r02 (78 um in all) cross the new straps and will be routed around them in the
next layout. Over the bank row no track changes (M5 244, M6 96 and M7 160 of 3464, 1313 and
2598 tracks are under straps).

Result
------

The layout judged is the r02 database with its grid rebuilt by the router from the new grid
script (the floorplan stage of a fresh run in ``build/h4/pnr`` drew the same grid, and its
``check_power_grid`` passed on both nets). A private copy of the sign-off configuration that
names this DEF gave, with ``signoff run ... --only ir -j 4``:

.. code-block:: text

   drop/VDD  1.5776 % (at most 3), 11 mV at u_linkmem.u_desc.u_regfile (215.416, 116.688)
   drop/VSS  1.3906 % (at most 3), 9.73 mV at u_linkmem.u_desc.u_regfile (215.416, 116.304)

=========================== ================= =================
figure                      r02               r03b
=========================== ================= =================
power                       67.5 mW           67.5 mW
worst drop, VDD             20.9 mV (2.99%)   11.0 mV (1.58%)
worst drop, VSS             14.8 mV (2.12%)   9.7 mV (1.39%)
link memories, VDD          20.9 and 17.6 mV  11.0 and 10.7 mV
link memories, VSS          13.2 and 14.8 mV  9.7 and 9.1 mV
banks, worst of both nets   8.8 mV            8.4 mV
cells, VDD                  15.0 mV           8.6 mV
cells, VSS                  8.9 mV            7.5 mV
=========================== ================= =================

The link memories are still the worst points, but now only 2.6 mV above the banks.

Not checked
-----------

The DEF judged here is the r02 layout with only its supply grid rebuilt, so signal wires still
overlap the new M7 straps in places. Only the floorplan stage was run with the new grid.
Placement, routing, DRC and LVS with it come with the next full layout, and the track counts
above stand in for them until then. The IR check treats each
macro as one node joined to all of its M4 supply pins, so the drop inside a memory is not
part of the figure.
