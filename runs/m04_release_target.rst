m04: the release target at 23d84a6, SIGNOFF PASS with every own check
=======================================================================

``make signoff THREADS=8 PNR_THREADS=8`` on a clean checkout of 23d84a6, with an
empty build folder of its own. Against m02 it adds the clock wire model fitted
to sign-off's extraction, the ECO and the clock checks timed on that
extraction, the flow constraints that put the ring chain's scan input on
ring_clk and keep the clock crossings' hold check while scan_en is free, and
the outline fixed to the one frozen with the RTL. Synthesis to the ECO's GDS
took 16 minutes, the sign-off 34 and the views and own checks 8.

Run m03 (328e6ce) was the same flow without the fixed outline. It was stopped
after its ECO, since its die would again have missed the outline goal. Its ECO
report showed the constraint change at work: shift-mode hold on the routed
layout, before the ECO, was +29.1 ps at SS and +5.3 ps at FF, where r03a's had
been -39.7 and -16.8 ps.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 341 s
   PASS  ir           2 of 2 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1492 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1573 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/txs.toml --release`` on the same build, afterwards:
``SIGNOFF PASS txs: 29 passed``, the record check included.

The own checks all passed: floorplan and scan, the cell census, the routed
layout's shift-mode slack before the ECO, insertion, skew, gate share, enables,
utilization, SLVT share, clock slew (figures only, since no limit is set), scan
shift through all 24 chains, the four-state reset check on the RTL and on the
layout's netlist, the views' read-backs and their six broken copies, the clock
tree report and the floorplan picture.

.. code-block:: text

   slack-check: shift/SS/hold meets: worst +29.2 ps, 0 endpoints below zero
   slack-check: shift/FF/hold meets: worst +0.9 ps, 0 endpoints below zero
   core_clk insertion in func at SS: 284.9 to 315.9 ps over 10345 pins (at most 350 ps).
   core_clk skew in func at SS: 31.0 ps over 10345 pins, 12 of them SRAM pins (at most 80 ps).
   Gate share: 9589 of 10333 core_clk registers sit behind a regional gate or its clone (92.8%, at least 85%).
   SLVT share: 924 of 60620 instances (1.5%, at most 32%).
   LIBERTY RESULT worst min slack 10.7 ps at u_p0/ring_in_data[31]   (FF, two copies)

========================================= ========== ============= =============
figure                                    limit      m01 (= r02)   m04
========================================= ========== ============= =============
setup slack, func SS                      >= 0       +22.7 ps      +53.7 ps
hold slack, func FF / shift FF            >= 0       +6.1 / +4.5   +5.2 / +5.2
hold slack, func SS / shift SS            >= 0       +26.1 / +14.8 +29.2 / +29.2
static IR drop, worst rail                <= 3%      2.99%         1.58%
core_clk insertion at SS (own check)      <= 350 ps  351.0 ps      315.9 ps
core_clk skew at SS, SRAM pins (own)      <= 80 ps   60.2 ps       31.0 ps
clock skew (sign-off)                     --         51 ps         31 ps
hold buffers                              --         19,841        7,828
placed standard cells                     --         72,895        60,620
utilization after routing                 <= 70%     61.4%         58.8%
power at the workload                     --         67.5 mW       67.4 mW
========================================= ========== ============= =============

The hold buffers are more than r03a's 6,753 because the flow now repairs the
clock crossings and the ring chain's first shift too, which the ECO had done
before. The ECO added eight functional-mode hold buffers and resized four
cells; its own report ends with shift-mode hold at FF of -0.5 ps on two flops
(``u_freelist.free_blocks[3]`` at its scan input and ``u_credit.in_hopid[4]``),
which sign-off's timing gives as +5.2 ps. The two timers differ there by 6 ps,
and that is the margin that remains at FF.

``make clock-estimate`` on m04's routed layout (before the ECO) shows that the
corrected estimates do not fit every region as they did on r03a. On the global
routes at FF the SRAM clock pins are within -8 to +19 ps of OpenROAD's
extraction, but the registers below the ingress gate, bank group 0's gate and
the west tap are estimated 20 to 36 ps late, so the error between any two
registers reaches 44.5 ps, against the 13.8 ps that set the flow's 10 ps hold
margin. Hold repair at global routing therefore over-pads paths into those
regions and under-pads paths out of them, and the ECO, which times on
extraction, mends the rest (eight buffers here). The estimate of the subtree
nets below the gates is the next thing to fit.

Not checked: the DRC deck's other 302 windows, the drop inside the macros,
and timing at the SRAM pins beyond their typical-only views.
