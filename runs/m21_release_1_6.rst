m21: release 1.6 in both grades
===============================

Run m21 was ``make signoff`` on a clean checkout of 932fa97 at eight threads (15:13 to 16:55).
It built release 1.6 from its sources in both grades side by side (``make repair-layout`` and
``make repair-1g-layout``), signed off each with ``--record`` (``signoff/txs_repair.toml`` at
1,111 ps, ``signoff/txs_repair_1g.toml`` at 1,000 ps), ran each grade's own checks
(``repair-checks``, ``repair-1g-checks``), the release's bench in both simulators
(``repair-bench``), the bench on release 1.2's RTL (``repair-bench-base``) and the staggered
resets from the 15 listed starts (``repair-reset``).

Both final DEFs are the trials' again, byte for byte: ``5242c899`` at 900 MHz (trial d03) and
``729aa221`` at 1 GHz (trial d04). The 900 MHz netlist is d03's (``5a823ea5``) although the bank
gates' assertions changed after d03, since they stand outside synthesis.

Sign-off
--------

Both configurations gave SIGNOFF PASS with 28 checks passed each:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  routing      6 of 6 items passed, 533 s
   PASS  rtl          7 of 7 items passed, 680 s
   PASS  power        4 of 4 items passed, 903 s
   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  drc          3 of 3 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  sdc          24 of 24 items passed, 1726 s
   PASS  goals        20 of 20 items passed, 0 s
   SIGNOFF PASS txs_repair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   PASS  goals        21 of 21 items passed, 0 s
   SIGNOFF PASS txs_repair_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================== ================ ================= ================ ================
figure                                900 MHz goal     900 MHz (m21)     1 GHz goal       1 GHz (m21)
===================================== ================ ================= ================ ================
setup slack, SS, func / shift         >= +20 ps        +23.5 / +1027.7   >= +10 ps        +21.5 / +891.0
hold slack, FF, func and shift        >= +5 ps         +10.4             >= +5 ps         +11.1
``clock_skew_ns`` (sign-off)          <= 45 ps         27.5              <= 45 ps         32.5
logic power at the workload           <= 13.78 mW      13.773            <= 17.01 mW      15.396
``cell_area_um2``                     <= 8,560.79      8,483.1           <= 9,630.89      9,094.8
placed cells                          --               59,723            --               67,499
static IR drop, VDD                   <= 3%            1.56%             <= 3%            1.61%
egress throughput                     >= 80 Gbps       109.05            >= 80 Gbps       121.25
lines / branches covered              >= 90%           99.2 / 98.4%      >= 90%           99.0 / 98.2%
mutants caught, all / control         85% / 70%        96.7 / 100%       85% / 70%        96.7 / 100%
===================================== ================ ================= ================ ================

Logic power is ``power_mw`` less ``macro_power_mw`` (65.881 less 52.108 mW at 900 MHz, 68.600
less 53.203 mW at 1 GHz). The 900 MHz figure has 7 uW in hand. The survivor of the mutants is
the path queues' last-head test (review finding T2), as in every release since 1.1. Coverage
leaves 12 lines and 9 branches uncovered at 900 MHz: the pool debt's saturation in the credit
unit, the ring node's answers while the core is in reset, and the free list's release of a
dropped packet's block (``drop_rel_valid``), which the release added for a completed packet that
a flush releases while it waits for enqueue. No run of sign-off's coverage reaches that release;
the bench's flush cases release packets at the head of their port instead. At 1 GHz the
scheduler's takeover of the reservation by a higher group is not reached either.

Own checks
----------

At 900 MHz every own check passed: the floorplan check, the cell census of the flow's stages,
the census of the power and clock steps against their reports (3,576 and 168 cells added) with
their bad cases, route slack on OpenROAD's extraction (+22.2 ps setup at SS, +10.5 ps hold at
FF), the clock checks (late arrival 338.2 ps with no pin over 350 ps, insertion 286.8 to
314.2 ps, skew 27.4 ps at SS, gate share 92.5%, enables +519.8 / +112.8 ps, SLVT 1.2%,
utilization 57.8%), scan shift through 24 chains with three broken cases, the four-state
reset check with its case, the views with their read-backs and broken cases, the clock tree
report and the picture, and the clock spacing check (no wire inside a rule's spacing, taper and
trunk as on the grade's own layout) with its two bad layouts.

At 1 GHz every own check passed but the clock spacing check: census (4,816 and 5,742 cells
added), route slack (+20.8 ps setup at SS, +11.1 ps hold at FF), late arrival 345.3 ps with no
pin over, insertion 287.3 to 319.8 ps, skew 32.5 ps, gate share 92.5%, enables +336.8 /
+125.5 ps, SLVT 1.3%, utilization 59.6%, scan, reset, views and their cases. The spacing check
failed as release 1.5's did:

.. code-block:: text

   ndr_spacing: 0 wires of 0 nets (0 of them clock nets) inside the spacing of 0 of 78 ruled clock nets; 0 shapes of the power grid
   ndr_spacing: FAIL: _011688_ (CTS_NDR_0) has 54.9 um of wire written as taper against 0.2 um on build/repair-1g/pnr/txs_eco.def
   ndr_spacing: FAIL: clknet_1_0__f__011688_ (CTS_NDR_0) has 36.8 um of wire written as taper against 0.4 um on build/repair-1g/pnr/txs_eco.def
   ndr_spacing: FAIL: clk_trunk_west8741 (clk_trunk) is routed otherwise than on build/repair-1g/pnr/txs_power.def

and six more nets with 1.2 to 4.3 um of taper. It is listed in ``signoff/pending``, and with it
``make signoff`` ended "signoff: a step above failed".

Bench
-----

The release's bench passed 12 of 12 runs in Verilator and 12 of 12 in the four-state
simulator. On release 1.2's RTL the short and errors runs failed with each defect's message
(defect 2 in the shortage and ``POOL_COUNT`` write cases, defect 1 in cases A, B and C, defect
3), and every other run passed; the table with a message that no run prints failed as it must.
The staggered resets passed from all 15 starts in both simulators on the release and failed
from every one on release 1.2's RTL.

What failed or went unchecked
-----------------------------

- The 1 GHz clock spacing check failed as above.
- The DRC deck ran on 76 of the die's 378 windows, the SRAMs are black boxes in LVS and DRC,
  and their timing and power are typical-only estimates, as for every release.
- The bank gates' idle assertions gained a cause that no bench case is known to exercise
  (review finding D5).
- The rtl check left 7 of 33,157 compare points to 20,000 random cycles
  (``u_freelist.free_blocks``), as for earlier releases.
- Releases 1.0 to 1.5 were not rebuilt: ``make signoff`` builds release 1.6 alone since
  d059237, and their targets run at 805aef5.
