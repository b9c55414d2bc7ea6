e03 to e16: trials of the power and area ECO
============================================

Release 1.3 recovers power and area on release 1.2's routed layout (DEF
``152d6a3e``) with a physical ECO, ``eco/power/power_eco.tcl``. These are its
trials up to the script of fbcfbdf, each run in the working build at eight
threads. Every trial but e03 ran the ECO's two steps, ``pads`` and
``closure``, as flow variants on release 1.2's database. They were started
from a scratch copy of the make rules of ``eco/power/power.mk`` (the same
flow calls, with the margins given on the command line) and measured with
scratch copies of what ``eco/power/trial.mk`` and ``eco/power/trial_power.tcl``
now hold.

We measured every routed trial again with the committed files of c91c693
(``make -f eco/power/trial.mk TRIAL_ODB=... TRIAL_OUT=...
TRIAL_SIGNOFF=...``, with release 1.2's sign-off run of m10 as
``TRIAL_SIGNOFF``). The figures below are from that run. They agree with the
scratch measurement to the last digit given, except that the scratch copy left
five hold cells of e10 to e12 without activity, where a new setup buffer stood
between the cell and the signal that it pads. The committed script follows the
chain through the ECO's new buffers, and logic power moved by less than
0.001 mW. On release 1.2's own layout the same make rules give sign-off's
figures: 15.311 mW of logic power, 8,917.49 um2, +56.2 ps of setup at SS and
+3.4 ps of hold at FF.

The trial power script computes the power at the workload as sign-off's power
step does, with the activity and port loads of release 1.2's sign-off run, and
gives each new hold cell the activity of the signal that it pads.

Commit messages up to 9543e1c name these trials by their place in the working
build. The runs table numbers them on from e02. The recovery margin is that of
its first try.

===== ============= =================================== ============================ ==================
run   working build script                              margins, ps (hold, recovery, layout DEF
      name                                              pads setup, closure setup)
===== ============= =================================== ============================ ==================
e03   first trial   draft of cdf22ad, one step          12, 30, --, --               ``c4caf383``
e04   e2            cdf22ad                             12, 25, --, 20               ``30184b53``
e05   e3            leaves to RVT before the recovery   8, 18, --, 20                ``8c0a7e27``
e06   e4            e05 with the recovery run again     8, 18, --, 20                ``b23b93b0``
e07   e5            as e06, stopped while routing       8, 18, --, --                none
e08   e6            recovery, flops to x1, RVT leaves   8, 25, --, 20                ``b9551cb2``
e09   e7            leaves RVT and a size smaller       8, 25, 20, 20                ``ad6bce87``
e10   e8            leaves a size smaller in LVT        8, 25, 20, 20                ``370b6228``
e11   e9            80582ab                             8, 25, 20, 23                ``97b0449f``
e12   e10           0bed144                             8, 25, 20, 23                ``efa7d06f``
e13   e11           0bed144, budgets read in both steps 8, 25, 20, 23                none
e14   e12           9543e1c                             8, 25, 20, 27                ``10cc7906``
e15   e13           e14's pads step, closure re-read    8, 25, 20, 27                ``7a712ca8``
e16   e14           fbcfbdf                             8, 25, 20, 23                ``33a74f14``
===== ============= =================================== ============================ ==================

Figures of the routed trials (logic power, ``cell_area_um2``, worst setup at
SS in func, worst hold at FF in each mode):

===== ================================================ ========= ========= ======= ============
trial change                                           logic mW  area um2  setup   hold FF
                                                                           SS ps   func/shift ps
===== ================================================ ========= ========= ======= ============
e03   one step, pads out, hold cells at 12 ps          14.504    8,628.3   +6.4    +3.7/+13.8
e04   two steps, recovery at 25 ps kept                13.943    8,397.8   +21.0   +12.6/+14.5
e05   leaves in RVT before the recovery, hold at 8 ps  14.401    8,565.7   +45.1   +8.7/+12.6
e08   recovery, flops to x1, then leaves in RVT        13.806    8,391.8   -1.2    +8.3/+11.7
e09   leaves in RVT and a size smaller                 13.529    8,370.7   -1.0    +9.0/+11.4
e10   leaves a size smaller in LVT, closure at 20 ps   13.616    8,343.1   +19.0   +8.2/+11.7
e12   clock ports' buffers held, closure at 23 ps      13.613    8,343.4   +19.9   +8.3/+11.8
e14   closure at 27 ps                                 13.614    8,343.2   +19.4   +8.3/+11.8
e15   e14's pads step, closure reads the constraints   13.614    8,343.1   +26.9   +8.3/+11.8
e16   port buffers held, last level of core_clk only   13.724    8,369.3   +23.6   +11.5/+11.8
===== ================================================ ========= ========= ======= ============

One step and two
----------------

e03 took out every hold pad, left the recovery out (it was taken back at its
30 ps margin, having ended at 27.6 ps), padded hold again in the kit's hold
cells and routed. It needed 5,763 hold cells (4,822 HB1xp67, 169 HB2xp67, 484
HB3xp67 and 288 HB4xp67) for the 7,827 pads, and came out at +6.4 ps of setup
and +3.7 ps of hold at FF, both below the goals. The repairs had timed every
net that they changed on stale or missing parasitics. The worst setup path
ends at the NEXT memory's read address, where a hold cell drives the long wire
to the macro pin:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time   Description
        1  5.9  136.1   90.8 1314.3 ^ power_hold9539/Y (HB1xp67_ASAP7_75t_R)
                102.1    0.9 1315.1 ^ u_linkmem.u_next.u_regfile/raddr_in[5] (fakeregfile_128x64)
                                6.4   slack (MET)

The worst hold at FF was +3.7 ps at bank 5's ``wd_in[39]``. The fix is the
second step, which extracts the first step's routed layout and mends setup and
hold on those wires. From e04 on every trial has it.

e04 is the first complete trial. The recovery kept its result at 25 ps and
made 36,526 threshold swaps among 40,081 resized cells, and the two steps
gave 13.943 mW (-8.9%) and 8,397.8 um2 (-5.8%), with +21.0 ps of setup and
+12.6 ps (func) and +14.5 ps (shift) of hold at FF. Power fell from 15.311 mW
in the hold pads (1.053 to 0.324 mW), the flops (7.638 to 7.334 mW), the
netlist logic (1.785 to 1.591 mW), the buffers (1.207 to 1.104 mW) and the
clock tree (3.628 to 3.591 mW). The power target was still 0.16 mW away. The
recovery had also swapped the scan_clk port buffer ``input700`` to RVT: in
functional mode scan_clk stops at the root muxes, so nothing told the repair
that this buffer carries a clock. e11's script holds every cell that drives a
clock through the repairs, but the released database already held all of
them, and e11 swapped ``input700`` as every trial had whose recovery kept its
result (e04 and e08 to e10). e12 holds the clock ports' buffers by name as
well and keeps ``input700`` in LVT.

The clock leaves
----------------

e05 to e09 looked for power in the clock tree, whose builder buffers draw
3.3 mW. e05 put the 412 leaf buffers in RVT ahead of the recovery and lowered
the hold margin from 12 to 8 ps. The recovery was then taken back at its
margin of 18 ps (it ended at 16.6 ps), so e05 has no Vt recovery and gave
14.401 mW and 8,565.7 um2. The leaves in RVT were worth 0.117 mW on the clock
tree. From e06 on the script runs the recovery again with 3 ps more when it
is taken back, at most three times. In e06 every try was taken back, ending
at 16.6, 20.3, 23.6 and 25.7 ps against 18, 21, 24 and 27 ps, and e07, the
same pads step, was stopped while its detailed route ran. We have not found
what made the repair end below its margin in e03 and e05 to e07, where it kept
its result at once in e04 and from e08 on.

e08 ran the recovery first, at 25 ps, then took 459 of the 690 flops of drive
x2 to x4 to x1, and only then put the leaves in RVT. That cost 36 ps of setup at SS in
the pads step's own timing:

.. code-block:: text

   mode corner check              before     pads out    recovered   flops down leaves in RVT  hold padded
   func slow setup                  47.7         50.1         25.0         20.5        -16.1        -16.1

The closure step mended it to +16.1 ps on its own timing, and the routed
layout ended at -1.2 ps on the input path to ``u_enqueue.ingress_clk_en``. The
port budgets follow the mean clock arrival, which every slower leaf moves. RVT
leaves were dropped. e09 put the leaves in RVT and a size smaller and mended
setup inside the pads step, and its closure step lost to its own hold repair
what its setup repair had mended (+20.0 to +3.1 ps). It ended at -1.0 ps on
the same path, although it gave the lowest power of all the trials
(13.529 mW, 8,370.7 um2).

A probe on e05's layout gave the leaves one size smaller in LVT as -0.271 mW
on the clock tree and +0.032 mW on the flops' clock pins, and two sizes as
-0.459 and +0.067 mW. The probe's script is not in the repository. e10 took
one size, with setup mended in the pads step to 20 ps and a closure margin of
20 ps: 13.616 mW (-11.1%), 8,343.1 um2 (-6.4%), +19.0 ps of setup and +8.2 ps
(func) and +11.7 ps (shift) of hold at FF. Its closure step read +20.1 ps where the
routed layout gave +19.0 ps, so the closure margin went to 23 ps.

The ports' budgets
------------------

e11 (80582ab) and e12 (0bed144) ran the closure at 23 ps. Their closure steps
read +23.0 ps on their own timing, and the routed layouts gave +18.9 and
+19.9 ps, again at ``u_enqueue.ingress_clk_en``. The margin did not move that
path, because the steps did not see it as critical. They load release 1.2's
constraints as the flow wrote them, which take every core_clk port budget from
the clock pin of ``u_framer.slot_real``, the register that the flow found
nearest the mean arrival of release 1.2. OpenROAD's timing, like sign-off, reads
``constraints/txs_func.sdc`` on the new layout and takes the budgets from the
register nearest the new mean arrival. On e12's layout and extraction:

============================================ =========================
constraints                                  worst setup at SS, func
============================================ =========================
release 1.2's as written (``6_final.sdc``)   +23.2 ps (``u_credit.pool[9]``)
``constraints/txs_func.sdc``                 +19.9 ps (``u_enqueue.ingress_clk_en``)
============================================ =========================

This is review finding P1. Since fbcfbdf the closure step reads the
constraints again on the extracted layout. e12 meets the power and area goals
and misses the setup goal by 0.1 ps.

Review findings P1 to P3
------------------------

The review of the plan and of the ECO at 9543e1c (review table, release 1.3)
found the cause of the last misses and two faults that no trial had shown.
These trials answer it. Their figures come from the same committed make
rules (``eco/power/trial.mk``).

e13 read ``constraints/txs_func.sdc`` again in both steps, right after the
parasitics. In the pads step that moved the starting slack from +47.7 to
+44.2 ps on the step's own timing, and the recovery was taken back at all
four margins (25 to 34 ps) with nothing kept. It was stopped after its pads
step, and the re-read stayed out of the pads step.

e14 is the script of 9543e1c with a closure margin of 27 ps, on the ground that
the written budgets were up to 4.1 ps off. Its closure read +27.0 ps and the
routed layout gave +19.4 ps, so one path was far more off than that (16 ps on
``in_usb3_valid`` to ``u_enqueue.ingress_clk_en``, finding P1). e15 took e14's
pads step as it was and ran only a closure that reads the constraints again
after the parasitics: its own estimate and OpenROAD's timing of the routed
layout both gave +26.9 ps. That is the fix of P1 (fbcfbdf), with the closure
margin back at 23 ps.

e16 is the script of fbcfbdf at the make rules' margins (hold 8, recovery 25,
pads 20, closure 23 ps): the closure re-reads the constraints, every port
buffer is held through the repairs with the clock drivers (finding P2: the
hold repair had made hold cells of 412 port buffers), and only the last
buffers of core_clk's tree (``clkbuf_leaf_*``, 347 of them) are a size
smaller (finding P3: every ``clkbuf_*`` cell had been sized down, which
spread the skew to 54 ps). Its pads step kept 717 clock and port cells, took
out 7,773 hold pads (54 next to held port buffers stay) and padded hold again
in 2,794 hold cells. The project's clock checks ran on it (``make
clock-checks`` on its database and extraction): insertion 280.6 to 321.1 ps
and skew 40.5 ps at SS (27.3 ps at FF), 92.8% of the flops behind the gates,
every enable met, SLVT 2.4%. Its report gave the frozen table that the release
run uses.

=================================== ================ ================ ================
figure                              1.2 (m10)        e14              e16
=================================== ================ ================ ================
logic power                         15.311 mW        13.614 mW        13.724 mW
``cell_area_um2``                   8,917.49 um2     8,343.22 um2     8,369.31 um2
setup at SS, func / shift           +56.2 / +1044.3  +19.4 / +1031.8  +23.6 / +1039.6
hold at FF, func / shift            +3.4 / +10.1     +8.3 / +11.8     +11.5 / +11.8
hold at SS, func / shift            +17.9 / +32.2    +25.1 / +37.2    +35.9 / +37.4
=================================== ================ ================ ================

Holding the port buffers and sparing the upper levels of the tree cost
0.110 mW and 26 um2 against e14; e16 is 10.4% and 6.1% below release 1.2.
Its power comes off the hold pads, the flops, the clock tree, the netlist
logic and the buffers, in that order. The split by class was tabulated for
e10 and e12 only (below).

Before and after
----------------

Power is logic power at the sustained workload (TT, m10's activity), area is
``cell_area_um2``, and timing is OpenROAD's on its own extraction of each
layout. The ECO's counts are ``eco/power/changes.py`` against release 1.2's
DEF.

=================================== ================ ================ ================
figure                              1.2 (m10)        e10              e12
=================================== ================ ================ ================
logic power                         15.311 mW        13.616 mW        13.613 mW
clock tree                          3.628 mW         3.289 mW         3.289 mW
flops                               7.638 mW         7.318 mW         7.318 mW
hold pads or cells                  1.053 mW         0.274 mW         0.274 mW
setup, port and design-rule buffers 1.207 mW         1.127 mW         1.126 mW
netlist logic                       1.785 mW         1.608 mW         1.606 mW
``cell_area_um2``                   8,917.49 um2     8,343.14 um2     8,343.36 um2
hold pads or cells, area            7,827, 651.9 um2 2,532, 174.8 um2 2,531, 174.7 um2
setup at SS, func / shift           +56.2 / +1044.3  +19.0 / +1032.0  +19.9 / +1031.8
hold at FF, func / shift            +3.4 / +10.1     +8.2 / +11.7     +8.3 / +11.8
hold at SS, func / shift            +17.9 / +32.2    +24.9 / +37.2    +24.9 / +37.2
cells added / removed               --               2,595 / 7,827    2,594 / 7,827
cells resized (threshold swaps)     --               40,557 (36,336)  40,541 (36,323)
cells moved                         --               268              269
=================================== ================ ================ ================

The pads step of e12 padded hold in 1,704 HB1xp67, 68 HB2xp67, 478 HB3xp67
and 276 HB4xp67, all RVT, and its closure step added five BUFx2 in RVT. The
closure step's hold repair is not barred from buffers.

Overflow and DRC
----------------

The overflow in the runs table is that of the pads step's incremental global
route, which reroutes the nets of every changed cell, threshold swaps among
them: about 47,000 nets where the recovery kept its result, about 1,000 in e05
to e07 and 537 in e03. The closure steps printed no count of edges over
capacity. Detailed routing ended with 0 violations in every trial
but e05 and e06, which kept one each on the SRAM clock net ``clk_sram7077``
on M7, and e07, which was stopped.

Not checked
-----------

The trials are not sign-off. Power comes from our own run of sign-off's power
step on each layout, and timing from OpenROAD on its own extraction, which on
release 1.2's layout gives sign-off's figures. No trial ran DRC beyond the
router's own count, IR drop, the scan shift simulation, the equivalence check
or sign-off, and only e16 ran the clock checks (insertion, skew, gate share,
enables). Timing at TT was not read. e14 to e16 were measured with the
committed make rules only; the scratch copies were not run on them.
