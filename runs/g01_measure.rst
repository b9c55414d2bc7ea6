g01: release 1.4 timed at 1.000 ns
==================================

Release 1.5 is to be a 1 GHz grade of release 1.2's function on the same outline. Before
planning it we timed release 1.4's routed layout, as signed off by run m17, with core_clk at
1000 ps, and sorted every setup endpoint that misses or comes within release 1.5's goal of
+10 ps.

The layout is release 1.4's DEF (``28fcaa39``, beside m17's ``pnr/txs_clock.odb``), read with
the platform's LEFs because OpenROAD cannot read the router's database. The parasitics are
sign-off's own extraction of it (``SS.spef``, and ``FF.spef`` for hold). The libraries are
sign-off's set at each corner (RVT, LVT and SLVT, with the sequential views stripped of the
clock gates' ``when`` condition on CLK to GCLK, as sign-off reads them). The constraints are
``txs_func.sdc`` and ``txs_shift.sdc`` with ``TXS_CORE_PERIOD=1000``, propagated clocks,
``::clock_tree_built`` set and on-chip variation, so the 5% derates and 35 ps of setup
uncertainty apply as in sign-off. The port delays stay at their absolute budgets, so every
port path loses 111 ps. The run was:

.. code-block:: text

   make -f grade/measure.mk grade-tables \
     GRADE_MEASURE_DB=/var/cache/txs-clean-3028c8a-build/pnr/txs_clock.odb \
     GRADE_MEASURE_SPEF=/var/cache/txs-clean-3028c8a-build/signoff/txs_clock/parasitics/SS.spef \
     GRADE_MEASURE_OUT=/var/cache/txs-build/h1/measure

It ran five OpenROAD sessions one after another at four threads, in about 12 minutes. The
same script with ``TXS_CORE_PERIOD`` unset gives +24.7 ps setup and +25.6 ps hold in func at
SS, which are sign-off's figures for m17, so the set-up times the layout as sign-off does.

Setup in func at SS
-------------------

At 1000 ps the worst setup slack is -86.3 ps. 1,090 endpoints miss and 1,426 are below
+10 ps. Each endpoint goes into the first class whose rule its names match
(``grade/classes.py``):

===================== ===== ======== ========== ====== =================== ================================ =============
class                 < 0   < +10 ps worst (ps) stages Vt of worst path    worst path's cells (um), side    clock (ps)
===================== ===== ======== ========== ====== =================== ================================ =============
pick loop             386   465      -86.3      28     SLVT 21 LVT 8       225,30 to 263,70 (east)          315.6 / 266.0
NEXT read address     7     7        -84.7      30     SLVT 12 LVT 19      227,70 to 250,117 (east)         314.5 / 269.2
other SRAM inputs     18    18       -74.0      17     SLVT 6 LVT 11 RVT 1 63,8 to 216,117 (west to east)   323.2 / 266.1
ingress input paths   0     0
ingress ready outputs 2     2        -26.7      4      LVT 1 RVT 4         0,6 to 243,19 (west to east)     313.4 / 323.6
egress outputs        6     16       -33.2      5      SLVT 2 LVT 3 RVT 1  196,27 to 269,83 (east)          318.5 / 323.6
credit grant inputs   0     0
gate enables          3     3        -79.1      22     SLVT 8 LVT 14 RVT 1 64,14 to 116,32 (west to centre) 329.0 / 275.7
the rest              668   915      -82.3      21     SLVT 8 LVT 11 RVT 3 64,20 to 116,32 (west to centre) 329.0 / 280.8
total                 1,090 1,426
===================== ===== ======== ========== ====== =================== ================================ =============

The count below +10 ps includes the misses. Stages are the cells between the launching and the
capturing register, and the Vt mix also counts the launching flop. The side cuts the die (269.5
by 134.7 um) into thirds. The clock column gives the late arrival at the launching clock pin
and the arrival that the check used at the capture: the early one at a register, and at a port
the arrival at the reference pin of its budget. Between registers the check gives back up to 40
ps of reconvergence pessimism on top (31.2 ps on the pick loop's worst path). Every endpoint is
counted once, with its worst path. Nine endpoints have a ring_clk crossing bound as their worst
path, now 1000 ps: five ``u_regs.reg_rdata`` bits in the rest and four ``u_credit.ded`` bits in
the pick loop.

No ICG enable pin comes within +10 ps, so the three gate enables are the registers that hold
an enable (``u_enqueue.ingress_clk_en``, ``u_bufmgr.bank0_clk_en`` and ``bank1_clk_en``).
No path from an ``in_*`` or ``cr_*`` port or from ``eg_ready`` comes within +10 ps. The rest
falls mostly into four groups of registers:

================================================================ ==== ======== ==========
registers                                                        < 0  < +10 ps worst (ps)
================================================================ ==== ======== ==========
``u_pathq.heads`` (the dequeue, from ``u_sched.spend_last``)     221  338      -44.0
bank write data (``sram_data``), from the ingress FIFOs          122  161      -81.4
classifier (``admitted``, ``cls_out_hopid``, ``cls_path``, ...)  124  126      -81.3
ingress FIFO state (``record_pending``, ``head_row``, ...)       90   91       -82.3
others, in 24 register groups                                    111  199      -80.4
================================================================ ==== ======== ==========

Worst paths
-----------

The pick loop's worst path runs from ``u_sched.spend_last[2]`` to ``u_credit.pool[7]``, an
RVT flop (``SDFHx1_ASAP7_75t_R``, 37.1 ps of setup). Data arrive at 1311.3 ps against
1225.0 ps required. Its cells lie within 38 by 40 um in the east and its wires add only
15.6 ps.

===== ================================ ==================== ==== ========= =========
stage instance                         cell                 Vt   wire (ps) cell (ps)
===== ================================ ==================== ==== ========= =========
0     ``u_sched.spend_last[2]``        SDFHx2_ASAP7_75t_SL  SLVT 0.0       71.2
1     refill_eco76                     BUFx6f_ASAP7_75t_SL  SLVT 1.4       26.6
2     _049674_                         OA222x2_ASAP7_75t_L  LVT  0.8       38.9
3     _049675_                         OA332x1_ASAP7_75t_SL SLVT 0.0       31.0
4     _049676_                         OA331x1_ASAP7_75t_SL SLVT 0.0       44.6
5     _049679_                         OA21x2_ASAP7_75t_SL  SLVT 1.0       32.9
6     _049684_                         OR3x2_ASAP7_75t_SL   SLVT 0.8       22.6
7     _050102_                         OR3x2_ASAP7_75t_SL   SLVT 0.5       21.7
8     _050103_                         INVx2_ASAP7_75t_L    LVT  0.3       12.4
9     _050104_                         NOR2x1_ASAP7_75t_SL  SLVT 0.1       17.8
10    _050113_                         AND5x1_ASAP7_75t_SL  SLVT 0.3       47.3
11    _050114_                         AND3x2_ASAP7_75t_SL  SLVT 0.5       30.7
12    rebuffer4927                     INVx1_ASAP7_75t_SL   SLVT 0.4       8.1
13    _050138_                         OR4x2_ASAP7_75t_SL   SLVT 0.0       46.0
14    _050313_                         AND4x2_ASAP7_75t_SL  SLVT 0.3       30.0
15    _055092_                         AO32x1_ASAP7_75t_L   LVT  0.8       37.3
16    _055093_                         AO331x1_ASAP7_75t_SL SLVT 0.1       37.2
17    _055099_                         OR3x2_ASAP7_75t_SL   SLVT 0.2       47.0
18    _056525_                         AND2x2_ASAP7_75t_SL  SLVT 2.7       33.2
19    _057656_                         AND2x2_ASAP7_75t_L   LVT  1.5       28.2
20    _057683_                         AO332x1_ASAP7_75t_L  LVT  0.1       47.7
21    _057687_                         OR5x1_ASAP7_75t_SL   SLVT 0.1       39.5
22    _057693_                         OR4x2_ASAP7_75t_SL   SLVT 0.1       46.7
23    _057694_                         OR4x2_ASAP7_75t_SL   SLVT 1.0       54.1
24    rebuffer7774                     BUFx3_ASAP7_75t_SL   SLVT 1.8       31.1
25    _058508_                         AO331x1_ASAP7_75t_L  LVT  0.6       44.1
26    _058512_                         AND3x1_ASAP7_75t_L   LVT  0.0       19.7
27    _058513_                         AND4x1_ASAP7_75t_SL  SLVT 0.1       16.2
28    _058514_                         OAI22x1_ASAP7_75t_L  LVT  0.1       16.6
===== ================================ ==================== ==== ========= =========

The NEXT read address's worst path runs from ``u_pathq.head_count[11][1]`` through the cells
of release 1.1's functional ECO (``flush_eco``) into ``raddr_in[5]`` of ``u_linkmem.u_next``. Data
arrive at 1295.2 ps, 4.8 ps of it the last wire, against 1210.5 ps required (the memory's
setup is 50 ps).

===== ======================================== ===================== ==== ========= =========
stage instance                                 cell                  Vt   wire (ps) cell (ps)
===== ======================================== ===================== ==== ========= =========
0     ``u_pathq.head_count[11][1]``            SDFHx1_ASAP7_75t_L    LVT  0.0       61.7
1     flush_eco423                             BUFx2_ASAP7_75t_L     LVT  0.0       36.0
2     rebuffer5254                             INVx1_ASAP7_75t_L     LVT  1.1       33.2
3     remap8802                                AO21x1_ASAP7_75t_L    LVT  0.3       26.7
4     remap8803                                NAND2x1_ASAP7_75t_L   LVT  0.1       14.8
5     _050543_                                 MAJx2_ASAP7_75t_L     LVT  0.1       31.8
6     _050544_                                 OA33x2_ASAP7_75t_L    LVT  0.0       41.6
7     remap8012                                AND2x2_ASAP7_75t_L    LVT  0.1       39.5
8     flush_eco701                             NAND2x1_ASAP7_75t_SL  SLVT 2.5       23.2
9     flush_eco565                             BUFx2_ASAP7_75t_L     LVT  0.2       34.0
10    flush_eco712                             OA22x2_ASAP7_75t_L    LVT  0.2       28.4
11    flush_eco240                             NAND2x1_ASAP7_75t_SL  SLVT 0.1       19.8
12    flush_eco836                             OR5x1_ASAP7_75t_SL    SLVT 1.0       52.9
13    flush_eco808                             BUFx2_ASAP7_75t_L     LVT  0.5       34.0
14    flush_eco850                             AOI21x1_ASAP7_75t_SL  SLVT 0.3       19.4
15    flush_eco853                             NAND2x1_ASAP7_75t_SL  SLVT 0.1       12.1
16    flush_eco854                             OAI21x1_ASAP7_75t_SL  SLVT 0.1       10.0
17    flush_eco856                             AOI221x1_ASAP7_75t_SL SLVT 0.1       23.2
18    flush_eco767                             AND2x2_ASAP7_75t_SL   SLVT 0.3       32.6
19    flush_eco768                             AND2x2_ASAP7_75t_L    LVT  0.2       29.8
20    flush_eco817                             BUFx2_ASAP7_75t_L     LVT  0.3       32.0
21    flush_eco868                             NAND3x1_ASAP7_75t_L   LVT  0.9       35.3
22    flush_eco779                             NOR2x1_ASAP7_75t_L    LVT  0.2       25.6
23    flush_eco47                              AO331x2_ASAP7_75t_SL  SLVT 0.2       45.8
24    flush_eco4                               INVx3_ASAP7_75t_SL    SLVT 0.3       16.3
25    flush_eco818                             BUFx3_ASAP7_75t_SL    SLVT 2.6       23.8
26    _051522_                                 OA332x1_ASAP7_75t_L   LVT  0.2       42.5
27    _051366_                                 OA21x2_ASAP7_75t_L    LVT  0.3       27.6
28    _051371_                                 AND5x1_ASAP7_75t_L    LVT  0.1       48.5
29    flush_eco885                             NAND2x1_ASAP7_75t_SL  SLVT 0.6       15.3
30    remap8977                                OA21x2_ASAP7_75t_L    LVT  0.7       44.6
===== ======================================== ===================== ==== ========= =========

What each class asks for
------------------------

To size what a threshold swap can give, we took the SS Liberty delays of seven common cells at
the middle of their tables: an SLVT cell takes about 0.82 of the LVT delay, and an LVT cell
about 0.77 of the RVT delay. Applied to the worst path of each failing endpoint, with every
LVT and RVT cell on it made SLVT, this reaches +10 ps at 1,078 of the 1,090 endpoints and
touches 3,836 instances, which would take the SLVT share from 2.4% to about 9% against the
32% limit. The estimate holds loads and slews fixed and looks only at each endpoint's worst
path, so it is an upper bound, and it says nothing about leakage against the power goal.

- Pick loop. Its worst path is already 21 of 29 cells SLVT, its wires are short, and the
  swap estimate leaves it at about -42 ps, so it asks for RTL. The plan sized the loop at
  about 22 levels against the 23 that 1111 ps holds in LVT. Scaled to 1000 ps that is about
  21, and this path has 28. Its capture flop is RVT, and an LVT or SLVT flop there buys a
  few ps of setup. The grant decode into the counters
  (``u_credit.dec_hit`` to ``ded``, 88 misses, -77.3 ps) cannot take a register, because the
  credit latency already uses all 5 of its 5 cycles.
- NEXT read address. 30 levels, most of them LVT, all in the east, and 20 of them cells of
  release 1.1's functional ECO, which release 1.5 synthesizes afresh from its RTL. The swap
  estimate gives about +35 ps on the seven paths (75 cells), so Vt may close them, but the
  refill address select through the flush terms is a candidate for RTL work.
- Other SRAM inputs. DESC write data launched in the west ingress (x 64 um) reach the DESC
  macro at x 216 um, with 47 ps of wire and stages of 61 to 86 ps driving long wires. This
  asks for placement (the record mux near the link memories) or a pipeline register near
  them.
- Ingress ready outputs. ``in_path_full[6]`` leaves ``u_pathq`` at x 243 um and crosses the
  die to the west pins through RVT buffers (-26.7 ps). ``in_pcie_ready`` from the core reset
  synchronizer misses by 4.3 ps. Sizing and LVT buffers should close both.
- Egress outputs. ``u_framer.output_read`` drives all 128 data bits through a buffer tree
  (slews to 165 ps), an RVT OAI22 and a ``BUFx2`` port buffer, and the 560 ps budget leaves
  the path 440 ps. This asks for sizing, LVT, and a copy of the select flop for each group of
  bits.
- Gate enables. The enable registers' inputs are 20 to 22 levels deep. The swap estimate gives
  about +45 ps on the worst one, so Vt may close them, though the enable terms would gain from
  RTL work.
- The rest. The dequeue into ``u_pathq.heads`` (-44.0 ps) should close with Vt and sizing.
  The bank write data from the ingress FIFOs (-81.4 ps), the ingress FIFO bookkeeping
  (-82.3 ps) and the classifier's match (-81.3 ps) sit in the west and centre and need Vt on
  most of their cells or RTL work.

Shift mode and hold
-------------------

The shift period is unchanged. Only the reset bound in shift mode (one core_clk period from
``core_rst_n`` and ``ring_rst_n`` to their synchronizers) and the func setup figures move,
each by 111 ps. Hold does not change. The m17 column is sign-off's own timing of release 1.4
(its ``sta.tsv`` files).

===================== ================= ============= =============================================
mode, corner, check   m17, 1111 ps      g01, 1000 ps  worst endpoint at 1000 ps
===================== ================= ============= =============================================
func, SS, setup       +24.7             -86.3, 1,090  ``u_credit.pool[7]``
func, SS, hold        +25.6             +25.6, 0      ``g_ingress[3].u_ingress.skid[0][79]/SI``
shift, SS, setup      +1041.3           +930.3, 0     ``u_core_rst_sync.sync_meta`` from core_rst_n
shift, SS, hold       +25.6             +25.6, 0      ``g_ingress[3].u_ingress.skid[0][79]/SI``
func, FF, setup       +275.7            +164.7, 0     ``eg_data[24]``
func, FF, hold        +8.1              +8.1, 0       bank 4's ``wd_in[25]``
shift, FF, setup      +1075.7           +964.7, 0     ``u_core_rst_sync.sync_meta`` from core_rst_n
shift, FF, hold       +8.1              +8.1, 0       bank 4's ``wd_in[25]``
===================== ================= ============= =============================================

The g01 column gives the worst slack in ps and the endpoints below zero. At FF, 31 hold
endpoints are below +10 ps in both modes, as in sign-off's own tables at 1111 ps. The hold
goal is +5 ps.

Not done
--------

We timed SS for setup and FF for hold, not TT. Only the worst path to each endpoint was
recorded, and no threshold swap, sizing or RTL change was tried, so the estimates above are
Liberty ratios only. The ICG enable pins' own slack, clock period and pulse width checks of
the memories, slews, loads, insertion and skew were not looked at for 1 GHz, and ``signoff``
was not run. The runs table lists it as g01.
