c03: the planned trunk on the present RTL
=========================================

The block's synthesized netlist of 47,064 instances (16 paths, 10,523 flops) was taken from
the floorplan through detailed routing with the clock tree stage of c02, and one change to
that stage came out of it.

The first try put the free-list registers at 325 ps, 33 ps behind the domain's mean. The
balance had measured each gate with its SRAM drivers still unpadded, and the pads that came
later took load off the gate's output, so the bank and scheduler registers arrived 8 to 15 ps
earlier than they had been padded for. The SRAM pads now stand behind a small buffer of their
own, the tap pads likewise, and every new cell is legalized before the next measurement, which
had moved the SRAM drivers by up to 12 um. Within the stage's own estimate the branches then
agree to 6 ps, before and after legalization.

The clone rule of c02 applied twice on this placement: 167 free-list registers stand 100 um
west of the scheduler's gate and 445 ingress registers beside the framer, and each group went
behind a clone of its gate.

======================================== ==================== ====================
figure                                   SS                   FF
======================================== ==================== ====================
core_clk insertion, min to max (mean)    277 to 322 ps (291)  166 to 188 ps (177)
core_clk skew, SRAM pins included        44 ps                22 ps
ring_clk insertion                       117 to 120 ps        67 to 69 ps
worst gate enable setup, func            +551 ps (scheduler)
worst gate enable hold, func             +92 ps (framer)
worst setup slack, routed                -17 ps, TNS -17 ps
worst hold slack, routed                                      -2 ps
======================================== ==================== ====================

The largest clock pin slew at TT is 46 ps. 9,589 of the 10,333 core_clk registers sit behind
a gate (92.8%), 1.1% of the instances are SLVT, and cells, taps and macros fill 61.1% of the
core. Global routing ended with 168 edges over capacity and detailed routing with 55
violations, all on M4 and V4 at the link memories' pins.

The skew of 44 ps is mostly the two bank groups, whose registers arrive 15 to 20 ps later after
routing than the stage's estimate put them, at the tree builder's own buffers below the gates.
The one setup miss is the NEXT memory's read address, a link memory input.

Not checked, or open:

- The extraction ran with connection faults allowed, because of the router's shorts at the
  link memories' pins. The project's own clock checks refuse such a layout, as they must.
- The stage's timing repair and the global-route stage's repair both see the SRAM clock pins
  60 to 70 ps later than extraction does, because the estimates price the wide SRAM clock nets
  at the platform's rates. Hold repair then pads the SRAM inputs for a clock that comes
  earlier: 11,025 hold buffers at the tree stage and 8,041 more at global routing.
- The sign-off command was not run on this layout.
