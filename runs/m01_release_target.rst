m01: the release target from a clean checkout at 1f14f5c
=========================================================

``make signoff THREADS=8 PNR_THREADS=8`` ran on a fresh clone of commit 1f14f5c
with an empty build folder of its own. It rebuilt synthesis and every layout
stage through the ECO, ran the whole sign-off with ``--record``, wrote the
views and ran the project's own checks on the ECO stage's database. The RTL is
the frozen 1c0b666, so the run repeats r02 from committed files alone.

Synthesis to the ECO's GDS took 9 minutes and the sign-off 62 minutes on a
machine shared with other jobs.

Result
------

The sign-off passed, and its recorded figures are byte for byte those of r02,
so the build repeats exactly.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 2209 s
   PASS  mutants      2 of 2 items passed, 3069 s
           note: survivor 18 (all): rtl/txs.sv:144: u_freelist.sched_region_req stuck at 1 ...
           note: survivor 22 (all): rtl/txs_pathq.sv:277: bit 4 of 'blocks[p] + 8'(enq_hit[p])' stuck at 0 ...
   SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks all passed but one, so the target failed:

.. code-block:: text

   FAIL insertion: insertion 351.0 ps at u_bufmgr.g_bank[5].u_bank.sram_data[18]$_DFF_P_/CLK exceeds 350 ps at SS
   scan-shift: PASS in 6.8 s (24 chains, 10523 flops, 583 shift cycles, 0 scan_out errors, 0 flop errors)
   reset-x netlist, phase 820 ps: PASS (400 core and 43 ring cycles checked, 0 unknown values, 0 outputs active in reset)
   floorplan and scan: all passed

========================================= ========== ==========================
figure                                    limit      m01 (= r02)
========================================= ========== ==========================
setup slack, worst mode and corner        >= 0       +22.7 ps
hold slack, worst mode and corner         >= 0       +4.5 ps
static IR drop                            <= 3%      2.99%
core_clk insertion at SS, own extraction  <= 350 ps  290.8 to 351.0 ps (fails)
core_clk skew at SS, SRAM pins included   <= 80 ps   60.2 ps
========================================= ========== ==========================

Cause and next step
-------------------

Bank group 1's whole subtree is late: its mean is 344.5 ps against 300 to 318 ps
for the other regions, because the tree stage pads every region to the slowest
one's mean. On the sign-off's own parasitics the same register reads 347.2 ps,
so the 3 ps between the two extractions decide the check. The tree stage must
leave margin under 350 ps, not only balance the regions.

Not checked here: the views' read-backs, the clock tree report and the
floorplan picture, which joined the release target after this commit.
