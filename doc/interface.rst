Murmanite-TXS interface
=======================

Murmanite-TXS (level and top module ``txs``) is the transport-layer transmit
scheduler of one USB4 port. Adapters on the west edge hand it packets, it holds
them in a 32 KB buffer, and it sends them east to the logical layer with a
transport header when the link partner has granted credit for them. This
document gives what is seen at the ports and in the ring registers, fully
enough to verify the block from. The internal plan is in the Murmanite-TXS
specification.

Parameters
----------

============== ======= =====================================================
name           value   meaning
============== ======= =====================================================
NUM_PATHS      16      path entries (16 to 48 allowed, fixed at synthesis)
SCAN_CHAINS    24      scan chains, each at most 700 flops
============== ======= =====================================================

Sizes that follow from these: a block is 256 bytes, there are 128 blocks
(32 KB), and a credit is 64 bytes of the link partner's receive buffer.

Ports
-----

Every port is synchronous to ``core_clk`` except where the clock column says
otherwise. ``a`` stands for each adapter: ``pcie``, ``usb3``, ``dp`` and
``dma`` (adapter numbers 0 to 3 in that order). P is ``NUM_PATHS``.

================== ===== ====== ========== ========================================
port               dir   width  clock      function
================== ===== ====== ========== ========================================
core_clk           in    1      --         900 MHz datapath clock
ring_clk           in    1      --         100 MHz register ring clock
scan_clk           in    1      --         scan shift clock
core_rst_n         in    1      async      core domain reset, active low
ring_rst_n         in    1      async      ring domain reset, active low
test_mode          in    1      static     1 selects scan_clk for every flop
scan_en            in    1      scan_clk   scan shift enable, opens every clock gate
scan_in            in    24     scan_clk   scan chain inputs
scan_out           out   24     scan_clk   scan chain outputs, defined in shift only
in_a_valid         in    1      core_clk   ingress beat valid
in_a_ready         out   1      core_clk   ingress beat accepted when valid and ready
in_a_data          in    64     core_clk   payload beat, byte k in bits 8k+7..8k
in_a_last          in    1      core_clk   last beat of the packet
in_a_len           in    9      core_clk   payload bytes, 1 to 256
in_a_hopid         in    11     core_clk   ingress HopID
in_a_pdf           in    4      core_clk   protocol-defined field of the header
in_path_full       out   P      core_clk   bit p: path p is at its block ceiling
eg_valid           out   1      core_clk   egress word valid
eg_ready           in    1      core_clk   egress word accepted when valid and ready
eg_data            out   128    core_clk   egress word, packet byte k in bits 8k+7..8k
eg_sop             out   1      core_clk   first word of a packet
eg_eop             out   1      core_clk   last word of a packet
eg_bytes           out   4      core_clk   bytes in the last word, 0 means 16
cr_valid           in    1      core_clk   credit grant valid, one per cycle, no ready
cr_pool            in    1      core_clk   grant to the shared pool
cr_hopid           in    11     core_clk   egress HopID of the path granted
cr_count           in    8      core_clk   credits granted
ring_in_valid      in    1      ring_clk   ring transaction arrives
ring_in_data       in    64     ring_clk   ring transaction
ring_out_valid     out   1      ring_clk   ring transaction leaves
ring_out_data      out   64     ring_clk   ring transaction
================== ===== ====== ========== ========================================

``scan_out`` carries the last flop of each chain. It is defined only in shift
mode, and in functional mode it follows flops that may have no reset, so
integration leaves it unobserved there.

Pin sides: ``in_*`` on the west edge (four bands from north: pcie, usb3, dp,
dma, then ``in_path_full``), ``eg_*`` in the middle of the east edge and
``cr_*`` below them, ``ring_*``, clocks, resets and test pins on the south edge
with ``core_clk`` in the middle.

Ingress
-------

Each adapter sends a packet as ceil(len/8) beats. A beat moves when
``in_a_valid`` and ``in_a_ready`` are both high at a rising edge of
``core_clk``. ``in_a_len``, ``in_a_hopid`` and ``in_a_pdf`` must hold the same
value on every beat of a packet; the block samples them on the first beat.
Payload byte i is in beat i/8, bits 8(i mod 8)+7 to 8(i mod 8). Bytes past the
length in the last beat are ignored. ``in_a_valid`` may be dropped between beats
and ``in_a_ready`` may fall at any beat.

The block classifies a packet by matching (adapter number, HopID) against the
ingress adapter and ingress HopID of every enabled path, with the configuration
in force in the cycle in which the port takes the packet's first beat. If
several paths match, the lowest path number wins. The packet keeps that outcome
until it is queued or dropped. It is never matched again, not even while it is
held for a full path or a free block or waits in its port behind another
packet, so a later change of ``ENABLE`` does not change it. Only a flush of its path
releases it (Path flush). The outcomes of a packet:

================================ ===========================================
case                             outcome
================================ ===========================================
matched, well formed             stored in one block and queued on the path
no enabled path matches          every beat accepted, packet dropped,
                                 ``DROP_COUNT`` of the adapter incremented
length 0 or above 256            every beat accepted, packet dropped,
                                 ``LEN_ERR_COUNT`` of the adapter incremented
``in_a_last`` on a beat other    every beat up to ``in_a_last`` accepted,
than beat ceil(len/8)-1          packet dropped, ``LEN_ERR_COUNT`` incremented
path at its block ceiling        first beat held (``in_a_ready`` low) until the
                                 path has room, whatever ``ENABLE`` does
                                 meanwhile; dropped only by a flush
no free block                    first beat held until a block is free
path flushed while the packet    every beat accepted, packet dropped, nothing
is inside the block              counted, its block given back (Path flush)
================================ ===========================================

A malformed packet is counted in ``LEN_ERR_COUNT`` alone, whether or not a path
matches it. A flush that releases a malformed packet does not change that.
``in_a_ready`` is a register, so the port can take up to three beats beyond a
held packet's first beat before it falls; they wait inside the block, in order.
A packet with a length of 1 to 256 for a full path is held like any other, and
is dropped once the path has room if its ``in_a_last`` then comes early or
late; a length of 0 or above 256 is dropped at once.

A packet for a full path stalls its adapter, including packets behind it for
other paths. ``in_path_full[p]`` is a registered copy of path p's full
condition, so an adapter can offer packets for other paths first. The check is
made when a packet is admitted to its path, at its first beat and again while
it is held, and the count rises when the packet is queued, so packets between
the two can pass it. A path holds at most its ceiling plus 8 blocks.

Completed packets are queued one a cycle, oldest first. When two adapters send
one-word packets back to back, each gets about every other enqueue, so neither
of their paths can stay backlogged at one packet a cycle. The scheduler's
priority then decides only among packets that have been queued: a top-group
path fed this way is picked about half the time while a lower path takes the
rest, without any packet of the top path waiting (design review, F8).

While the core domain is in reset, every ``in_a_ready`` is low.

Egress
------

A packet leaves as ceil((4 + pad4(len)) / 16) words, where pad4 rounds up to a
multiple of 4. A word moves when ``eg_valid`` and ``eg_ready`` are both high at a
rising edge. Packet bytes 0 to 3 are the transport header, most significant byte
first (byte 0 is header bits 31 to 24). Payload byte i is packet byte 4+i.
Padding bytes up to the next multiple of 4 are zero, and bytes past the end of
the packet in the last word are zero. ``eg_sop`` marks the first word and
``eg_eop`` the last (both on a one-word packet). ``eg_bytes`` gives the packet
bytes in the last word, including padding (4, 8, 12, or 0 for 16); it is 0 on
other words. Once ``eg_valid`` is high it stays high, with the same word, until
the word moves. A core reset is the one exception: it ends a packet under way
without ``eg_eop``, and the logical layer discards such a packet.

Header
~~~~~~

====== ======== ============================================================
bits   field    value
====== ======== ============================================================
31:28  PDF      ``in_a_pdf`` of the packet
27     SuppID   0
26:16  HopID    egress HopID of the path (``PATH_HOPID`` bits 26:16)
15:8   Length   payload bytes, modulo 256 (0 means 256)
7:0    HEC      CRC-8 of bits 31:8
====== ======== ============================================================

The HEC uses the polynomial x^8 + x^2 + x + 1, an initial value of 0, no
reflection and no final inversion, over header bits 31 down to 8, most
significant bit first. For example, a header with PDF 1, HopID 8 and Length 64
has bits 31:8 equal to 0x100840 and a HEC of 0xCD.

Credits
-------

A packet of len bytes costs ceil(len/64) credits, 1 to 4. Each enabled path
has a dedicated credit counter (10 bits) and a pool debt counter (12 bits), and
the port has one shared pool counter (12 bits).

A path is eligible when it is enabled, has a queued packet, the framer has
room, and either its dedicated counter or the pool covers the cost of its head
packet. The pool counts only if no other path holds the pool reservation. A
pick spends the dedicated counter when it covered the whole cost in the
eligibility test, which is made a cycle before the pick; otherwise it spends
the pool and adds the cost to the path's pool debt. Credit is never
split between the two.

A grant (``cr_valid`` high) with ``cr_pool`` high adds ``cr_count`` to the pool.
A grant with ``cr_pool`` low goes to the path whose egress HopID equals
``cr_hopid``, whether the path is enabled or not (the lowest path number if
several do): the part that the path owes the pool, at most ``cr_count``, is
repaid to the pool and taken off its debt, and the rest is added to its
dedicated counter. The link partner therefore counts a path's pool use as
occupancy of its buffer above the path's dedicated allocation, and returns
credit per path. Grants for a path that was disabled or flushed after it sent
still repay its pool debt, so tearing a path down never leaks pool credit. A
grant that matches no path is dropped and counted in ``GRANT_DROP_COUNT``. An
entry that is given a new egress HopID before its debt has reached 0 keeps that
debt, and the first grants for the new egress HopID repay it to the pool, so
the new path gets that much less dedicated credit. A counter that would exceed its
width saturates and sets the sticky bit ``CREDIT_OVF`` in ``STATUS``. No counter
goes below zero.

A grant and a pick on the same counter in one cycle both take effect. From a
grant arriving at the port to a pick that uses it takes at most 5 cycles.

While the core domain is in reset, grants are ignored. A core reset clears
every counter, so it is allowed only together with a credit re-initialization
of the link: software sets the allocations again and the partner's grants
count from them.

Scheduling
----------

Paths are in four priority groups (``PATH_CONFIG.PRIORITY``, 3 highest). The
scheduler picks at most one packet a cycle: the eligible path of the highest
group, and within a group by weighted round-robin over path numbers. A path
keeps the turn for up to ``WEIGHT`` consecutive picks (0 counts as 1) while it
stays eligible; the turn then moves to the next eligible path of the group in
increasing path number, wrapping around.

Pool reservation. In this paragraph a backlogged path is an enabled path with a
packet queued. The first backlogged path in pick order is the path of the
highest group with a backlogged path that holds the turn, if it has picks of
its weight left, and otherwise the next backlogged path of that group after it.
A path is short of pool credit when its dedicated counter and the pool both
fall short of the cost of its head packet, and that cost is no more than
``POOL_ALLOC``. When the first backlogged path in pick order is short of pool
credit, the pool is reserved for it from the next cycle. While the pool is
reserved, no other path spends pool credit. The reservation is held until that
path is picked, from either counter, or disabled. Only a path of a higher group
can take it over, when it is first in pick order, its dedicated counter falls
short of its cost and that cost is no more than ``POOL_ALLOC``. A takeover is
judged only in a cycle in which the holder is neither picked nor disabled. In
the cycle in which the holder is picked or disabled, the reservation passes to
the first path in pick order if that path is short of pool credit, and
otherwise it ends, so no reservation stands while the pool covers the paths. A
pick that spends pool credit, or a pick of the holder, closes the pool for the
next cycle if the pool less that pick's spend leaves a backlogged path short of
pool credit, each path counted with the packet at its head at the pick and the
picked path also with its next packet. In that cycle no path spends pool
credit, and a path counts as short of pool credit only by the counters, as in
any other cycle. In the cycle after a ring write to ``POOL_COUNT``, no path
spends pool credit, no path counts as short of pool credit, and no path takes
the reservation. With the reservation, a path of cost 4 and ``WEIGHT`` 0 or 1
waits for at most 8 pool credits to be returned after its last pick while a
path of cost 1 and ``WEIGHT`` 2 at most competes with it in its group.

A path can send only if its dedicated allocation or ``POOL_ALLOC`` is at least
the cost of its largest packet, so software keeps one of them at 4 or more.

Refill hold. A backlogged path holds up to four packets in head flops and the
rest in NEXT, and one NEXT read a cycle refills the heads of all paths. A path
is short of heads when it has packets in NEXT and one head or none, counting a
read under way; its last head may not leave before the next one is read, so a
short path is not eligible. In the cycle after a cycle in which an enabled
path was short and had wanted a read in the cycle before, the scheduler picks
nothing (a held cycle), and the short path gets its read while no head leaves.
A path that wanted a read and is now short lost reads to other paths while it
was backlogged. A path whose queue in NEXT has only just started again wanted
none, and it is not held for: it takes the next read as a short path and is
eligible again two cycles later, so its adapter, not the scheduler, sets its
rate. A flush turn masks the enabled paths, so the cycle after a turn is never
held, and a hold that the turn put off comes a cycle later. From release 1.2
the rule below therefore holds under any packet length:

* Between enabled paths that are backlogged and have credit, a path is picked
  only while no path of a higher group is eligible, and within the top group
  each path gets ``WEIGHT`` picks (0 counts as 1) in every round of the group,
  that is in every window of W picks, W being the sum of the weights of the
  group's backlogged paths.
* Exception, the catch-up. A pick can depart from the order only in a cycle in
  which the path due to be picked is short of heads. If that path was
  backlogged in the cycle before, a held cycle follows. Each held cycle gives
  one head to a path that lacked it, and while any enabled path wants a read,
  no cycle takes a head from the backlogged paths without giving one back. The
  held cycles, and the departing picks that they follow, therefore number at
  most the heads that paths lacked when they joined the backlog (four for each
  path enabled again with packets still in NEXT, Path flush, and three for
  each queue in NEXT that started again while its last entry was being read),
  plus one for each held cycle whose short path took the last packet of its
  queue in NEXT with the read before it or was disabled by the write before
  it. A pick in a cycle in which no enabled path wants a read also takes a
  head without giving one back, but only while every backlogged path holds
  four heads, so it cannot make a path short. Held cycles in a row number at
  most two for each short path while no ring write changes ``ENABLE``. A path
  whose queue in NEXT has just started again is not backlogged in the sense of
  this rule until it has wanted a read for a cycle, and a pick that passes it
  over meanwhile is not held for. The rule bounds the catch-up by its held
  cycles, not by a time: a held cycle can come one round of the group after a
  path ran short.

Queues that start from empty fill the four head flops before any packet goes
to NEXT, so a backlog that builds up from an empty queue starts with no head
missing. The twelve runs of the testbench that release 1.1 passes, the
sustained workload among them, hold no cycle on release 1.2 (a count of held
cycles on a copy of the patched RTL at c7d79f0; the first version of the patch,
which held for every short path, held 20 cycles in the flush_bound run). The
bench's refill_priority case, made to reach F6, gives its two paths 8 cycles
of catch-up after the second enable and then checks the rule over 40 picks.

Releases 1.0 and 1.1 had no held cycle. With one-word packets, one read and one
pick a cycle keep the total of the heads of the backlogged paths constant, and
once two paths held one head each, counting a read under way, they took the
read and the pick in turn for as long as the traffic lasted: a group 3 path got
half of the port beside a group 1 path, and two paths of one group got equal
shares whatever their weights (design review, finding F6).

Packets of one path leave in the order in which their last beats were
accepted. Packets of different paths have no order between them.

Path flush
~~~~~~~~~~

A path that is disabled is never picked.
Setting ``FLUSH`` while ``ENABLE`` is low releases the path's queued blocks
without sending them or spending credit. It also releases every packet
classified to the path that is still inside the block, whether it is held for
room or a free block, waits in its port behind another packet, is still being
received or waits for its enqueue. Such a packet is dropped instead of being
queued, without counting in ``DROP_COUNT``, and its block is given back. This
holds even if ``FLUSH`` is cleared and the entry is reused before the packet
completes.
``PATH_STATUS.EMPTY`` rises when the queue is empty. It does not wait for the
packets released inside the block, since none of them will be queued.
The egress HopID, ingress match and dedicated counter of a path
(``PATH_HOPID`` and ``PATH_CREDIT``) may be written only while ``ENABLE`` is
low and ``EMPTY`` is high; otherwise the write is refused with status 3. A
``PATH_CONFIG`` write that changes ``ADAPTER`` is refused on the same terms,
and so is one that sets ``ENABLE`` and ``FLUSH`` together. Such a write
releases no packet: without a flush, a packet classified to the path before
``ENABLE`` fell is queued when it completes, with the egress HopID in force
at that time. When several paths
flush at once, the lowest path number goes first, and at most one block a cycle
is released in all.

The flush walks the path's queue through the same NEXT read port that refills
the heads of enabled paths. Up to four blocks wait in the path's head flops and
can leave one a cycle, and every other block needs one NEXT read before it can
leave. In a cycle in which no enabled path wants a read, the read goes to the
lowest path that is not enabled and wants one, which is a flushing path unless
a lower disabled path is still filling its head flops. Traffic that leaves such
cycles (packets of two words or more, paths waiting for credit) therefore lets
the flush go on at up to one block a cycle. When enabled paths want a read in
every cycle, as with one-word packets sent back to back, the flush takes a turn
instead:

======= ===== ==============================================================
name    value meaning
======= ===== ==============================================================
K       4     after K - 1 consecutive cycles in which a flushing path wanted
              a NEXT read and got none, the read of the next cycle goes to
              the lowest flushing path that wants one, no enabled path
              gets a read in that cycle, and the scheduler picks nothing
======= ===== ==============================================================

Let cycle 0 be any cycle from the first one in which ``FLUSH`` applies (the
cycle after the write), and B the blocks then queued on all flushing paths
together. The queued blocks of every flushing path then reach 0, and ``EMPTY``
reads 1, at the latest in cycle KB + 1, which is 4B + 1. The bound holds under
any traffic of the enabled paths, as long as no path starts or ends a flush
after cycle 0 and no packet joins a flushing path after it. Packets released
inside the block never join, so only a packet that the enqueue unit took
before ``FLUSH`` applied, or in the first cycle in which it applies, can still
join, and it is counted in the path's queue from the fourth cycle in which
``FLUSH`` applies at the latest.

The bound follows from the order of the heads. A head may leave at once, except
the last one in the flops, which must wait until the NEXT entry of its block
has been read or nothing follows it. Each block therefore costs at most one
NEXT read. While any flushing path wants a read, the lowest of them gets one
within K cycles (K - 1 cycles of waiting and the turn), and the head that
waited leaves in the next cycle, while the read is still under way. So the
first block leaves by cycle K, every further block at most K cycles after the
one before it, and the count reaches 0 in the cycle after the last release.
Several flushing paths share the turn: it goes to the lowest flushing path that
wants a read, a release goes to the lowest flushing path with a head that may
leave, and B counts the blocks of all of them. For example, one path of 40
blocks is empty by cycle 161, and four paths of 24 blocks each (B = 96, which
fits the 128-block buffer beside enabled paths with low ceilings) by cycle 385,
whatever the enabled paths send. Ring writes reach the block one at a time, so
for several paths cycle 0 is at the earliest the one after the last ``FLUSH``
write.

In a turn cycle the turn takes the place of the idle-read rule, so a
lower path that is not enabled and is still filling its heads gets no read in
that cycle. A turn whose flushing paths stopped flushing in the cycle before
reads nothing, and it still counts as the one cycle in K that the enabled
paths give up.

The turn is the cost to the enabled paths. While a flush waits for the read
port, at most one cycle in every K is taken from them, and in that cycle they
get neither a NEXT read nor a pick. They keep at least K - 1 of every K reads
and picks, so enabled paths sending one-word packets back to back keep at
least (K - 1)/K = 0.75 words a cycle on average while the flush lasts. The
held cycles of a catch-up (Scheduling, refill hold) come on top of that, at
most as many as the catch-up bound allows. The
turn takes a read and a pick together so that every enabled path leaves it
with the heads it had. The scheduler treats the turn as a cycle with no
eligible path, so the holder of a group's turn keeps it, and the path picked
last before the turn stays first in the NEXT read order after it. Priority
between groups and the shares within a group are therefore the same during
and after a flush as without one.

The first fix of release 1.1 took only the read. A picked path that needed it
then lost a pick, the lower path took that pick and its head, and after enough
turns two backlogged paths held a single head each and took the read in turn,
each picked every other cycle for as long as the one-word traffic lasted
(design review, finding F1).

Clearing ``FLUSH`` before ``EMPTY`` rises ends the flush early. The blocks
already released are gone, starting from the oldest, and the rest of the queue
stays in order. A path enabled again this way can start with no head or a
single head in its flops while the rest of its queue waits in NEXT. It is then
short of heads, and the cycles after it are held until it has two (Scheduling,
refill hold). Until its heads have caught up it may lose the turn after one
pick, although it has credit and packets queued; this is the exception to the
rule that a path keeps the turn while it stays eligible, and it costs at most
four held cycles and four departing picks for each path enabled again. In
releases 1.0 and 1.1 two paths enabled again this way could share the port
for good (finding F6).

After a core reset the round-robin turn of every group stands at the highest
path number with no picks used, so that path, if eligible, takes its weight
first, and otherwise the lowest eligible path of the group is first.

Register ring
-------------

The ring carries one transaction at a time from its master, which waits for it
to come back before it sends the next. A transaction is one 64-bit word, sent
with ``ring_in_valid`` high for one ``ring_clk`` cycle.

====== ========= =========================================================
bits   field     meaning
====== ========= =========================================================
63:56  HOPS      nodes to pass before the target; each node decrements it
55     WRITE     1 write, 0 read
54     DONE      set by the node that performed the transaction
53:52  STATUS    0 not performed, 1 OK, 2 core in reset, 3 address or
                 write refused
51:48  --        0
47:32  ADDRESS   register address
31:0   DATA      write data, or read data on return
====== ========= =========================================================

The master addresses a node by the number of nodes in front of it: HOPS 0
names the first node after the master, HOPS 1 the second, and so on. A
transaction with DONE set, or with HOPS above 0, is forwarded 2 ``ring_clk``
cycles after it arrives, with HOPS decremented when DONE is clear. A
transaction with DONE clear and HOPS equal to 0 is performed by this node: it
is forwarded with DONE set, the status and, for a read, the data, when the core
domain has answered. While the core domain is in reset the node answers 2
``ring_clk`` cycles after the transaction arrives, with status 2, and does not
reach the core. A second transaction for this node
that arrives while one is held is forwarded with DONE set and status 0, or
status 2 while the core domain is in reset. The
node raises a new request to the core only after the previous acknowledge has
fallen, and the answer leaves one ``ring_clk`` cycle after the acknowledge is
seen. If the core reset and the acknowledge arrive together, the answer has
status 2. A write is applied in one core cycle, whole. Read data and status are
held in registers with no reset, so only a new request changes them.

The answer keeps WRITE and ADDRESS as they were sent. What it carries besides
depends on the status:

====== ========================== ==================================================
status meaning                    register and DATA of the answer
====== ========================== ==================================================
1      performed                  a write has taken effect before the answer leaves;
                                  DATA holds the write data, or the read data
3      refused                    no register changes; DATA holds the write data,
                                  or 0 for a read
2      core domain in reset       a write is not applied; DATA holds the request's
                                  data
0      not performed              the node was holding another transaction; send it
                                  again once that one has returned. DATA holds the
                                  request's data
====== ========================== ==================================================

A read of an RC register clears it, so software reads each counter once and
keeps the value.

Register map
~~~~~~~~~~~~

Addresses are 16 bits. Addresses below 0x1000 are global, and path p (0 to
``NUM_PATHS`` - 1) has its registers at 0x1000 + 16p + r for r from 0 to 3.
Every other address is unused: a read of it returns 0 with status 3, and a
write to it is refused with status 3. Fields not listed read 0, and what is
written to them is ignored. Reset values are those seen once the core reset
has ended, and a ring reset changes no register.

===== ======================================================================
type  access
===== ======================================================================
RW    read and written
RO    read only; a write to the register is refused with status 3
W1C   writing 1 clears the field; the write is accepted whatever its data
RC    read only, cleared by a read; a write is refused with status 3
===== ======================================================================

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 17 5 9 38

   * - address
     - register
     - bits
     - field
     - type
     - reset
     - meaning, and when a write takes effect or is refused
   * - 0x000
     - ID
     - 31:8
     - identifier
     - RO
     - 0x545853
     - reads 0x54585310 with 16 paths
   * -
     -
     - 7:0
     - paths
     - RO
     - 0x10
     - ``NUM_PATHS``
   * - 0x001
     - POOL_ALLOC
     - 11:0
     - pool allocation
     - RW
     - 0
     - the partner's shared pool, in credits. The pool reservation takes a
       path only if its cost is at most this value. Applies from the cycle
       after the write.
   * - 0x002
     - POOL_COUNT
     - 11:0
     - pool counter
     - RW
     - 0
     - credits in the shared pool. A write loads it and wins over a pick or a
       grant on the pool in the same cycle, and no path spends the pool in
       the cycle after.
   * - 0x003
     - STATUS
     - 0
     - CREDIT_OVF
     - W1C
     - 0
     - sticky, set when a dedicated counter, a pool debt or the pool counter
       saturates. Writing 1 clears it, unless an
       overflow comes in the same cycle.
   * -
     -
     - 1
     - pool reserved
     - RO
     - 0
     - a path holds the pool reservation
   * -
     -
     - 14:8
     - reserved path
     - RO
     - 0
     - the path that holds it
   * - 0x004
     - FREE_BLOCKS
     - 7:0
     - free blocks
     - RO
     - 128
     - blocks not holding a packet (being received, waiting for enqueue,
       queued or sending); blocks that adapters hold ahead of use count as
       free. Reads 128 whenever the block is at
       rest.
   * - 0x005
     - GRANT_DROP_COUNT
     - 15:0
     - count
     - RC
     - 0
     - grants that matched no path, saturating at 0xFFFF. An event in the
       cycle of the clearing read is kept and counts 1.
   * - 0x008 + a
     - DROP_COUNT a
     - 15:0
     - count
     - RC
     - 0
     - packets of adapter a (0 pcie, 1 usb3, 2 dp, 3 dma) that matched no
       enabled path when the port took their first beat; saturating, and
       cleared as above. A packet released by a flush is not counted.
   * - 0x00C + a
     - LEN_ERR_COUNT a
     - 15:0
     - count
     - RC
     - 0
     - malformed packets of adapter a; saturating, and cleared as above
   * - 0x1000 + 16p
     - PATH_CONFIG p
     - 0
     - ENABLE
     - RW
     - 0
     - 1 lets the path be classified to and picked. A write applies from
       the next cycle, so a pick in the cycle of the write uses the old
       value.
   * -
     -
     - 1
     - FLUSH
     - RW
     - 0
     - with ENABLE low, releases the queued blocks and the packets of the
       path still inside the block, without sending them (Path flush)
   * -
     -
     - 3:2
     - ADAPTER
     - RW
     - 0
     - adapter whose packets the path takes (numbers as for DROP_COUNT)
   * -
     -
     - 5:4
     - PRIORITY
     - RW
     - 0
     - priority group, 3 highest
   * -
     -
     - 11:8
     - WEIGHT
     - RW
     - 0
     - consecutive picks of the turn (0 counts as 1); a change applies to
       the turn under way: the holder keeps the turn while its picks in it
       are fewer than the new WEIGHT (0 counts as 1)
   * -
     -
     - 22:16
     - CEILING
     - RW
     - 0
     - block ceiling, checked when a packet is admitted to the path; 0 stops
       the path accepting packets
   * -
     -
     -
     - refusal
     -
     -
     - the whole write is refused when it sets ENABLE and FLUSH together, or
       when it changes ADAPTER while ENABLE is high or EMPTY is low
   * - 0x1001 + 16p
     - PATH_HOPID p
     - 10:0
     - ingress HopID
     - RW
     - 0
     - matched with ADAPTER at classification
   * -
     -
     - 26:16
     - egress HopID
     - RW
     - 0
     - sent in the header, and matched by ``cr_hopid``
   * -
     -
     -
     - refusal
     -
     -
     - refused unless ENABLE is low and EMPTY is high
   * - 0x1002 + 16p
     - PATH_CREDIT p
     - 9:0
     - dedicated counter
     - RW
     - 0
     - a write loads the counter. Refused unless ENABLE is low and EMPTY is
       high.
   * - 0x1003 + 16p
     - PATH_STATUS p
     - 7:0
     - queued blocks
     - RO
     - 0
     - blocks queued on the path
   * -
     -
     - 8
     - EMPTY
     - RO
     - 1
     - the queue is empty
   * -
     -
     - 9
     - reservation
     - RO
     - 0
     - the path holds the pool reservation
   * -
     -
     - 27:16
     - pool debt
     - RO
     - 0
     - pool credits that the path has spent and the partner has not yet
       returned

A core reset clears every register to the values above. It also clears the
path state and every counter, so it is allowed only together with a credit
re-initialization of the link.

Programming a path
~~~~~~~~~~~~~~~~~~

Every step below is one ring transaction, and software waits for its answer
before it sends the next. A write is checked for status 1, and any other status
means that the step must be repeated (status 0 or 2) or that the sequence is
wrong (status 3).

Bring-up, after both resets have ended:

1. Read ID until the answer has status 1. The first reads after a core reset
   may still answer status 2. Check that ID reads 0x54585310 and FREE_BLOCKS
   reads 128.
2. Write POOL_ALLOC and POOL_COUNT with the partner's shared pool allocation.
3. For each path, write PATH_HOPID with the ingress and egress HopIDs, and
   PATH_CREDIT with the partner's dedicated allocation for the path. Either
   the dedicated allocation or POOL_ALLOC must be at least the cost of the
   path's largest packet (4 for 256 bytes).
4. For each path, write PATH_CONFIG with ADAPTER, PRIORITY, WEIGHT, a CEILING
   above 0 and ENABLE set. A path that is still disabled and empty may take
   its ADAPTER and ENABLE in this one write.

Tear-down of path p, without a core reset:

1. Write PATH_CONFIG p with ENABLE clear, the other fields unchanged. From
   the next cycle no packet whose first beat the port takes is classified to
   the path, and the path is no longer picked. Packets classified to it before
   keep it and are queued on it.
2. Write PATH_CONFIG p with FLUSH set and ENABLE clear. The queued blocks are
   released, lowest flushing path first, within the bound of Path flush, and
   so is every packet of the path still inside the block.
3. Read PATH_STATUS p until EMPTY is 1.
4. Read PATH_STATUS p until the pool debt is 0. Grants for the path still
   repay it after the flush. An entry that is given a new egress HopID before
   its debt has reached 0 keeps that debt, and the first grants for the new
   egress HopID repay it to the pool, so the new path gets that much less
   dedicated credit.

FLUSH stays set while the entry is unused. EMPTY covers the queue only. A
packet classified to the path before ENABLE fell can still be inside the block
when EMPTY rises, held for room or a block, waiting in its port or with its
last beat still to come. The flush of step 2 has released it, so it is dropped
when it completes and never leaves under the entry's next use, and the entry
may be reused once step 4 is done.

Reuse of path p for a new path, after the tear-down: write PATH_HOPID p and
PATH_CREDIT p with the new path's values, then PATH_CONFIG p with the new
ADAPTER and the rest, ENABLE set and FLUSH clear.

Requests on one resource
------------------------

================================== ============================================
requests in one cycle              outcome
================================== ============================================
grant and pick on one counter      both apply: counter + grant - spend
ring write to ``POOL_COUNT`` and   the write wins, and nobody spends the pool
a pick or grant on the pool        in the next cycle; the pick's spend and the
                                   grant of that cycle are lost to the pool
ring write to ``PATH_CONFIG`` of   the pick uses the old configuration; the new
a path being picked                one applies from the next cycle
ring write to ``PATH_CONFIG`` and  the packet is classified with the old
a first beat taken in that cycle   configuration
ring write to ``PATH_CREDIT`` and  the written value stands, and the grant's
a grant for that path              dedicated credits are lost; the part of the
                                   grant that repays the path's pool debt
                                   still goes to the pool
two adapters writing one bank      one waits (round-robin); a read beats both
enqueue and head prefetch on one   both apply; the new packet queues behind
path                               the prefetched one
allocation and release of one      cannot happen: a block is released only
block                              after it was allocated and sent or flushed
two packets completing on one path queued in the order of their last beats;
                                   two in the same cycle in adapter order
two paths matching one packet      the lowest path number wins
flush turn and a pick              the turn wins: nobody is picked in that
                                   cycle (Path flush)
short path and a pick              the short path wins: nobody is picked in
                                   the next cycle (Scheduling, refill hold)
================================== ============================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and each passes a
two-flop synchronizer in its own domain; everything behind it has a synchronous
reset.

============ =========================== =========================================
reset        minimum length              a reset of this domain alone
============ =========================== =========================================
core_rst_n   40 ns (36 ``core_clk``,     clears queues, free list, counters and
             4 ``ring_clk`` cycles)      configuration; every ``in_a_ready`` low,
                                         grants ignored, egress idle; the ring
                                         node answers status 2 while it lasts
ring_rst_n   40 ns (4 ``ring_clk``       ends any ring transaction; no output
             cycles)                     valid; core configuration kept; a write
                                         under way is applied whole or not at all
============ =========================== =========================================

Outputs follow the synchronized reset. Every ``in_a_ready`` and ``eg_valid``
is low from the third rising edge of ``core_clk`` after ``core_rst_n`` falls
(two synchronizer edges and one register edge) until the second edge after it
rises, and ``ring_out_valid`` likewise on ``ring_clk``. ``in_path_full`` is all
ones from the fifth rising edge of ``core_clk`` after ``core_rst_n`` falls until
the reset ends.

After a core reset ends, ``in_a_ready`` rises within 16 cycles for a packet
that is offered. A ring access that meets a core reset answers status 2, and a
write answered with status 2 is not applied. A write answered with status 1
just before a core reset leaves either the reset value or the new value. The
first read after the reset may still answer status 2; once it answers status 1
its data is right.

The minimum lengths come from the ring node, which must see a core reset
through a two-flop synchronizer on ``ring_clk`` (up to 3 ``ring_clk`` cycles),
and from the request handshake, which a ring reset must take back to idle.
The first transfer at a port may come in the first cycle after a reset ends:
a reset ends when its synchronizer releases, at the second rising edge of its
clock after the pin rises (the third if the first stage resolves late).
``in_a_ready`` may rise in the cycle after that, and the ring node takes a
transaction that arrives from the fourth ``ring_clk`` rising edge after
``ring_rst_n`` rises.
