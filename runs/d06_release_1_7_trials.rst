Release 1.7 trials, d06 to d10
==============================

Release 1.7 closes the pool for a cycle after a pick that spends it, or a pick
of the holder, where the pool less the spend leaves a backlogged path short
of pool credit (design review, D1). These runs chose the RTL's form, laid out
both grades and chose the two grade settings that the release run m22 uses.
Each layout ran at eight threads in the working build (``build/repair``,
``build/repair-1g``, or a copy of one for a variant), and each sign-off had
an output folder of its own; d06 had the whole sign-off, d07 to d10 the
placement, slack and power checks (d10 the electrical check as well).

Form of the closing test
------------------------

Synthesis at SS of each form of ``txs_sched``'s closing test, at four threads
(the flow runs eight), worst slack and cell area as synthesis estimates them:

================================================ ============ ============ ============
form                                             900 MHz WNS  900 MHz area 1 GHz WNS
================================================ ============ ============ ============
release 1.6                                      -82.1 ps     6,984.4 um2  -78.6 ps
release 1.6, next-cycle tests as signals only    -82.1 ps     6,984.4 um2  --
picked path masked after the pick, group scope   -275.4 ps    7,000.2 um2  -232.4 ps
picked path masked after the pick, all paths     -179.7 ps    6,989.1 um2  --
pool closed in the same cycle (in the pick loop) -104.8 ps    7,015.1 um2  --
each path's result ahead of the pick (release)   -90.6 ps     7,027.4 um2  -68.0 ps
the same, the picked path's own head left out    -91.9 ps     7,062.1 um2  --
ahead of the pick, selected by the pick's spend  -224.6 ps    7,009.4 um2  -86.0 ps
================================================ ============ ============ ============

The forms that take the pick's result through a mask or a select after the
pick put the pick loop's path to the head queues at -275 and -180 ps (worst
endpoints ``u_pathq.heads``); the released form leaves the pick to select one
result a path. The last row's 900 MHz worst path is an ingress path that the
other forms do not show. Leaving the picked path's own head packet out of the
test costs 35 um2 for a case that only adds a cycle, so the release counts it
(specification, Pool reservation).

d06: both grades with release 1.6's settings
--------------------------------------------

The first 900 MHz layout stopped in the tree step's placement check: the
ingress gate, grown in place to ``ICGx4``, overlapped ``TAP_TAPCELL_ROW_131_2270``,
and the gates are firm, so the legalizer left it there. The clock plan now
frees the gates for one legalization where one overlaps a fixed cell
(f890414; cells moved at most 0.3 um). The 1 GHz layout needed no move, and
its ECO database is the same with and without the change.

================================= ============ ============ ============
figure (sign-off)                 goal         900 MHz      1 GHz
================================= ============ ============ ============
setup at SS, worst mode           >= +20 / +10 +23.5 ps     +9.7 ps
hold at FF                        >= +5 ps     +8.2 ps      +10.1 ps
logic power                       <= 13.78 /   13.854 mW    15.420 mW
                                  17.01 mW
``cell_area_um2``                 <= 8,560.79  8,538.1      9,264.2
                                  / 9,630.89
skew                              <= 45 ps     30.5 ps      31.7 ps
sign-off                                       FAIL, power  FAIL, setup
================================= ============ ============ ============

Every other check passed in both, the bench 17 of 17 items with the pool
share case. DEFs ``dcf9d916`` and ``9494f413``. At 900 MHz the standard cells
drew 81 uW more than release 1.6's m21, spread over logic (+57 uW), hold
cells (+17) and the clock tree (+16); 171 clock leaves were BUFx10, at 8 uW
each, after the pads step's one size down. The 1 GHz worst path was the
classifier's HopID match, ``input_hopid[3]`` to ``cls_out_hopid[9]``, which
the last respace step's route moves (OpenROAD's estimate 12.8 ps after the
clock touch step, 5.6 ps after the respace step).

d07 to d10: settings
--------------------

Each from d06's ECO database (``666a4412`` at 900 MHz, ``b6c8b72d`` at 1 GHz,
the same with the new clock plan), through the power and clock steps:

===== ======== ============================================ ====== ====== ========== =========
run   grade    setting                                      setup  hold   logic      area
                                                                          power      (um2)
===== ======== ============================================ ====== ====== ========== =========
d07   900 MHz  ``POWER_RECOVER_MARGIN=22``                  +23.1  +7.4   14.393 mW  8,694.2
d08   900 MHz  recovery 20 ps, closure 22 ps, touch 21 ps   +22.2  +11.1  13.843 mW  8,534.3
d09   1 GHz    ``CLOCKFIX_SETUP_MARGIN=26``                 +10.3  +10.9  15.421 mW  9,264.2
d10   900 MHz  ``POWER_LEAF_STEPS=2``                       +23.1  +10.3  13.622 mW  8,533.9
===== ======== ============================================ ====== ====== ========== =========

d07's lower recovery margin let the closure step size paths up again, and it
drew more. d10 takes the clock leaves two sizes down in the pads step (the
new setting of 8d1b1a9), which saved 232 uW against d06 and passed the
electrical checks. d09's clock steps mend setup to 26 ps, and the classifier
path ended at +10.3 ps. DEFs ``b491e509`` (d10) and ``7e42cd17`` (d09). The
release takes d10's and d09's settings (adeb818). The own clock checks (late
arrival, skew by the project's extraction, spacing) did not run on d09 and
d10; m22 runs them.

d11: the spacing check with one leaf size
-----------------------------------------

Release run m23's 900 MHz layout failed the project's clock spacing check on
taper on five ruled nets, where release 1.6's layout (m21) passed it. d11 laid
out the 900 MHz grade again at bba0a7f in the working build with release 1.6's
setting, one leaf size in the pads step (``make repair-layout
REPAIR_900_SETTINGS=CLOCKFIX_HOLD_MARGIN=12``, eight threads). Its ECO DEF
(``666a4412``) and final DEF (``dcf9d916``) are d06's again, byte for byte, so
its sign-off figures are d06's. The spacing check (``eco/clock/ndr_spacing.py``
with the taper reference ``txs_eco.def`` and the trunk reference
``txs_power.def``, as ``repair-checks`` runs it) failed on taper on two nets:

.. code-block:: text

   ndr_spacing: 0 wires of 0 nets (0 of them clock nets) inside the spacing of 0 of 80 ruled clock nets; 1 shapes of the power grid
   ndr_spacing: FAIL: _011688_ (CTS_NDR_0) has 5.9 um of wire written as taper against 0.2 um on build/repair/pnr/txs_eco.def
   ndr_spacing: FAIL: clknet_1_0__f__011688_ (CTS_NDR_0) has 29.5 um of wire written as taper against 0.6 um on build/repair/pnr/txs_eco.def

So the second leaf size did not bring the taper: release 1.7's layout has it on
the same two nets with one leaf size, as the 1 GHz grade has since release 1.5,
and the second size changed which other nets carry it (m23: 10.6 um on
``clknet_1_0__f__011688_``, 5.0 um on ``_011688_`` and three nets under 2 um).
