m22 and m23: release 1.7 in both grades
=======================================

Run m23 was ``make signoff`` on a clean checkout of 6235094 at eight threads (22:51 to 00:43).
It built release 1.7 from its sources in both grades side by side (``make repair-layout`` and
``make repair-1g-layout``), signed off each with ``--record`` (``signoff/txs_repair.toml`` at
1,111 ps, ``signoff/txs_repair_1g.toml`` at 1,000 ps), ran each grade's own checks
(``repair-checks``, ``repair-1g-checks``), the release's bench in both simulators
(``repair-bench``), the bench on release 1.2's RTL (``repair-bench-base``) and on release 1.6's
(``repair-bench-16``), and the staggered resets from the 15 listed starts (``repair-reset``).

The 1 GHz DEF is trial d09's again, byte for byte (``7e42cd17``). The 900 MHz DEF is
``44e7c2bb``. Trial d10 and run m22 gave ``b491e509`` with the power steps' script as it stood
before c74b563, which named the fill cells of the leaves' second size step wrongly; m23's
sign-off figures at 900 MHz are those of d10 and m22.

m22
---

Run m22 was ``make signoff`` on a clean checkout of e3e98df, the same way. Its 900 MHz grade
gave SIGNOFF PASS with the figures below, and its own checks failed the census of the clock
steps (over 10,000 fill cells that fit no cause, the wrong names above) and the clock spacing check
on the same five nets as m23. The mutants check caught 28 of 30: the path queues' last-head test
(T2) and a mutant that holds path 10's next-packet test of the closing at 1 survived, and the
bench's fourth pool share scenario (6235094) was written for the second. The machine stopped
during the 1 GHz sign-off, and the build and its logs went with it; its 1 GHz DEF was trial
d09's but for the fill names. m23 replaces it.

Sign-off
--------

Both configurations gave SIGNOFF PASS with 28 checks passed each:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 409 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  power        4 of 4 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  sdc          24 of 24 items passed, 1683 s
   PASS  goals        20 of 20 items passed, 0 s
   SIGNOFF PASS txs_repair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   PASS  mutants      2 of 2 items passed, 1397 s
   PASS  sdc          24 of 24 items passed, 1927 s
   PASS  goals        21 of 21 items passed, 0 s
   SIGNOFF PASS txs_repair_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================== ================ ================= ================ ================
figure                                900 MHz goal     900 MHz (m23)     1 GHz goal       1 GHz (m23)
===================================== ================ ================= ================ ================
setup slack, SS, func / shift         >= +20 ps        +23.1 / +1045.9   >= +10 ps        +10.3 / +923.7
hold slack, FF, func and shift        >= +5 ps         +10.3             >= +5 ps         +10.9
``clock_skew_ns`` (sign-off)          <= 45 ps         34.5              <= 45 ps         30.6
logic power at the workload           <= 13.78 mW      13.622            <= 17.01 mW      15.421
``cell_area_um2``                     <= 8,560.79      8,533.9           <= 9,630.89      9,264.2
placed cells                          --               59,831            --               69,246
static IR drop, VDD                   <= 3%            1.56%             <= 3%            1.62%
egress throughput                     >= 80 Gbps       109.05            >= 80 Gbps       121.25
lines / branches covered              >= 90%           99.2 / 98.4%      >= 90%           99.1 / 98.2%
mutants caught, all / control         85% / 70%        96.7 / 100%       85% / 70%        96.7 / 100%
===================================== ================ ================= ================ ================

Logic power is ``power_mw`` less ``macro_power_mw`` (65.733 less 52.111 mW at 900 MHz, 68.625
less 53.204 mW at 1 GHz). The survivor of the mutants in both grades is the path queues'
last-head test (review finding T2), as in every release since 1.1. Coverage leaves 12 lines
and 9 branches uncovered at 900 MHz (1,486 of 1,498 lines, 555 of 564 branches): the pool
debt's saturation in the credit unit, the ring node's answers while the core is in reset, and
the free list's release of a dropped packet's block (``drop_rel_valid``), as in m21. At 1 GHz
the scheduler's takeover of the reservation by a higher group is not reached either (1,484
lines, 554 branches).

Own checks
----------

At 900 MHz every own check passed but the clock spacing check: the floorplan check, the cell
census of the flow's stages, the census of the power and clock steps against their reports
(3,565 and 122 cells added) with their bad cases, route slack on OpenROAD's extraction
(+22.4 ps setup at SS, +10.3 ps hold at FF), the clock checks (late arrival 335.3 ps with no
pin over 350 ps, insertion 276.1 to 310.6 ps, skew 34.6 ps at SS, gate share 92.5%, enables
+519.6 / +122.2 ps, SLVT 1.2%, utilization 58.0%), scan shift through 24 chains with three
broken cases, the four-state reset check with its case, the views with their read-backs and
broken cases, and the clock tree report and picture. The spacing check found no wire inside a
rule's spacing and the trunk as after the power steps, but taper on five nets:

.. code-block:: text

   ndr_spacing: 0 wires of 0 nets (0 of them clock nets) inside the spacing of 0 of 80 ruled clock nets; 2 shapes of the power grid
   ndr_spacing: FAIL: _011688_ (CTS_NDR_0) has 5.0 um of wire written as taper against 0.2 um on build/repair/pnr/txs_eco.def
   ndr_spacing: FAIL: clk_branch_sram7896 (CTS_NDR_0) has 1.2 um of wire written as taper against 0.1 um on build/repair/pnr/txs_eco.def
   ndr_spacing: FAIL: clk_pad7936 (CTS_NDR_0) has 1.7 um of wire written as taper against 0.1 um on build/repair/pnr/txs_eco.def
   ndr_spacing: FAIL: clknet_0__011687_ (CTS_NDR_0) has 1.9 um of wire written as taper against 0.5 um on build/repair/pnr/txs_eco.def
   ndr_spacing: FAIL: clknet_1_0__f__011688_ (CTS_NDR_0) has 10.6 um of wire written as taper against 0.6 um on build/repair/pnr/txs_eco.def

At 1 GHz every own check passed but the clock spacing check: census (5,252 and 6,074 cells
added), route slack (+10.0 ps setup at SS, +10.9 ps hold at FF), late arrival 340.0 ps with no
pin over, insertion 284.2 to 314.9 ps, skew 30.7 ps, gate share 92.5%, enables +500.4 /
+116.4 ps, SLVT 2.3%, utilization 60.0%, scan, reset, views and their cases. The spacing check
failed on taper on eight nets (``clknet_1_0__f__011688_`` 28.6 um against 0.3 um,
``clk_pad8550`` 8.5 um against 0.3 um, six more with 1.4 to 5.3 um) and on the west trunk
(``clk_trunk_west8526`` routed otherwise than on ``txs_power.def``), as in releases 1.5 and 1.6.
Both misses are listed in ``signoff/pending``, and with them ``make signoff`` ended "signoff: a
step above failed". Both spacing checks' bad layouts failed as they must.

Route slack by the project's extraction is 0.3 ps below sign-off's at 1 GHz (+10.0 against
+10.3 ps); the goal is judged on sign-off's figure.

Bench
-----

The release's bench passed 12 of 12 runs in Verilator and 12 of 12 in the four-state
simulator, with the pool share case in the short run. On release 1.6's RTL the short run failed
with each of the pool share case's four messages (grants of 4; bursts, weights 1 and 0; bursts,
weight 2; bursts, alternating path), and the table with a message that no run prints failed as
it must. On release 1.2's RTL the short and errors runs failed with each of release 1.6's
defects' messages, as in m21. The staggered resets passed from all 15 starts in both
simulators on the release and failed from every one on release 1.2's RTL.

After the run
-------------

A later ``make clock-tree-report`` in the run's checkout, with the build folder of each grade
named but not the grade's own settings, rebuilt release 1.4's clock steps into both grades'
``txs_clock`` databases. The clock tree reports of release 1.7 are therefore the ones that
the run's own checks wrote (``build/repair*/clock/clock_tree``), with the picture's name set
to the document's; the sign-off records, views and run logs are from the run.

What failed or went unchecked
-----------------------------

- The clock spacing check failed in both grades as above.
- The DRC deck ran on 76 of the die's 378 windows, the SRAMs are black boxes in LVS and DRC,
  and their timing and power are typical-only estimates, as for every release.
- The rtl check left 7 of 33,157 compare points to 20,000 random cycles
  (``u_freelist.free_blocks``), as for earlier releases.
- Releases 1.0 to 1.6 were not rebuilt: their targets run at 805aef5 (1.0 to 1.5) and 385810f
  (1.6).
