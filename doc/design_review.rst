Murmanite-TXS design review
===========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. They worked concrete cases through it and recomputed
its budgets, and each finding below comes with the case that fails. Findings O1
to O4 come from ordinary traffic, L1 to L5 from limits, errors and resets, and
B1 to B3 from the budgets. A second review found R1 to R5. Every fix is in the
interface specification or the specification. The last column names the test
or run that covers each finding and is filled in as they land.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - O1. Every packet started in bank 0.
     - With word w in bank w mod 8, a stream of one-word packets from four
       adapters needs a write and a read of bank 0 for every packet, so egress
       falls to half a word a cycle.
     - high
     - Word w of block b goes in bank (b + w) mod 8, and the free list
       allocates next-fit from a rotating pointer.
     - Sustained run of 4-byte and 12-byte packets from all four adapters at
       one egress word a cycle, with accesses counted per bank. Not yet run.
   * - O2. A picked path waited for its next head.
     - The NEXT read that refreshes a head takes three to four cycles, so one
       backlogged path of short packets sends a quarter of a word a cycle, and
       priority and weight shares break with short packets.
     - high
     - Each path keeps its next four heads in flops, refilled through NEXT's
       read port.
     - One, two and three backlogged paths of 4-byte packets at one word a
       cycle, the top group's full share, round-robin shares against the
       weights. Not yet run.
   * - O3. The throughput figure could not see a loss.
     - The uniform 1 to 256-byte mix gives 109 Gbps at one word a cycle, so a
       design at 0.74 words a cycle still passes 80 Gbps.
     - medium
     - Every backlogged run with the sink always ready prints
       ``egress_words_per_cycle``, short-packet and few-path runs among them,
       and the lowest value is held to 0.99.
     - Those runs, and a run with ``eg_ready`` toggled at random that checks
       every packet for loss, duplication and order. Not yet run.
   * - O4. A lower group starved a higher one of pool credit.
     - With the pool at 3, a top-group packet of cost 4 and a lower-group
       stream of cost 1 that gets one credit back per packet, the pool never
       reaches 4.
     - medium
     - The pool is reserved for the first path in pick order that lacks only
       pool credit (shared with L4 and R3).
     - That case, in which the top-group packet leaves within a bounded number
       of grants. Not yet run.
   * - L1. Precomputed eligibility spent the pool twice.
     - Pool at 4 and two pool-funded paths of cost 4, both eligible. The pick
       takes one in cycle n and the other in cycle n+1, from eligibility
       computed before the first spend.
     - high
     - Eligibility is never taken from a value that the pick of the same cycle
       can change. The pool test uses thresholds selected after the pick, and
       no counter goes below zero.
     - That case, and an assertion in every run that no counter goes negative
       and credit spent never exceeds credit granted. Not yet run.
   * - L2. A ring reset alone could hang the ring.
     - A ring reset while this node held a transaction dropped it, and a
       master that waits for its transaction to come back waited forever.
     - high
     - ``ring_rst_n`` is shared by the ring master and every node, so a ring
       reset ends every transaction. The core applies a half-done write whole
       or not at all.
     - Ring reset at its minimum length in each ring cycle of a transaction to
       this node and of one passing through, then an access in the first ring
       cycle after it. The configuration is all old or all new. Not yet run.
   * - L3. A core reset alone lost the link's credit state.
     - Clearing the counters while packets sit in the partner's buffer leaves
       a path short of credit for good, or overspent once software reloads the
       allocation.
     - high
     - A core reset alone is allowed only together with a credit
       re-initialization of the link, and the credit interface says so.
     - Core reset alone in mid-traffic with a partner model that
       re-initializes, then reconfiguration. Bytes sent never exceed the
       partner's room and every path drains. Not yet run.
   * - L4. Pool fragmentation starved large packets within a group.
     - A cost-1 path takes each returned pool credit, so a cost-4 path of equal
       weight never sees the pool at 4.
     - medium
     - As O4.
     - Partner model returning one credit per 64 bytes. Over 10,000 cycles
       each path's share of picks matches its weight. Not yet run.
   * - L5. A core reset during a ring read answered zero with an OK status.
     - The reset cleared the read data and the acknowledge after the ring had
       sampled the acknowledge into its first synchronizer stage.
     - medium
     - The core's read data and status registers have no reset, and only a new
       request changes them.
     - Core reset asserted in each core cycle from the acknowledge rising to
       the ring's capture. Every answer is the old value or status 2. Not yet
       run.
   * - B1. The pick loop was about 30 gate levels against about 23.
     - At SS, after 35 ps of uncertainty, clock-to-output, setup, skew and the
       5% derate, about 826 ps remain, 36 ps a level in LVT.
     - high
     - Threshold form of the credit test, round-robin reload registered
       outside the loop, SLVT allowed in the loop, and the scheduler and
       credit units synthesized and placed alone first.
     - Placed trial of those units with scan flops at SS with derates,
       reporting the loop's slack, and the two-path pool case with
       ``credit_latency_cycles`` still 5. Not yet run.
   * - B2. Five unequal subtrees spread the clock by about 90 ps.
     - The subtrees differ five-fold in size, the tree builder does not
       balance gated branches, and the mux and root take about 70 ps, not 40.
     - medium
     - Each gate's subtree is measured after the first tree and its trunk
       branch padded to one common arrival near 280 ps. The register decode
       and free list move east with the scheduler.
     - Clock report on the routed layout at SS and FF with every gate's
       arrivals, skew within 80 ps over all flops and the ten macro clock pins,
       insertion within 350 ps. Not yet run.
   * - B3. The latency table left out three register stages.
     - The ingress skid buffer, the descriptor FIFO and the egress skid each
       add a cycle unless they pass data through when empty, which gives 15
       cycles.
     - medium
     - All three pass data through when empty, each adapter prefetches one
       free block, and the table lists every stage.
     - ``header_latency_cycles`` for 8-byte and 256-byte packets on each
       adapter, with empty queues and credit available, at most 14. Not yet
       run.
   * - R1. The pool drained because grants were not repaid per path.
     - Pool allocation 8. A path with no dedicated credit sends eight cost-1
       packets from the pool, and the partner returns the 8 credits under the
       path's HopID. All 8 land on the path's dedicated counter, the pool
       stays at 0, and every other pool-funded path stops.
     - high
     - Each path keeps a pool debt. A grant to a path first repays its debt to
       the pool, and only the rest goes to its dedicated counter. The split is
       made from the debt register in the counter-add stage.
     - That case, with the pool back at 8 once the partner has returned every
       credit, and grants to one indebted path in successive cycles. Not yet
       run.
   * - R2. A path could not be torn down without a core reset.
     - Software retires a path whose partner no longer grants for it. Its
       queued blocks stay allocated for good, and only a core reset frees
       them, which needs a credit re-initialization of the whole link.
     - medium
     - ``FLUSH`` with ``ENABLE`` low releases the path's blocks one a cycle
       without sending them or spending credit. ``PATH_STATUS.EMPTY`` shows
       the end, and the path's HopIDs and dedicated counter can be written
       only while it is disabled and empty.
     - Flush of a backlogged path in mid-traffic with a packet for it still
       arriving. ``FREE_BLOCKS`` returns to its value, other paths are not
       disturbed, and early writes are refused with status 3. Not yet run.
   * - R3. The pool reservation moved with the round-robin.
     - One group with a cost-4 path A and a cost-1 path B, both funded from a
       pool at 3. Recomputed every cycle, the reservation goes to A while A
       has the turn and lapses when the turn moves to B, which spends the pool
       again, so A waits for good.
     - medium
     - The reservation is a register. It is held until the reserved path is
       picked or disabled, and only a higher group's path that also lacks only
       pool credit can take it over.
     - That case, in which A leaves within a bounded number of grants. Not yet
       run.
   * - R4. The outcome at a path's block ceiling was undefined.
     - A path without credit reaches its ceiling and another packet for it
       arrives. The plan did not say whether the packet is dropped, stalled or
       stored, nor how an adapter can keep other paths moving.
     - medium
     - The packet's first beat is held until the path has room, and it is
       never dropped. ``in_path_full`` gives a registered copy of each path's
       full flag.
     - One adapter with packets for a full path and for other paths. Nothing
       is dropped, the stall ends when a packet of the path leaves, and the path
       stays within its bound. Not yet run.
   * - R5. The insertion budget added up to 350 ps, not 300.
     - The plan's table gives 70 ps for the mux and root, 110 for the trunk,
       30 for the gate and 140 for the subtree, which is 350 ps against a
       stated 300 and leaves no margin to the 350 ps limit.
     - medium
     - Each region's trunk and subtree together take at most 200 ps, no
       subtree more than 150 ps, for an insertion of about 300 ps with 50 ps
       of margin. The largest region is split under cloned gates if needed.
     - Clock report on the routed layout at SS with the insertion to every
       flop and macro clock pin, gate by gate. Not yet run.

Found while writing the specification
-------------------------------------

These weaknesses were found while the specification was written. Each has a
failing case but no agreed fix yet, and each is listed until its fix is in the
interface specification and its test has run.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1. A path can overshoot its ceiling by more than the stated three
       blocks.
     - One adapter sends one-beat packets back to back for a path one block
       below its ceiling. The block count rises only at enqueue, about five
       cycles after the check, so several packets pass the check before the
       full flag rises. With four prefetched blocks and one allocation a cycle
       the path can reach about its ceiling plus 8.
     - medium
     - Open. Either the bound is restated from the pipeline, or the ceiling
       check also counts packets that have passed it and are not yet
       enqueued.
     - The R4 test with one-beat packets from one and from four adapters. Not
       yet run.
   * - S2. A disabled path's pool debt is never repaid.
     - A path with a pool debt of 4 is disabled and flushed. The partner then
       returns the 4 credits under its HopID, they match no enabled path and
       are dropped, and the pool stays 4 short. If the path is enabled again,
       the first grants for its new HopID repay the old debt and the new path
       loses that much dedicated credit.
     - medium
     - Open. For example, a grant that matches a disabled path with debt
       repays the debt, and only the rest is dropped and counted.
     - Teardown of a path with pool debt, then the partner's grants for it.
       The pool returns to its allocation. Not yet run.
   * - S3. ``in_path_full`` is fixed at 32 bits.
     - With ``NUM_PATHS`` at 48, paths 32 to 47 have no full flag, so an
       adapter cannot avoid stalling on them.
     - low
     - Open. The port width should follow ``NUM_PATHS``.
     - Synthesis and the testbench at the chosen ``NUM_PATHS``. Not yet run.
   * - S4. The egress hold rule has no exception for a core reset.
     - A core reset while ``eg_valid`` is high and ``eg_ready`` low drops
       ``eg_valid`` before the word moves and ends the packet without
       ``eg_eop``, against the rule that a valid word stays until it moves.
     - low
     - Open. The interface should state the core reset as the exception.
     - Core reset in mid-packet with ``eg_ready`` low. Not yet run.
