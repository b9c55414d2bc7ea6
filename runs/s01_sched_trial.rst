s01: the scheduling core synthesized and placed alone
=====================================================

The pick loop (credit compare, round-robin pick, pool spend and the next compare) was the
plan's hardest path, so the path state, credit and scheduler RTL was synthesized and placed
alone before the rest of the design joined it. The RTL was the trial version of those three
units, joined by a trial wrapper with no register decode. Synthesis ran at SS with LVT as
the base and SLVT allowed, the registers kept by name, and every flop a ``DFFHQN``. The
placement then swapped every flop for its ``SDFH`` scan twin (SE and SI left open), placed
the cells at 55%, built a clock tree, repaired setup and timed the result at SS with
propagated clocks, 5% derates on cells and nets and 35 ps of setup uncertainty.

========================================== ==========================================
figure                                     value
========================================== ==========================================
instances after synthesis                  25,934 (3,656 flops, 0 macros)
cell area after synthesis                  3,222 um2
SLVT share after synthesis                 16.4%
slack, register to register, synthesis     -12 ps by the estimate
                                           (``u_pathq.head_count`` to ``u_pathq.heads``)
pick loop, synthesis estimate              -10 ps (``u_credit.pool`` to ``u_sched.el_pool0``)
instances after placement                  27,900, with taps and repair
worst register to register, placement      +94 ps (``u_sched.spend_last[2]`` to
                                           ``u_credit.pool[11]``, 28 cells, 21 of them SLVT)
pool register to the eligibility registers +385 ps
clock tree of the trial                    208 ps insertion, 98 ps of setup skew
========================================== ==========================================

The loop closes with 94 ps to spare, which agrees with the +78 ps of the same path inside the
whole datapath (run p04). The threshold form of the pool test moved the long
part of the loop from the pool register into the spend and pool update: the eligibility
registers that read the pool have 385 ps left, and the worst path now runs from the spend
that the pick selects into the pool's next value.

The synthesis estimate is pessimistic here because the trial's output budgets (300 ps before
the edge) made its latest paths end at ports; those ports are other units' inputs in the
design and the placed run does not count them. The trial tree is smaller than the design's,
so the design's 80 ps skew budget can take up to about 50 ps of the margin. Hold was not
repaired or judged, and nothing else of sign-off was run on this netlist.

A 25,934-instance scheduling core on top of about 41,000 instances of datapath units puts
the design well over the plan's 48,000 at 32 paths, as run p04 also found.
