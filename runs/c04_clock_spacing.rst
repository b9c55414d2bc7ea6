c04: clock wires and their spacing on releases 1.2 and 1.3
==========================================================

The two clock trees carry 86 nets with a non-default rule. The root and the
two trunk nets are on ``clk_trunk`` and the ten SRAM driver nets on
``clk_sram``. The other 73 are on ``CTS_NDR_0`` (double spacing): the gate and
tap outputs, the SRAM branches and their pads, the tree builder's upper levels,
and on ring_clk the mux output and its pads. Release 1.3's ECO held these wires as special nets through its
detailed routes (review finding P4), and review finding P6 suspects that the
router then spaced new wires to them at the layer's own spacing. Before any
repair we measured what that did to the clock nets and where it costs time.

What was measured
-----------------

Both layouts come from the clean builds of their sign-off runs: release 1.2
(run m10, DEF ``152d6a3e``) and release 1.3 (run m14, DEF ``4b02a5d5``). Each
was read with OpenROAD's extraction of the same DEF (``txs_refill_open.spef``
and ``txs_power_open.spef``, as sign-off extracts) and with the SS func table
that ``scripts/clock_measure.tcl`` wrote on that extraction in the same build.
``eco/clock/ndr_spacing.py`` listed the wires of other nets inside each rule's
spacing on both DEFs. The tables come from ``eco/clock/clock_tables.py`` and
the picture from ``eco/clock/clock_wires_image.py``:

.. code-block:: text

   make -f eco/clock/measure.mk clock-tables clock-tables-case clock-picture \
     CLOCK_BEFORE_DEF=<m10 build>/pnr/txs_refill.def \
     CLOCK_BEFORE_TABLE=<m10 build>/refill/clock/func_SS.tsv \
     CLOCK_AFTER_DEF=<m14 build>/pnr/txs_power.def \
     CLOCK_AFTER_TABLE=<m14 build>/power/clock/func_SS.tsv

   ndr_spacing: 0 wires of 0 nets (0 of them clock nets, special nets apart) inside the spacing of 0 of 86 ruled clock nets
   ndr_spacing: 1381 wires of 520 nets (17 of them clock nets, special nets apart) inside the spacing of 54 of 86 ruled clock nets
   clock-tables-case: lost_net fails, as it must: clock-tables: .../cases/lost_net.spef has no *D_NET for 1 clock nets, such as clk_trunk_east7066
   clock-tables-case: cut fails, as it must: clock-tables: .../cases/cut.tsv: no closing 'end' line, the run was cut short

The generator traces both trees in the DEF from the clock muxes down to the
register and macro clock pins, so every net of core_clk (474 with the port)
and ring_clk (27) is classed by the cell that drives it. The trunk is the port,
the mux, the root and trunk buffers (and the ring pads on ring_clk). The
branches run from ``clk_branch_*`` through their pads to a gate or tap. Gate
outputs take the seven gates (clones included), the two taps and the pads
between a gate and its subtree. SRAM clock nets run from ``clk_branch_sram*``
through their pads and ``clk_sram*`` to the macros. The tree builder's nets are
split into upper levels and leaf nets. Both layouts have the same clock nets
with the same classes and rules. The generator also compares each clock net's
wires with release 1.2's, and checks every core_clk leaf of the clock table
against the gate or tap that the DEF puts above it.

Capacitance
-----------

Total capacitance of the extraction's ``*D_NET`` lines, in fF:

======== ======================= ==== ========================= =========== =========== ========
clock    class                   nets rules (nets)              release 1.2 release 1.3 change %
======== ======================= ==== ========================= =========== =========== ========
core_clk trunk                   5    none 2, clk_trunk 3       56.0        57.2        +2.1
core_clk branches                24   none 24                   2.4         2.3         -3.6
core_clk gate outputs and clones 13   CTS_NDR_0 13              61.0        79.9        +31.1
core_clk SRAM clock nets         38   CTS_NDR_0 28, clk_sram 10 111.8       114.2       +2.1
core_clk upper tree levels       45   none 22, CTS_NDR_0 23     386.4       413.8       +7.1
core_clk leaf nets               349  none 349                  1525.3      1567.4      +2.8
core_clk all nets                474                            2142.9      2234.8      +4.3
ring_clk trunk                   9    none 1, CTS_NDR_0 8       6.3         6.7         +6.2
ring_clk upper tree levels       6    none 5, CTS_NDR_0 1       26.4        35.8        +35.6
ring_clk leaf nets               12   none 12                   25.9        25.9        +0.0
ring_clk all nets                27                             58.6        68.4        +16.7
======== ======================= ==== ========================= =========== =========== ========

========= ==== =========== =========== ======== =============== ================ ================
rule      nets release 1.2 release 1.3 change % wires as in 1.2 nets with wires  pieces of wire
                                                                in spacing (1.3) (1.3)
========= ==== =========== =========== ======== =============== ================ ================
none      415  1779.8      1826.5      +2.6     38              0                0
CTS_NDR_0 73   258.5       311.8       +20.6    59              54               1379
clk_sram  10   107.4       107.9       +0.4     10              0                0
clk_trunk 3    55.8        57.0        +2.1     2               0                0
========= ==== =========== =========== ======== =============== ================ ================

The check reads the wires of signal and clock nets beside wire of a rule.
Wire that the router wrote as taper asks no rule's spacing and is left out,
and the grid's vias and straps are listed apart (review findings K1, K2).
Release 1.2 has no signal or clock wire inside a rule's spacing. On release
1.3, 1,379 pieces of wire of other nets lie inside the spacing of 54 of the 73
``CTS_NDR_0`` nets (each piece counted once for each clock net that it comes
near; the table's count), 1,313 of them at exactly the layer's own minimum
spacing (for example 24 nm on M4, where the rule asks for 48 nm):

.. code-block:: text

   clock_net  rule       layer  net        kind    gap_nm  spacing_nm  x_um     y_um
   _011682_   CTS_NDR_0  M4     _006213_   signal  24      48          144.729  36.588
   _011682_   CTS_NDR_0  M4     _015247_   signal  24      48          143.381  36.492

Of the 52 nets with a rule that gained more than 5%, 47 have wires of other
nets inside their spacing, and 50 kept exactly release 1.2's wires, so their
gain is coupling to new neighbours and not a longer route. The nets of 1 fF or
more are listed below. The others are pads and SRAM branches under 1 fF each,
and the generated table lists them all.

========================= ======================= ============== =========== =========== ======== ============
net                       class                   wires against  release 1.2 release 1.3 change % wires in
                                                  release 1.2    fF          fF                   spacing
========================= ======================= ============== =========== =========== ======== ============
clknet_1_0__f__011682_    upper tree levels       175 of 184 new 5.26        9.15        +74.0    207
clknet_0__011681_         upper tree levels       same           7.26        11.69       +60.9    149
_011681_ (bank0 gate)     gate outputs and clones same           8.88        13.80       +55.4    177
clk_tap_west7054          gate outputs and clones same           3.12        4.81        +54.2    5
_011682_ (bank1 gate)     gate outputs and clones same           8.33        12.06       +44.7    147
_011679_ (ingress gate)   gate outputs and clones same           2.95        4.16        +41.1    33
clknet_0__011676_         upper tree levels       same           20.21       28.17       +39.3    31
clk_pad7090               gate outputs and clones same           8.93        12.37       +38.5    72
clknet_2_0_0__011679_     upper tree levels       same           5.10        6.62        +29.8    9
clknet_2_3_0__011679_     upper tree levels       same           4.85        6.29        +29.7    13
clknet_0_clk_tap_west7054 upper tree levels       same           24.54       30.58       +24.6    96
_011680_ (framer gate)    gate outputs and clones same           3.94        4.87        +23.6    24
clknet_0__011677_         upper tree levels       same           14.40       17.34       +20.4    60
clknet_0__011679_         upper tree levels       same           15.25       18.31       +20.1    28
clk_tap_east7055          gate outputs and clones same           12.94       15.41       +19.1    28
clknet_1_1__f__011682_    upper tree levels       20 of 142 new  4.50        5.05        +12.3    23
clknet_2_2_0__011679_     upper tree levels       same           5.08        5.50        +8.3     8
_011676_ (ring_clk mux)   trunk                   same           5.18        5.48        +5.8     3
_011678_ (root)           trunk                   same           3.27        3.46        +5.6     0
========================= ======================= ============== =========== =========== ======== ============

The 116 nets without a rule that gained more than 5% are 110 leaf nets and six
upper-level nets. All but four were drawn again at the leaf buffers that
release 1.3 made a size smaller (P3), and the leaf nets gained 2.8% as a class.

Arrival
-------

Mean arrival at the core_clk register and macro clock pins at SS in func, in
ps, with the ungated registers split by the tap above them:

================= ===== =========== =========== =========== =========== ====== ======= ======= ======= =======
region            pins  early 1.2   late 1.2    early 1.3   late 1.3    late   pins    worst   pins    worst
                                                                        change over    late    over    late
                                                                               350 1.2 1.2     350 1.3 1.3
================= ===== =========== =========== =========== =========== ====== ======= ======= ======= =======
ingress           4631  277.8       325.8       283.4       331.5       +5.7   0       330.0   0       337.0
bank0             564   289.8       336.9       306.5       355.4       +18.5  0       339.7   455     361.3
bank1             564   284.5       333.2       307.6       358.9       +25.7  0       337.2   560     362.8
sched             2840  266.5       312.6       270.5       317.0       +4.4   0       331.5   0       334.5
framer            1038  272.3       320.4       276.7       324.9       +4.5   0       321.9   0       326.1
ungated, east tap 367   271.7       314.5       274.7       318.1       +3.6   0       315.8   0       322.1
ungated, west tap 377   279.6       323.1       282.9       327.0       +3.9   0       326.0   0       334.8
all core_clk      10381 275.0       322.2       281.5       329.0       +6.8   0       339.7   1015    362.8
================= ===== =========== =========== =========== =========== ====== ======= ======= ======= =======

Every pin over 350 ps is in a bank region. The late arrival along each gate's
subtree shows where the time is added from release 1.2 to release 1.3: up to
the gate's input, from there to the mean of its leaf buffers' inputs, and from
there to the mean of its registers:

======================= ======== =============== ============
gate or tap             to input to leaf buffers to registers
======================= ======== =============== ============
u_icg_bank0.u_icg       +0.2     +14.2           +4.1
u_icg_bank1.u_icg       +1.0     +19.9           +4.8
u_icg_framer.u_icg      +1.2     -0.4            +3.6
u_icg_ingress.u_icg     +0.3     +0.9            +5.3
u_icg_ingress_far.u_icg +1.2     +1.6            -5.1
u_icg_sched.u_icg       +1.4     +1.1            +2.1
u_icg_sched_far.u_icg   +0.1     -0.9            +2.8
clk_tap_east7628        +1.2     +1.8            +0.6
clk_tap_west7627        +0.5     +4.9            -1.5
======================= ======== =============== ============

Cause
-----

The smaller leaf buffers add a few ps below every gate, but the bank regions
lose 14 to 20 ps more between the gate and the leaf buffers, on the nets with a
rule that gained most. The bank gates' output nets gained 4.9 and 3.7 fF, which
the ICGx4 gates drive directly (the ingress gate's net gained 1.2 fF). Bank1's
subtree also hangs behind two BUFx2 pads, and the second of them drives
``clk_pad7090``, which gained 3.4 fF. The late arrival at the cells behind those
nets (ps):

================= ====================== ================= ======== ======== ======== ========
gate              cell                   input net         C 1.2 fF C 1.3 fF late 1.2 late 1.3
================= ====================== ================= ======== ======== ======== ========
u_icg_bank0.u_icg clk_pad7660            _011681_          8.88     13.80    186.3    192.9
u_icg_bank0.u_icg clkbuf_2_0__f__011681_ clknet_0__011681_ 7.26     11.69    271.8    285.5
u_icg_bank0.u_icg clk_sram7640           clk_pad7109       0.08     0.12     271.4    283.1
u_icg_bank1.u_icg clk_pad7662            _011682_          8.33     12.06    168.6    175.2
u_icg_bank1.u_icg clkbuf_1_0__f__011682_ clk_pad7090       8.93     12.37    249.7    267.0
u_icg_bank1.u_icg clkbuf_1_1__f__011682_ clk_pad7090       8.93     12.37    255.2    274.2
u_icg_bank1.u_icg clk_sram7648           clk_pad7117       0.07     0.13     258.8    268.9
================= ====================== ================= ======== ======== ======== ========

The tables support P6's reading. The gain comes with wires of other nets
inside the rule's spacing, on clock wires that did not move. The repair has to
restore the spacing of the ``CTS_NDR_0`` nets at the bank gates first
(``_011681_``, ``_011682_``, ``clk_pad7090``, ``clknet_0__011681_`` and
``clknet_1_0__f__011682_``). The ``clk_trunk`` and ``clk_sram`` nets gained
little and have no wire of another net inside their spacing. Note that both
rules ask for no more than the layer's own spacing on M1 to M4.

.. figure:: c04_bank_clock_wires.png

   Release 1.3 (run m14), M4 only, x 140.3 to 146.3 um and y 35.1 to 38.1 um,
   below bank 4 beside bank group 1's SRAM branch buffers. The area is the 6 by
   3 um window with the most M4 wires inside a rule's spacing. Clock nets with
   a rule are red (``_011682_``, ``clk_pad7090``, ``clknet_1_0__f__011682_``,
   ``clk_branch_sram7076``, ``clk_pad7116``, ``clk_sram7075``), their rule's
   spacing is pink, the 33 wires of other nets that reach into it are blue and
   the other wires are grey.

Not checked, or weak
--------------------

- Release 1.3 differs from release 1.2 in two ways at once, the lost spacing
  and the smaller leaf buffers. The stage table separates them only by where
  the time is added. Run m12's layout (smaller leaves, spacing kept) was not
  measured here.
- Only SS in func was tabulated. Shift mode and FF were not.
- The capacitance is the extraction's total per net, with coupling to other
  nets counted as grounded. The arrivals come from the clock tables, which read
  the same extraction.
- Five nets with a rule gained more than 5% with no wire inside their spacing:
  three SRAM pads and branches and one ring_clk pad, each under 0.25 fF, and
  the root net ``_011678_`` (+5.6%). Coupling from wires just outside the
  spacing or on the layers above and below was not examined.
- ``ndr_spacing.py`` writes one row for each piece of a neighbour's wire and
  each clock net that it comes near, at the middle of the gap between them.
  A first version of it wrote a row for each shape of the clock wire instead,
  which repeated neighbours beside overlapping shapes (segment, via metal,
  patch). The tables here come from the second version. Trials t1 and t2 ran
  the first, which gave the same list of 520 nets. The 520 nets include 17
  clock nets of the tree, one of them with a rule itself.
- Beside release 1.2's taper, at pins, 279 pieces of signal wire lie inside
  ``CTS_NDR_0``'s spacing, and a VSS via of the grid lies 22 nm from
  ``clk_pad7089`` (review findings K1, K2). Neither counts above.
- The picture shows one layer in one small area. In that area a separate
  check of the same geometry found no wire inside the spacing that
  ``ndr_spacing.py`` missed.
