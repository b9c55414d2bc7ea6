Murmanite-TXS specification
===========================

.. The sections before "Unit boundaries" are written around this one.

Unit boundaries
---------------

The RTL is split into the units of the plan. This section fixes the signals
between the scheduling core (``txs_pathq``, ``txs_credit``, ``txs_sched``,
``txs_regs``, ``txs_ring_node``) and the datapath (``txs_ingress``,
``txs_classifier``, ``txs_freelist``, ``txs_bufmgr``, ``txs_bank``,
``txs_linkmem``, ``txs_framer``), and the cycle budgets that each side keeps.
``P`` is ``NUM_PATHS`` and ``PW`` is ``$clog2(NUM_PATHS)``. Both come from
``txs_pkg``. Every signal here is a register output unless the table says
otherwise, and every one is on ``core_clk``.

Clocks and resets at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``txs`` instantiates two ``txs_clk_mux`` (core and ring roots, scan_clk when
``test_mode`` is high), two ``txs_rst_sync`` and five ``txs_icg``. Units get
``clk`` (the ungated core root, for port input registers, synchronizers and
clock-enable registers), their gated clock, and ``rst`` (synchronized, active
high, synchronous).

=============== ======================= ===================================
gated clock     enable                  flops behind it
=============== ======================= ===================================
gclk_ingress    ingress_clk_en          ``txs_ingress`` (not its input
                                        register), ``txs_classifier``
gclk_bank0      bank0_clk_en            banks 0 to 3 and their arbitration
gclk_bank1      bank1_clk_en            banks 4 to 7 and their arbitration
gclk_sched      sched_clk_en |          ``txs_pathq``, ``txs_credit`` (not
                sched_region_req        its input register), ``txs_sched``,
                                        ``txs_regs``, ``txs_freelist``,
                                        ``txs_linkmem``
gclk_framer     framer_clk_en           ``txs_framer``
=============== ======================= ===================================

Each enable is a register on ``clk`` whose output is high in every cycle that
ends with an edge at which some flop behind the gate may change, and high while
``rst`` is high. ``scan_en`` opens every gate through its test enable.
``sched_clk_en`` comes from the scheduling core and ``sched_region_req`` from
the datapath (free list and descriptor traffic); the top ORs them.

Configuration, from ``txs_regs``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ========= ==============================================
signal               width     meaning
==================== ========= ==============================================
cfg_path_enable      P         ``PATH_CONFIG.ENABLE``
cfg_path_flush       P         ``PATH_CONFIG.FLUSH``
cfg_path_adapter     2P        ``PATH_CONFIG.ADAPTER``, path p in [2p+1:2p]
cfg_path_prio        2P        ``PATH_CONFIG.PRIORITY``
cfg_path_weight      4P        ``PATH_CONFIG.WEIGHT``
cfg_path_ceiling     7P        ``PATH_CONFIG.CEILING``
cfg_path_in_hopid    11P       ``PATH_HOPID`` bits 10:0
cfg_path_out_hopid   11P       ``PATH_HOPID`` bits 26:16
cfg_pool_alloc       12        ``POOL_ALLOC``
==================== ========= ==============================================

Datapath to scheduling core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ========= ==============================================
signal               width     meaning
==================== ========= ==============================================
enq_valid            1         a packet is complete and its DESC entry written
enq_path             PW        its path
enq_block            7         its block
enq_cost             3         its cost in credits, 1 to 4
framer_ready         1         the scheduler may compute a pick in this cycle
drop_inc             4         one-cycle pulse per adapter: unmatched packet
len_err_inc          4         one-cycle pulse per adapter: malformed packet
free_blocks          8         blocks on the free list, 0 to 128
sched_region_req     1         clock enable request for gclk_sched
==================== ========= ==============================================

At most one enqueue a cycle. Two packets of one path are enqueued in the order
of their last beats.

Scheduling core to datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ========= ==============================================
signal               width     meaning
==================== ========= ==============================================
path_full            P         queued blocks of the path at or above its
                               ceiling (also the port ``in_path_full``)
pick_valid           1         a packet was picked
pick_path            PW        its path
pick_block           7         its block
flush_rel_valid      1         a flushed block is released
flush_rel_block      7         that block
==================== ========= ==============================================

A pick computed in cycle n needs ``framer_ready`` high in cycle n and shows as
``pick_valid`` in cycle n+1. The datapath therefore accepts one more pick after
``framer_ready`` falls. ``txs_freelist`` takes the framer's release and a flush
release in the same cycle.

Link memories
~~~~~~~~~~~~~

``txs_linkmem`` holds NEXT and DESC, each a ``fakeregfile_128x64`` behind
``txs_sram_tp``. Reads return data in the cycle after the read enable. A read
and a write of one address in one cycle return the old data, so the user
bypasses.

=================================== ================= =========================
ports                               user              entry
=================================== ================= =========================
next_we, next_waddr[6:0],           ``txs_pathq``     layout chosen by
next_wdata[63:0], next_re,                            ``txs_pathq`` (next block
next_raddr[6:0], next_rdata[63:0]                     and its cost)
desc_we, desc_waddr[6:0],           ingress side,     [8:0] length,
desc_wdata[63:0], desc_re,          ``txs_framer``    [19:9] egress HopID,
desc_raddr[6:0], desc_rdata[63:0]                     [23:20] PDF, rest 0
=================================== ================= =========================

Cycle budgets
~~~~~~~~~~~~~

Cycle L is the one in which the last beat of a packet is accepted at the west
edge, with empty queues, credit available and ``eg_ready`` high.

===================================== ======================= ============
step                                  owner                   cycles
===================================== ======================= ============
last beat accepted to ``enq_valid``   datapath                at most 4
``enq_valid`` to ``pick_valid``       scheduling core         3
``pick_valid`` to the header word on  datapath                exactly 5
``eg_data`` with ``eg_valid``
total                                                         at most 12
===================================== ======================= ============

A grant in cycle g (``cr_valid`` high at the port) gives a ``pick_valid`` that
uses it in cycle g+5 at the latest: input register, HopID decode, counter add,
eligibility register and pick. With the framer idle, the header of that packet
is on ``eg_data`` 5 cycles later, so the testbench measures the credit latency
as the cycles from grant to header, less 5.
