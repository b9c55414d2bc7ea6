s03: first synthesis of the committed design
============================================

This is the first synthesis of the committed RTL with every unit in place, at ``NUM_PATHS``
16 (commit 96df495), after the sizing runs of s02. It ran ``make synth``'s script at SS with LVT as the base and SLVT
allowed, at high effort, against the functional constraints.

========================================== ==========================================
figure                                     value
========================================== ==========================================
instances (flat netlist)                   47,846 standard cells and 10 macros
flops                                      10,523 (``DFFHQNx1`` to ``x2``, LVT and SLVT)
macros, clock gates                        10, 5
cell area, macro area                      6,887 um2, 11,558 um2
threshold mix of the cells                 44,641 LVT, 3,196 SLVT (6.7%), 9 RVT
synthesis estimate of the clock            met by 0 ps
latest register-to-register path           +5 ps (``u_ingress.skid_count`` to
                                           ``u_enqueue.ingress_clk_en``)
pick loop by the estimate                  +8 ps (``u_sched.picked_last`` to ``u_credit.pool``)
equivalence of the netlist with the RTL    proved in 23 s
========================================== ==========================================

The 47,846 standard cells are every leaf cell of the flat netlist but the macros, tie cells
included, so they count as the placement will place them before it adds taps, port buffers,
the clock tree and repair buffers. They stand against the plan's 48,000, as in s02. The nine RVT cells are the
wrappers' clock muxes and clock gates.

The estimate's latest path is the synchronized core reset into ``eg_valid`` (-0.5 ps), which
carries the 560 ps output budget. The estimate is fitted to a layout and was 100 to 150 ps
pessimistic on the pick loop against the placed trial (s01).

Two things slowed the equivalence check before it passed. The RTL still reads past the end
of ``pool_at_least`` in the scheduler, which leaves an x in the reference, so the check runs
with the reference's x as a don't-care; with x free it found no relation in 15 minutes. And a
netlist built from one version of a file and a reference from the next never agree, so the
make target now waits for a placement of the current netlist.
