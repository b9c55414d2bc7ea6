Murmanite-TXS 1.0 release notes
===============================

Release 1.0 of ``txs`` is the layout built from commit 23d84a6 by run m04
(``make signoff THREADS=8 PNR_THREADS=8`` on a clean checkout). That run
rebuilt synthesis, the layout and its ECO stage, signed the ECO stage's layout
off, wrote the hand-off views from it and read them back, and ran the
project's own checks. A second sign-off of the same layout with the release
bars (``signoff run signoff/txs.toml --release``, the release run) passed as
well. Run m05 rebuilt the release from a clean checkout of 91e27e2 with
``make signoff SIGNOFF_FLAGS=--release``: the sign-off with the release bars
passed against the committed record, every own check and read-back passed
again, and the layout is byte for byte m04's, so the views belong to 23d84a6
and 91e27e2 alike. Later commits change documents and run records, the ECO's
make rule (its rerun gave the released DEF byte for byte) and the timing
scripts' Liberty loading (figures unchanged). The integration notes give the
pins, port budgets, clocks, supply and scan of the block.

Sign-off
--------

================ ============ ====================================================
run              verdict      checks
================ ============ ====================================================
m04 (record)     SIGNOFF PASS 28 passed; not applicable: frozen, antenna, rebuilt,
                              levels, faults, record (figures written to the
                              record, not compared)
release run      SIGNOFF PASS 29 passed, the record check included; not
                              applicable: frozen, antenna, rebuilt, levels, faults
m05 (release)    SIGNOFF PASS 29 passed, the record check included, in the
                              release target from a clean checkout of 91e27e2
================ ============ ====================================================

Both give a worst setup slack of +53.7 ps (functional mode, SS) and a worst
hold slack of +5.2 ps (functional and shift mode, FF), a static IR drop of
1.58% on VDD and 1.39% on VSS, and 67.4 mW at the sustained workload.

Hand-off views
--------------

The views are written by ``make views`` into ``build/views``, whose
``MANIFEST`` holds the commit and the SHA-256 of the layout and of every view.
The DEF and GDS hashes there equal the inputs of both sign-offs.

================================= ==================================================
file                              read-back in m04
================================= ==================================================
``txs.gds``, ``txs.lef``          read in KLayout against the layout's DEF: 724 of
                                  724 pins on their edges and layers (722 signal,
                                  VDD 12 and VSS 13 straps on M9), 137,951 instances
                                  of 177 masters, the two SRAM masters empty, 724
                                  pin labels; pass
``txs_ss.lib``                    two copies timed in OpenSTA against the port
                                  budgets: 1,430 ports, worst setup 48.3 ps, worst
                                  hold 40.0 ps; pass
``txs_ff.lib``                    the same at FF: worst setup 301.2 ps, worst hold
                                  10.7 ps; pass
``txs.v``                         the bench's short run in the four-state simulator
                                  with the kit's cell models; pass
``txs_physical.v``                netlist with taps, fill and decap; not read back
``txs_ss.spef``, ``txs_ff.spef``  parasitics of each corner's session; not read
                                  back
``txs_func.sdc``,                 constraints of both modes; the functional one is
``txs_shift.sdc``                 read by the Liberty read-back
``txs_ss.clocks``,                clock arrival at the reference register; read by
``txs_ff.clocks``                 the Liberty read-back
================================= ==================================================

Each read-back was also seen to reject a broken copy (``make views-cases``,
m04), with its expected message:

========================== ==========================================================
broken copy                rejected with
========================== ==========================================================
LEF pin inside the edge    ``LEF: pin eg_valid is not on the east edge (inside)``
LEF pin on another layer   ``LEF: pin core_clk is on M6, the DEF has it on M5``
GDS with an empty cell     ``GDS: cell INVx1_ASAP7_75t_L is empty``
Liberty with lost arcs     ``no max path -from p0_cr_valid``
Liberty in the wrong unit  ``negative max slack -714415.1 ps at p0_in_pcie_ready``
netlist with two bits      ``byte 0 is d4, expected b4``
swapped
========================== ==========================================================

Own checks
----------

Every check of the project's own passed in m04 on the ECO stage's layout.

=================================== ================================================
check                               result (m04)
=================================== ================================================
floorplan and scan                  all items passed; 24 chains, 10,523 flops
cell census                         60,620 standard cells, taps and fill apart, none
                                    unclassified
route-stage shift hold              +29.2 ps at SS, +0.9 ps at FF, before the ECO
insertion, core_clk                 284.9 to 315.9 ps at SS (at most 350 ps)
skew, core_clk                      31.0 ps at SS, 26.5 ps at FF, SRAM pins included
                                    (at most 80 ps)
gate share                          9,589 of 10,333 registers (92.8%, at least 85%)
gate enables                        worst setup +619.5 ps (SS), hold +93.3 ps (FF)
utilization                         58.8% (at most 70%)
SLVT share                          924 of 60,620 instances (1.5%, at most 32%)
clock slew                          worst 98.3 ps at SS, 91.4 ps at FF; not judged,
                                    because the constraints set no clock-path limit
scan shift                          24 chains, 583 shift cycles, no errors
reset X, RTL and netlist            no unknown control output after reset, at three
                                    clock phases each
clock tree report                   written to the clock tree report and its picture
floorplan picture                   written to ``runs/txs_floorplan.png``
=================================== ================================================

Known limitations
-----------------

- The SRAMs have typical timing views only. Timing at the SRAM pins is an
  estimate, and so are the macros' power (the fixed allowance of 4 mW a bank
  and 1.5 mW a link memory) and the IR drop that rests on it.
- The macros have no layout in the GDS, because the kit gives abstracts only.
  They must be replaced by the SRAMs' own GDS at the chip.
- The IR analysis counts each macro as one node joined to all its supply pins,
  so the drop inside a macro is left out.
- The DRC deck ran on 76 of the die's 378 windows in both sign-offs. The other
  302 were not checked.
- Hold at FF has +5.2 ps of margin, in both modes.
- Two mutants survive sign-off's mutant check, which still passes its bars
  (28 of 30 caught). The scheduler gate's enable held open (``txs.sv``) is
  caught by the RTL's gate assertion and the bench's probe, but the mutant
  check cannot count either of them. The path queues' last-head test
  (``txs_pathq.sv``) changes nothing that the specification fixes, and no
  check drawn from the specification tells it apart.
- A path flush has no completion bound while enabled paths send one-word
  packets back to back, since the flush then never gets the NEXT read port
  (interface specification, Path flush).
