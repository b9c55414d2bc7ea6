Murmanite-TXS design review
===========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. They worked concrete cases through it and recomputed
its budgets, and each finding below comes with the case that fails. Findings O1
to O4 come from ordinary traffic, L1 to L5 from limits, errors and resets, and
B1 to B3 from the budgets. A second review found R1 to R5. Every fix is in the
interface specification or the specification.

The last column names the test or run that covers each finding and its result.
Bench runs are those of the testbench document. All ten passed in Verilator at
commit 34e4a26, with ``egress_gbps`` 109.05, lowest
``egress_words_per_cycle`` 1.0000, ``header_latency_cycles`` 12 and
``credit_latency_cycles`` 5. Gate-level runs of the bench have not been made,
and the sign-off command has not judged a routed layout. Layout and synthesis runs
are named by their run record.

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
     - Bench run short: 4 to 12-byte packets from one to four adapters at
       once, one word a cycle, passes. Bank accesses are not counted, because
       the bench sees only the ports.
   * - O2. A picked path waited for its next head.
     - The NEXT read that refreshes a head takes three to four cycles, so one
       backlogged path of short packets sends a quarter of a word a cycle, and
       priority and weight shares break with short packets.
     - high
     - Each path keeps its next four heads in flops, refilled through NEXT's
       read port.
     - Bench run short: one, two and three backlogged paths of short packets
       at one word a cycle, the top group's full share, round-robin shares
       within 0.02 of the weights and the turn order pick by pick. Passes.
   * - O3. The throughput figure could not see a loss.
     - The uniform 1 to 256-byte mix gives 109 Gbps at one word a cycle, so a
       design at 0.74 words a cycle still passes 80 Gbps.
     - medium
     - Every backlogged run with the sink always ready prints
       ``egress_words_per_cycle``, short-packet and few-path runs among them,
       and the lowest value is held to 0.99.
     - Bench runs workload and short print the figure. Bench run stall
       toggles ``eg_ready`` at random and checks every packet for loss,
       duplication and order. All pass.
   * - O4. A lower group starved a higher one of pool credit.
     - With the pool at 3, a top-group packet of cost 4 and a lower-group
       stream of cost 1 that gets one credit back per packet, the pool never
       reaches 4.
     - medium
     - The pool is reserved for the first path in pick order that lacks only
       pool credit (shared with L4 and R3).
     - Bench run credit, that case. Passes.
   * - L1. Precomputed eligibility spent the pool twice.
     - Pool at 4 and two pool-funded paths of cost 4, both eligible. The pick
       takes one in cycle n and the other in cycle n+1, from eligibility
       computed before the first spend.
     - high
     - Eligibility is never taken from a value that the pick of the same cycle
       can change. The pool test uses thresholds selected after the pick, and
       no counter goes below zero.
     - Bench run credit, that case. In every run, assertions in the credit
       unit that no spend exceeds its counter, and the counters read back at
       rest. All pass.
   * - L2. A ring reset alone could hang the ring.
     - A ring reset while this node held a transaction dropped it, and a
       master that waits for its transaction to come back waited forever.
     - high
     - ``ring_rst_n`` is shared by the ring master and every node, so a ring
       reset ends every transaction. The core applies a half-done write whole
       or not at all.
     - Bench run reset_ring: a ring reset in each ring cycle of a write to
       this node and of a transaction for the next node, then an access in the
       first ring cycle after it. Passes.
   * - L3. A core reset alone lost the link's credit state.
     - Clearing the counters while packets sit in the partner's buffer leaves
       a path short of credit for good, or overspent once software reloads the
       allocation.
     - high
     - A core reset alone is allowed only together with a credit
       re-initialization of the link, and the credit interface says so.
     - Bench run reset_core: a core reset alone in mid-traffic with a link
       credit re-initialization, then reconfiguration. Passes.
   * - L4. Pool fragmentation starved large packets within a group.
     - A cost-1 path takes each returned pool credit, so a cost-4 path of equal
       weight never sees the pool at 4.
     - medium
     - As O4, and the pool rests for a cycle after the reserved path is
       picked.
     - Bench run credit: equal shares within 0.05 over 10,000 cycles with
       one-credit returns. Passes.
   * - L5. A core reset during a ring read answered zero with an OK status.
     - The reset cleared the read data and the acknowledge after the ring had
       sampled the acknowledge into its first synchronizer stage.
     - medium
     - The core's read data and status registers have no reset, and only a new
       request changes them.
     - Bench run reset_ack: a core reset in each core cycle of a ring read
       and of a ring write. Passes.
   * - B1. The pick loop was about 30 gate levels against about 23.
     - At SS, after 35 ps of uncertainty, clock-to-output, setup, skew and the
       5% derate, about 826 ps remain, 36 ps a level in LVT.
     - high
     - Threshold form of the credit test, round-robin reload registered
       outside the loop, SLVT allowed in the loop, and the scheduler and
       credit units synthesized and placed alone first.
     - Run s01 (units alone, placed) and run p04 (in the datapath) close the
       loop with +94 and +78 ps. The whole block at 16 paths is placed with
       +56 ps of setup slack (run p05). Routed, run c03 misses by 17 ps on
       the NEXT read address, not in the loop. Bench run latency, two pool-funded
       paths on one packet's pool, ``credit_latency_cycles`` 5. Sign-off
       timing has not been run.
   * - B2. Five unequal subtrees spread the clock by about 90 ps.
     - The subtrees differ five-fold in size, the tree builder does not
       balance gated branches, and the mux and root take about 70 ps, not 40.
     - medium
     - Each gate's subtree is measured after the first tree and its trunk
       branch padded to one common arrival. The register decode and free list
       move east with the scheduler.
     - Runs c01 and c02 on the routed sizing netlist, the stock tree against
       the planned trunk. Run c03 on the routed present RTL: skew 44 ps at SS
       and 22 ps at FF over all flops and SRAM pins, within 80. The
       extraction allowed connection faults at the link memories' pins, and
       the sign-off command has not judged the layout.
   * - B3. The latency table left out three register stages.
     - The ingress skid buffer, the descriptor FIFO and the egress skid each
       add a cycle unless they pass data through when empty, which gives 15
       cycles.
     - medium
     - All three pass data through when empty, each adapter prefetches free
       blocks, and the table lists every stage.
     - Bench run latency: ``header_latency_cycles`` 12 for 8-byte and
       256-byte packets on every adapter. Passes.
   * - R1. The pool drained because grants were not repaid per path.
     - Pool allocation 8. A path with no dedicated credit sends eight cost-1
       packets from the pool, and the partner returns the 8 credits under the
       path's HopID. All 8 land on the path's dedicated counter, the pool
       stays at 0, and every other pool-funded path stops.
     - high
     - Each path keeps a pool debt. A grant to a path first repays its debt to
       the pool, and only the rest goes to its dedicated counter. The split is
       made from the debt register in the counter-add stage. Grants match a
       path whether it is enabled or not.
     - Bench run credit: eight pool-funded packets repaid a credit a cycle,
       and debt repaid before dedicated credit. Passes.
   * - R2. A path could not be torn down without a core reset.
     - Software retires a path whose partner no longer grants for it. Its
       queued blocks stay allocated for good, and only a core reset frees
       them, which needs a credit re-initialization of the whole link.
     - medium
     - Path flush. ``FLUSH`` with ``ENABLE`` low releases the path's blocks
       one a cycle without sending them or spending credit.
       ``PATH_STATUS.EMPTY`` shows the end, and the path's HopIDs and
       dedicated counter can be written only while it is disabled and empty.
     - Bench run errors: flush of queued and arriving packets beside traffic
       on other paths, refused writes, reuse of the path, every path flushed
       once and then a full buffer of 128 packets. Passes.
   * - R3. The pool reservation moved with the round-robin.
     - One group with a cost-4 path A and a cost-1 path B, both funded from a
       pool at 3. Recomputed every cycle, the reservation goes to A while A
       has the turn and lapses when the turn moves to B, which spends the pool
       again, so A waits for good.
     - medium
     - The reservation is a register. It is held until the reserved path is
       picked or disabled, and only a higher group's path that also lacks only
       pool credit can take it over.
     - The pick pipeline model, with the cost-4 and cost-1 paths in one group
       and a third path in a lower group, passes. Bench run credit: the reservation held while a third path moves the
       round-robin, and A within 8 returned pool credits. Passes.
   * - R4. The outcome at a path's block ceiling was undefined.
     - A path without credit reaches its ceiling and another packet for it
       arrives. The plan did not say whether the packet is dropped, stalled or
       stored, nor how an adapter can keep other paths moving.
     - medium
     - The packet's first beat is held until the path has room, and it is
       never dropped. ``in_path_full`` gives a registered copy of each path's
       full flag.
     - Bench run errors: packets for a full path and for other paths on one
       adapter, nothing dropped, release once below the ceiling,
       ``in_path_full`` checked. Passes.
   * - R5. The insertion budget added up to 350 ps, not 300.
     - The plan's table gives 70 ps for the mux and root, 110 for the trunk,
       30 for the gate and 140 for the subtree, which is 350 ps against a
       stated 300 and leaves no margin to the 350 ps limit.
     - medium
     - Each region's trunk and subtree together take at most 200 ps, no
       subtree more than 150 ps, for an insertion of about 300 ps with 50 ps
       of margin. A region's far registers go behind a clone of its gate.
     - Run c02 on the routed sizing netlist, and run c03 on the routed
       present RTL: insertion 277 to 322 ps at SS, within 350, with clones of
       the ingress and scheduler gates. The sign-off command has not judged
       the layout.

Found by the protocol models
----------------------------

The two Murphi models found these while the scheduling core was specified.
Each changed a rule of the interface specification or the specification.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - M1. A grant to a disabled path leaked pool credit.
     - A path sends one credit's packet from the pool and is disabled. The
       partner's grant for it matches no enabled path and is dropped, so the
       pool stays one credit short for good.
     - high
     - Grants match a path by egress HopID whether it is enabled or not, and
       repay its debt first.
     - Model case ``credit_grant_to_disabled_dropped`` fails on the old rule
       and the credit model passes on the new one. Bench run credit: grants
       to two matching paths, enabled or not, and a torn-down path's debt
       repaid. Passes.
   * - M2. The NEXT read port served paths in the wrong order.
     - A path picked every cycle drains its head queue while the read port
       serves other paths. Its last head leaves before its NEXT entry is read,
       and the framer releases the block, which can be handed out again
       before the read.
     - high
     - Paths short of heads go first, then the path picked last cycle, then
       round-robin. A path's last head leaves only once its NEXT entry has
       been read.
     - Model case ``pick_refill_without_priority`` fails on the old rule and
       the queue run passes. Bench runs short (one path at one word a cycle)
       and errors (queues of 16 to 20 one-word packets drained a pick a
       cycle). Pass.
   * - M3. The pool reservation was not defined exactly.
     - A cost-1 path that is first in pick order takes the reservation ahead
       of a cost-4 path of its group, so the cost-4 path waits through 8
       returned pool credits, and a bound of 7 fails.
     - medium
     - The interface defines the first backlogged path in pick order, when it
       lacks only pool credit, and the wait bound.
     - The pick pipeline model's bound check, which fails without the
       reservation. Bench run credit, the R3 case. Passes.

Found while writing the specification
-------------------------------------

These weaknesses were found while the specification and the RTL were written.
S1 to S5 are settled in the interface specification.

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
       full flag rises.
     - medium
     - The classifier admits at most four packets of a path that are not yet
       in its block count, and the interface bound is the ceiling plus 8.
     - Bench run errors: a path at its ceiling with 8-beat and one-beat
       packets from one and from four adapters, at most the ceiling plus 8.
       Passes.
   * - S2. A disabled path's pool debt is never repaid.
     - A path with a pool debt of 4 is disabled and flushed. The partner then
       returns the 4 credits under its HopID, they match no enabled path and
       are dropped, and the pool stays 4 short.
     - medium
     - Grants match a path whether enabled or not, so a torn-down path's debt
       is repaid. An entry that is given a new egress HopID before its debt has
       reached 0 keeps that debt, and the first grants for the new egress HopID
       repay it to the pool, so the new path gets that much less dedicated
       credit, as the interface says.
     - Bench run credit: teardown of a path with pool debt, then the
       partner's grants for it. The pool returns to its allocation. Passes.
   * - S3. ``in_path_full`` was fixed at 32 bits.
     - With ``NUM_PATHS`` at 48, paths 32 to 47 have no full flag, so an
       adapter cannot avoid stalling on them.
     - low
     - The port is ``NUM_PATHS`` bits wide.
     - Synthesis (run s03) and every bench run at ``NUM_PATHS`` 16. No other
       value has been built.
   * - S4. The egress hold rule had no exception for a core reset.
     - A core reset while ``eg_valid`` is high and ``eg_ready`` low drops
       ``eg_valid`` before the word moves and ends the packet without
       ``eg_eop``, against the rule that a valid word stays until it moves.
     - low
     - The interface states the core reset as the one exception.
     - Bench run reset_core: a core reset while an egress word waits. Passes.
   * - S5. The pool reservation in the cycle the pool is closed.
     - The reserved path is picked in cycle n, and no path spends the pool in
       n+1. In n+1 the scheduler counts every path without enough dedicated
       credit as lacking only pool credit, so the first of them in pick order
       takes the reservation even where the pool covers it. The interface
       grants it only where the pool falls short or is reserved for another
       path. ``STATUS`` then shows a reservation that the interface does not
       give.
     - low
     - Settled by release 1.6, in the same words in the interface and the
       specification: in the cycle after a ring write to ``POOL_COUNT`` no
       path counts as short of pool credit and none takes the reservation,
       and in the cycle after the holder's pick a path counts as short only
       by the counters.
     - Bench run short, pool_rate (the ``POOL_COUNT`` write case): one word
       a cycle after the write. ``make model`` does not model ring writes to
       ``POOL_COUNT``. The bench still reads ``STATUS`` in no closed cycle.

Review of the refill order after the RTL freeze
-----------------------------------------------

The testbench's flush-order case failed on the frozen RTL: while two paths
flushed, two backlogged paths sent 0.75 to 0.88 words a cycle and the weight-4
path lost its turn, because flushing paths won the NEXT refill reads. The
refill order was changed so that enabled paths come first (interface
specification, Path flush; specification, NEXT read order). The change was
reviewed by reading, by a reviewer who had no part in it, with the cases below;
C1 is the failing test that caused it.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - C1. A flush held up the egress of enabled paths.
     - Paths 0 and 1 of one group (weights 4 and 1) backlogged with one-word
       packets while paths 2 and 3 flush 30 blocks each. A flushing path
       drains a head every cycle, so it is always short of heads and took the
       single NEXT read ahead of the picked paths.
     - medium
     - Enabled paths take the NEXT read first; a path that is not enabled is
       read only in a cycle in which no enabled path wants a read.
     - Bench run flush_order: every window at 1.0000 words a cycle and no
       turn error, in both simulators. Passes.
   * - C2. A flush has no completion bound under one-word traffic.
     - Paths 0 and 1 enabled with one-word packets back to back and more than
       four blocks queued each, path 2 flushing 40 blocks. A path picked in
       cycle t wants a read in t+1, so every cycle has an enabled read and the
       flush waits after its four held heads. Worked by reading; not
       simulated.
     - medium
     - The interface states it: the flush goes on in cycles with no enabled
       read, waits while one-word traffic uses every read, and software that
       needs a bound pauses those paths. A bound for packets of w >= 2 words,
       (B + 4P + 8) w / (w - 1) cycles for B blocks and P enabled paths, was
       derived by reading and is not yet in the specification.
     - None yet. A bench case that flushes beside two-word and four-word
       traffic and checks ``EMPTY`` against the bound is open.
   * - C3. The read address path was claimed no longer without a run.
     - The worst path to the NEXT read address had 22.7 ps of slack in run
       r02. The module alone, synthesized before and after, gave 21 and 24
       cells to ``next_raddr`` (680.1 and 680.9 ps) and 18 and 21 cells to
       ``next0_valid`` (648.9 and 659.4 ps).
     - medium
     - None needed if the layout meets setup; the whole block is rebuilt and
       timed.
     - The sign-off setup check of the release layout (runs table).
   * - C4. The read enable is now derived apart from the read select.
     - ``next_re`` comes from the requests, not from the select. Worked by
       cases: whenever some path wants a read, the select is not empty. No
       fault shown.
     - low
     - An assertion that ``next_re`` equals the OR of the select, seen failing
       on an inverted copy.
     - Every bench run. Passes.
   * - C5. The flush-order run measured short windows.
     - Its windows close when the backlog falls below its floor, about 35
       cycles a round, and no run checks when a flush finishes.
     - low
     - Open, with C2.
     - None yet.

Cases worked with no fault shown: a read in flight when ``ENABLE`` falls (the
arriving entry is appended to the path that issued it); a disabled path that is
refilled in idle cycles and enabled again; the last head waiting for its NEXT
entry on a flushing path, and the block's reuse; two flushing paths; a flushing
path with full heads; a path enabled while its read is pending. Not examined:
the four-state runs, a tool proof of C4, shift-mode and hold timing, a flushed
path that holds the pool reservation.

Tests added after the first sign-off
------------------------------------

The sign-off's mutant draw left two survivors, and RTL assertions fired before
reset from a random start state. These rows give the tests that answer them.
Reset cases are listed one by one in the testbench document (Reset cases).

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - T1. A clock gate enable held open went unseen.
     - The scheduler region's enable stuck at 1 (``txs.sv``, the
       ``sched_clk_en | sched_region_req`` enable) changes no port, so no run
       failed. It costs the region's clock power.
     - low
     - The specification (Unit boundaries) now says when each enable must be
       low. An RTL assertion per gate checks it at the gate wrapper's enable
       pin, and the bench's probe reports the cycles.
     - Every bench run; ``make -f tb/bench.mk gate-assert-cases`` and
       ``bench-cases`` hold each of the five enables at 1, and every run
       fails. The sign-off's mutant check builds mutants without assertions
       and the bench may not reach inside the design, so that check still
       counts this mutant as a survivor.
   * - T2. The last-head test in the path queues was never reached on an
       enabled path.
     - Bit 4 of the block count stuck at 0 in the test that lets a path's last
       head leave before its NEXT entry is read. Ordinary traffic never holds
       16 to 18 blocks with at most two heads and no read.
     - low
     - The flush-order run now ends with a flush cleared early, which enables a
       path again with one head and 18 blocks (interface specification, Path
       flush). The mutant then only gives the path a second pick where the
       design passes the turn; no packet is lost or reordered.
     - Bench run flush_order reaches the state (138 cycles). No check from the
       specification tells the mutant apart, so it stays a listed survivor
       (testbench document, Mutants).
   * - T3. RTL assertions fired before the first reset.
     - From a random start state, a synchronizer that powers up high gives a
       one-cycle reset pulse that misses every flop behind a gate, and
       assertions in six modules fired 2 to 265 times before the real reset.
     - low
     - Each assertion runs only after a full reset has been seen and while the
       reset is low; the escapes on unknown values were removed, so an unknown
       value after reset now fails.
     - ``make -f tb/bench.mk reset-random``: core, ring and both resets from
       three random starts, 18 of 18 pass in both simulators.
   * - T4. A cleared flush left the turn rule unstated.
     - A path enabled again after its flush was cleared early, with credit and
       18 packets queued, took turns of 1, 1 and then 4 picks at weight 4.
     - low
     - The interface specification states the exception (Path flush).
     - Bench run flush_order. Passes.

Review of the release 1.1 flush turn
------------------------------------

Release 1.1 gives a waiting flush every fourth NEXT read, as the interface
specification (Path flush) and the specification (The scheduling core as
built) describe. The RTL patch of the path queues (``txs_pathq``, at abbf989
on the frozen RTL of 28c13e4) was reviewed by reading against both documents,
with the cases of
the release: one-word traffic beside one and then four flushing paths, a flush
cleared early and the path enabled again, a core reset and ring writes during
the flush, the sustained workload without a flush, and the turn meeting the
last head of a picked path. F1 could not be settled by reading, because it
runs through the path queues and the scheduler over many cycles. It was
simulated in Verilator with one scenario added to a copy of the testbench
(bench at 188d709), which is not part of the repository. The strict-priority
check that the probe turns on is the bench's own. The simulated figures below
come from that probe and from a run of flush_order on the patched RTL.

The fix of F1 (the RTL patch at e141133, read against that of 6cbbf38) was
reviewed afterwards in the same way, and gave the closing row of F1 and
findings F6 to F11. A flush turn now also holds the pick of its cycle, through
the scheduler's ``framer_ready`` input. The path picked last before a turn
keeps its place in the NEXT read order across it (``chain_last``, 16
registers). After the short paths, the path picked last is read first only if
it is thin (two heads or fewer, counting a read under way), then other thin
paths by round-robin, then any enabled path. Cases that run over many cycles
were simulated in Verilator 5.046 on copies of the release 1.1 bench with probe
scenarios added (the bench patch of 6cbbf38 for the probes, that of dfa0f62
for flush_priority), which are not part of the repository. Release 1.0's RTL,
the patch of 6cbbf38 and the fix were run side by side on the same scenarios.
A figure in the rows of the fix comes from those runs unless it names a bench
run.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F1. After a flush, a lower group keeps half of the port.
     - Path 0 alone in group 3 and path 1 in group 1, both backlogged with
       one-word packets (ceiling 40), path 2 flushing 30 blocks. Before the
       flush path 0 takes all 40 picks of every 40 cycles. A turn takes the
       read of path 0 while it holds one head with its read under way, so in
       the next cycle it holds one head without a read and is not eligible.
       Path 1 is picked and path 0 gets the read as a short path. In the
       cycle after that, path 0 is picked but the read goes to path 1 as the
       path picked last, so path 0 is again not eligible. This repeats with
       no further turn. The probe gives 20 picks to each path in every
       40 cycles from the flush on, for 1,300 cycles after ``EMPTY``, with 46
       packets of path 0 queued. The bench's strict-priority check, turned
       on 180 cycles after ``EMPTY``, fails at once, with packets of path 0
       waiting about 90 cycles. With both paths in group 3 at weights 4 and
       1, the shares go from 32 and 8 to 20 and 20. Without the ``FLUSH``
       write, path 0 keeps all 40 picks.
     - high
     - Open in release 1.1 as released in run m07, and fixed by the RTL patch
       at e141133 (row F1, closed). The NEXT read
       order must keep the read chain of a path that holds one head and is
       picked every cycle. Tried in copies and not taken: short counted from
       the head flops alone, the picked-last path first when it is short,
       and a path with a read under way ahead of the path picked last (all
       still alternate 20 and 20). A read tier for the highest group with
       queued blocks (``top_group``, commit b624801) restores strict priority
       in the probe but not the shares within one group, adds two registers
       and logic at the read select, and has had no review, so it is not in
       the release. The interface states the fault.
       One way is to count a path as short from its head flops alone (fewer
       than two heads, with or without a read under way), so that it is read
       ahead of the path picked last. Any fix needs its own review, the pick
       pipeline model and the timing of the read select. The interface must
       then name the one cycle that a picked path can lose after a turn as an
       exception to strict priority as well as to the round-robin turn.
     - Bench run flush_order on release 1.1: its turn check after the
       aborted flush fails (pick 2 goes to path 1), which is this fault
       within one group. No run checks strict priority between groups after
       a flush; the probe that shows it is not in the bench.
   * - F2. The flush-order run checks the 1.0 rule.
     - flush_order requires 0.99 words a cycle beside the flush and the turn
       order of weights 4 and 1. On the patched RTL, rounds 2 to 5 give
       0.95, 0.875, 0.84 and 0.88 words a cycle, and rounds 1 to 5 break the
       turn order. The 1.1 rule allows both. Its aborted flush no longer
       aborts anything: the 21 blocks of path 2 are gone before the write
       that clears ``FLUSH`` lands, so the run fails (11 errors in all) and
       no longer reaches the state that T2 needs (a path enabled again with
       one head and 18 blocks).
     - medium
     - The run checks the 1.1 rule (0.75 words a cycle while the flush waits,
       and the exceptions of Path flush), and its aborted flush is cleared
       while blocks remain, for example with more blocks queued or the clear
       sent right behind the flush. The change and its reason go in the
       testbench document. Until then it is a listed miss of release 1.1.
     - Bench run flush_order on release 1.1: its flush rounds now hold the
       1.1 rule and pass, its aborted flush queues 40 blocks and still
       aborts, and its turn check after that fails through F1. With the fix
       of F1 it passes.
   * - F3. The four-path example does not fit the buffer.
     - The interface example and the planned bench case flush four paths of
       40 blocks, 160 blocks in all, but the buffer holds 128, and the
       enabled paths and the adapters' prefetched blocks hold some of them.
       The four ``FLUSH`` writes also go one ring transaction at a time,
       about 80 core cycles apart, so cycle 0 of the bound is the last write.
     - low
     - The example and the bench case use a B that fits, for example four
       paths of 24 blocks (B = 96, ``EMPTY`` by cycle 385), beside enabled
       paths with low ceilings.
     - Fixed in the interface (four paths of 24 blocks, cycle 0 after the
       last write). Bench run flush_bound flushes four paths of 34, 26, 24
       and 8 blocks beside two enabled paths and passes on release 1.1.
   * - F4. The interface leaves two turn cases open.
     - In a turn cycle, a lower disabled path that is filling its heads gets
       no read, although the idle-read rule would give it one. A turn whose
       only flushing path stopped flushing in the cycle before reads nothing.
       The specification states the second case. The interface states
       neither.
     - low
     - The interface states that the turn rule takes the place of the
       idle-read rule in a turn cycle, and that a turn without a flushing
       path that wants a read reads nothing. The cost stays one read in K.
     - Fixed in the interface. No bench run: the NEXT read port is not seen
       at the ports. The RTL assertion that a turn reads only a flushing path
       covers the RTL side.
   * - F5. The read address path lost slack without a stated reason.
     - The specification says that the turn adds no logic level between the
       head counts and the NEXT read address. In the RTL that holds, since
       the masks come from flops and meet the requests in the AND gates that
       were there. But ``want``, ``active_want`` and ``idle_pick`` now also
       drive the wait counter. The ECO at 857ff4f records +37.0 ps of setup
       slack at SS on the router's extraction, against +53.7 ps for release
       1.0 in sign-off, and in a trial slack report of the ECO (+38.9 ps) the
       worst endpoint was still bit 4 of the NEXT read address.
     - low
     - None needed for function. The specification and the release notes
       give the ECO's figure for this path and the cause of the loss, since
       the worst path of the functional mode got worse.
     - Stated in the specification (NEXT read order) with the path's
       cells. The ECO's sign-off setup check at SS (run m07).
   * - C2, closed. The flush bound.
     - Now the 1.1 rule, K = 4 and ``EMPTY`` within 4B + 1 cycles under any
       traffic. Worked by reading for one path that starts with one head and
       needs a NEXT read for each further block: block k leaves by cycle 4k,
       the last one needs no read, and the count reaches 0 by cycle 4B - 2.
       Several paths share
       the turn and the releases, and a flushing path that waits still
       wants a read in the next cycle, so each turn has a taker. In the probe,
       beside one-word traffic that wanted a read in every cycle, 30 blocks
       were gone in 107 cycles (bound 121) and 40 blocks in 147 (bound 161),
       and no 40-cycle window fell below 0.75 words a cycle.
     - medium
     - The interface rule and the turn of the RTL patch.
     - Bench run flush_bound, which passes on release 1.1 (307 cycles
       against a bound of 611 at worst, 14 cycles of margin at least, 0.7687
       words a cycle at least) and fails on release 1.0, where no flush is
       empty three bound lengths on (``make flush-bench-base``). Its
       flush_words part for two-word and four-word traffic passes on both
       (75 cycles against 161, 1.0000 words a cycle).
   * - C5, closed. The flush-order run measured short windows.
     - Its windows closed when the backlog fell below its floor, and no run
       checked when a flush finished.
     - low
     - flush_bound measures from the last ``FLUSH`` write to ``EMPTY`` and
       checks that against 4B + 1.
     - Bench run flush_bound, as for C2.
   * - F1, closed. After a flush, a lower group kept half of the port.
     - As F1. With the fix, the turn holds the pick, so path 0 keeps the head
       that its read under way brings, is picked in the next cycle with two
       heads, and takes the read there as the thin path picked last (cycle
       table below). Path 1 is not picked.
     - high
     - Fixed by the RTL patch at e141133: the pick hold, ``chain_last`` and
       the thin read tier. The interface specification must drop its
       statement of the fault.
     - Bench run flush_order passes on the fix and fails on the patch of
       6cbbf38 (aborted flush, pick 2 to path 1). Bench run flush_priority,
       at the end of flush_bound, passes on the fix (seeds 1 to 3, top share
       1.0000, weight-4 share 0.8000) and fails on the patch of 6cbbf38 at
       cycle 1432. In the F1 probe the strict-priority check passes on the fix
       from the flush write on, and fails on the patch of 6cbbf38 within 16
       cycles of the flush applying. Neither run tells the thin tier or
       ``chain_last`` apart (F10).
   * - F6. Two short paths take the read and the pick in turn for good.
     - Paths A (group 3) and B (group 1) are backlogged with one head each
       and no read under way, and no other enabled path wants a read. In
       cycle t the read goes to A as a short path and nothing is picked. In
       t+1 A is picked, and B, still short, takes the read ahead of A, which
       is only thin. In t+2 A holds one head without a read and is not
       eligible, so B is picked while A, short again, takes the read. From
       then on each is picked every other cycle. With both in one group the
       shares are equal whatever the weights. The short tier comes first in
       release 1.0 and in the fix alike. On release 1.0, with A and B
       enabled again after flushes cleared early while two group-0 paths sent
       one-word packets, A and B took 10 and 10 of every 20 picks with 32 to 46
       blocks on A, and once B was empty A took 10 of 20 against the group-0
       paths for good with 45 blocks queued. On the fix the same sequence did
       not reach the state, because the flush emptied A before the write that
       enabled it landed.
     - medium
     - Open, and present since release 1.0. Putting the path picked last
       ahead of short paths is not enough, since a short path of the same
       group would then get no read while the other is picked every cycle,
       and would starve. Any fix needs its own review, the pick pipeline
       model and the timing of the read select.
     - None yet. Only the probe on release 1.0 reaches the state.
   * - F7. Release 1.0 reaches F1 without a flush.
     - Path 0 (group 3) and path 1 (group 1) send one-word packets back to
       back, and path 0's adapter pauses for 30 cycles. Path 0 comes back
       with one head and its read under way and is picked every cycle, while
       path 1, picked during the pause, holds three heads and takes the read
       as the path picked last. The two then alternate as in F1, and on
       release 1.0 and on the patch of 6cbbf38 the strict-priority check
       fails about 75 cycles after the pause ends. On release 1.0, with both
       paths in group 3 at weights 4 and 1, a pause of 8 cycles gives 20 and
       20 picks in every 40 cycles for good, with 5 to 6 blocks on path 0.
     - high
     - Fixed by the change. Path 0 is thin and path 1 is not, so path 0 keeps
       the read. On the fix the strict-priority check passes after pauses of
       8 to 90 cycles. Where the shares still fall to 20 and 20, path 0 holds
       at most 2 blocks, and the cause is that of F8.
     - Bench case pause_priority, the last part of the flush_bound run
       (testbench document, Priority after a pause). It fails on release 1.0
       and on the patch of 6cbbf38 at pauses of 23, 27 and 30 cycles and
       passes on the fix at every pause from 8 to 90 cycles. The fault is
       reached only at those three lengths in its set-up, and the weights
       case of 8 cycles passes on release 1.0 there, so the case is fragile.
   * - F8. After a flush or a pause, the top path keeps half of the port.
     - The traffic of F7, on the fix. Once path 0's queue runs down, path 1
       is picked in the cycles in which path 0 has no head that may leave.
       Path 1 then stays below its ceiling, its adapter competes for the one
       enqueue a cycle, which goes oldest first, and path 0's adapter gets
       every other one. Path 0 then gets 20 picks in 40 and path 1 the other
       20, for good, while path 0 holds at most two blocks and none of its
       packets waits 32 cycles. Before that, the same traffic gives 40 and 0,
       because path 1 sits at its ceiling and its adapter is stalled. The
       queue runs down after a pause of 30 cycles or more, or about 300
       cycles after the ``EMPTY`` of F1's probe, where path 0's adapter was
       accepted in only about three cycles of four although path 1 was full
       (a cause in the ingress that was not examined). Release 1.0 and the
       patch of 6cbbf38 settle the same way after pauses of 40 cycles or
       more.
     - low
     - None in the scheduler, which serves every queued packet of path 0
       within a few cycles. The share is set at the ingress, where one-word
       packets from two adapters fill the single enqueue. The interface
       should say so. Its remark that a pause in the traffic should end the
       alternation of F1 does not hold, since a pause leads to this state.
     - None yet. Bench run flush_priority checks 100-cycle windows soon after
       ``EMPTY``, before the queue runs down (testbench document, Priority
       after a flush).
   * - F9. The thin tier adds a logic level to the read address path.
     - The round-robin request was the short paths if there were any, and
       otherwise every path that wants a read. It is now a choice of three,
       and the OR of the thin requests selects between the second and third.
       ``thin`` and its OR tree sit beside ``short`` and its OR tree and are
       no deeper, so from ``head_count`` through ``want``, the masks, the OR
       trees, the request select, the round-robin and the read select to the
       NEXT read address there is one level more than the 24 of release 1.0.
       ``picked_first`` takes ``active_thin & chain_last``, one AND input
       more than before, beside the round-robin. At about 36 ps a level in
       LVT at SS, that level takes nearly all of the 37.2 ps that the ECO of
       release 1.1 left on this path (run m07), and an ECO adds buffers where
       new nets meet the released cone.
     - medium
     - None in the RTL if the ECO of the fix meets setup. Its sign-off setup
       check at SS must be read for this path, and the specification must
       give the figure and the cause.
     - None yet. No timing of the ECO of the fix was read.
   * - F10. No bench run covers the thin tier or ``chain_last``.
     - A copy of the fix without the thin round-robin tier and a copy that
       updates ``chain_last`` in the turn cycle both pass all twelve runs of
       the release 1.1 bench in Verilator, flush_priority included (seeds 1
       to 3). The first fails the probe of F7. Nothing run tells the second
       apart. By reading, ``chain_last`` saves the path picked before the
       turn one pick when another thin path wants the read in the cycle
       after the turn, and no run reaches that case.
     - low
     - A bench run with the pause of F7, and a directed case with two thin
       paths at a turn, or a change that takes ``chain_last`` out with its
       own review.
     - The thin tier: bench case pause_priority fails on the copy without
       it. ``chain_last``: none yet. A copy without the pick hold fires the
       new assertion in flush_order and flush_bound.
   * - F11. The documents and the models at e141133 describe the earlier
       patch.
     - At e141133 the interface specification still says that a turn takes
       one read and that a picked path can then lose its turn, and it states
       F1 as a known fault. A turn with no taker now costs a pick as well as
       a read. The specification's NEXT read order has no thin tier and its
       register table no ``chain_last``, and the pick pipeline model reads in
       the earlier order without the hold.
     - low
     - The interface specification (Scheduling, Path flush), the
       specification (NEXT read order and its register table) and the pick
       pipeline model take the pick hold, ``chain_last`` and the thin tier.
     - The interface specification, the specification and the pick pipeline
       model were brought up to the fix after this review (``make model``
       passes, with a new broken case for the read claim); this review did not
       read them.

Cases worked with no fault shown. Without a flushing path that wants a read,
``flush_turn`` stays 0 and the masks reduce to the release 1.0 terms, so the
sustained workload sees the same reads and picks (bench run workload on
release 1.1: 109.05 Gbps and 1.0000 words a cycle, as in release 1.0). Turns are at least four cycles apart, so enabled
paths keep three of every four reads. When ``FLUSH`` is cleared early, the
counter returns to 0 in the next cycle, a turn decided before the write lands
reads nothing, an entry in flight is appended to its path, and the path
enabled again is refilled first as a short path (as in T4). A core reset
clears the counter and the turn with the path state and the configuration,
and a ring write lands whole in one cycle. The last head of a picked path may
leave in the turn cycle when its read was made in the cycle before, and
``next1_valid`` then falls because ``follow_free`` takes the read select,
which the turn clears, so no block leaves before its NEXT entry is read. This
is the state from which F1 starts. Two-word and four-word traffic leaves idle
read cycles, so the flush goes on without turns. A turn moves the refill
round-robin to the flushing path, as an idle read did in release 1.0, and
short paths still go first. The new assertions hold by reading, and none
fired in the probe runs or in flush_order on the patched RTL. The registers
of release 1.0 keep their names, and the patch adds ``flush_wait`` (2 bits)
and ``flush_turn``.

Not examined: the reference model and the pick pipeline model for 1.1, the
ECO scripts, frozen table and scan chain, equivalence, gate-level and
four-state runs, hold and shift-mode timing, the new assertions on broken
copies, a flushing path that holds the pool reservation, and whether release
1.0 reaches the state of F1 in other traffic (answered later by F7).

The fix of F1 was worked through the F1 state with the new rules. Path 0
(group 3) holds one head with its read under way and is picked every cycle,
path 1 (group 1) holds four heads and wants no read, and path 2 is flushing.
The turn falls in cycle T. The eligibility bits are those registered at the
end of the cycle before and used in the cycle shown.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 14 18 12 14

   * - Cycle
     - Path 0 heads, read under way
     - NEXT read
     - Pick
     - Path 0 ``el_head0``, ``el_head1``
     - ``picked_last``
     - ``chain_last``
   * - T-1
     - 1, yes
     - path 0, thin and picked last
     - path 0, from ``el_head1``
     - 1, 1
     - path 0
     - path 0
   * - T (turn)
     - 1, yes
     - path 2
     - none, held
     - 1, 1
     - path 0
     - path 0
   * - T+1
     - 2, no
     - path 0, thin and picked last
     - path 0, from ``el_head0``
     - 1, 0
     - none
     - path 0, held
   * - T+2
     - 1, yes
     - path 0
     - path 0, from ``el_head1``
     - 1, 1
     - path 0
     - path 0

In T the entry in flight is appended and nothing leaves, so path 0 has two
heads in T+1, and the scheduler, with nothing picked in T, tests its first
head. In T+2 the state is that of T-1 again. Path 1 is never picked, and path 0
loses only the pick of T. On the patch of 6cbbf38, path 0 was picked in T, had
one head and no read in T+1, and F1 followed. With both paths in group 3, path
0 at weight 4 and path 1 at weight 1, the held cycle leaves the round-robin as
it was, and the probe gave 32 and 8 picks in each 40 cycles after ``EMPTY``
until the queue ran down (F8).

A held cycle is a cycle in which the scheduler sees ``framer_ready`` low, and
``framer_ready`` reaches nothing in the scheduler but ``eligible``. Nothing is
picked, so ``rr_used`` and ``rr_from`` keep their values and ``rr_keep`` takes
``keep_idle``, which equals the ``keep_next`` of the last pick. ``ready``,
``lacks``, ``first_lacks`` and the reservation do not depend on it, ``holds``
and ``res_spent`` see no pick, and ``last_from_pool``, ``spend_last``,
``picked_last`` and ``flushed_last`` register the no-pick outcome. The framer
counts its own ``framer_ready`` as a pick that may come, as it does for any
cycle without an eligible path, so a held cycle only keeps room free for one
cycle. A hold that meets ``framer_ready`` low changes nothing further. A path
is picked only while enabled and released by the flush only while flushing, so
``pick_grant`` and ``flush_take`` never meet. If the write that disables the
path picked in T-1 and sets ``FLUSH`` lands in T-1, the turn may read that path
and the flush may take its head in T, nothing is picked in T, and
``flushed_last`` and ``ENABLE`` keep it out of the pick in T+1.

Without a flush the thin tier changes the read order only after the short
paths, which still come first, so no thin path takes a read that a short path
would have had in release 1.0. A picked path with three heads or more,
counting a read under way, can now lose the read to a thin path. It can be
picked twice without a read, and loses a pick only if a short path also takes
the next read, for example a third path whose new packet was just written to
NEXT. It is then short itself and is read in the next cycle. Every tier is a
round-robin or a single path, and a thin path that is not read still has a
head that may leave, so no path starves of picks. The two-short state of F6
is not reached through a turn on the fix, because the hold keeps the heads
of every enabled path.

The cost of a turn is now its read and its pick. The flush release does not
depend on the pick, so the bound is as before. In the cases worked, the pick of
the turn cycle is the only one lost, since a path that had its read in flight
gains a head in the turn. Bench run flush_bound gives 307 cycles against a
bound of 611 at worst and 0.7557 words a cycle at least. No reasoning here
shows that no traffic loses a second pick after a turn.

``chain_last`` resets to 0 with the path state. A ``FLUSH`` write that ends
the flush so that the turn has no taker still holds the pick and keeps
``chain_last``, so that turn costs the enabled paths a read and a pick (F11). A
path picked before the turn and disabled in it is masked out of the thin and
picked-last terms by ``ENABLE`` in T+1, and ``chain_last`` takes the pick of
T+1. Turns are at least four cycles apart, so ``chain_last`` is held for one
cycle at a time.

The new assertion that nothing is picked in a turn holds, because
``pick_hold`` is ``flush_turn`` and closes every ``eligible`` in the same
cycle. It fired in flush_order and flush_bound on a copy without the hold. The
earlier ones still hold by reading. ``read_sel`` stays one-hot or empty, since
``chain_last`` holds a single pick and the thin requests lie inside the enabled
requests, so the read enable still equals its OR, and the turn masks are as
before. None fired in the twelve runs on the fix, which pass with
``egress_gbps`` 109.05, ``egress_words_per_cycle`` 1.0000, latencies 12 and 5.
The scheduler's ``picked_last`` output now has no load in ``txs``.

Not examined for the fix: the ECO of the fix, its timing and equivalence,
gate-level and four-state runs, the reference model and the pick pipeline
model, the flush_priority run on release 1.0, seeds other than those stated,
round-robin groups of more than two paths, the cause of the slower ingress
after a flush in F8, and a proof that a turn costs no second pick.

Review of the release 1.2 refill hold
-------------------------------------

Release 1.2 holds the pick after any cycle in which an enabled path was short
of heads (``short_hold``, registered from the OR of ``active_short``), and
``chain_last`` keeps its value across every held cycle, not only across a
turn. The RTL patch at cc0b8cf was read on a copy of release 1.1's patched
sources (``txs_pathq``, ``txs_sched`` and ``txs.sv``, where ``pick_hold`` meets
``framer_ready``) against the interface specification (Scheduling, Path
flush) and the specification (NEXT read order, the scheduling core). Cases that
run over many cycles were simulated in Verilator 5.046, seed 1, on a copy of
the release 1.1 bench with probe additions that are not part of the
repository: a count of held cycles and of the longest run of them, a plusarg
that keeps ``short_hold`` at 0 (release 1.1's behaviour), a plusarg that tries
the change proposed under F12, and a scenario that enables two paths in the
same cycle, through a bit that the bench drives in ``txs_regs``, after their
flushes have taken each of them down to one head. No ring write can enable two
paths in one cycle, so that scenario stands for the state that the interface
describes rather than a sequence that software can produce. A figure in the
rows below comes from those runs unless it names a bench run.

The F6 state worked through the new rule, with path A (path 0, group 3) and
path B (path 1, group 1) backlogged with one-word packets, each holding one
head with no read under way, and no other enabled path wanting a read. The
last column counts the heads of both paths at the start of the cycle,
including reads under way.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 22 16 10 10

   * - Cycle
     - A heads, read under way
     - B heads, read under way
     - NEXT read
     - Pick
     - ``short_hold``
     - Total
   * - t
     - 1, no
     - 1, no
     - A, short
     - none, no head may leave
     - any
     - 2
   * - t+1
     - 1, yes
     - 1, no
     - B, short
     - none, held
     - 1
     - 3
   * - t+2
     - 2, no
     - 1, yes
     - A, thin, by round-robin after B (``chain_last`` names neither)
     - none, held
     - 1
     - 4
   * - t+3
     - 2, yes
     - 2, no
     - B, thin (A has three)
     - A
     - 0
     - 5
   * - t+4
     - 2, no
     - 2, yes
     - A, thin and picked last
     - A
     - 0
     - 5
   * - t+5
     - 1, yes
     - 3, no
     - A, thin and picked last
     - A
     - 0
     - 5

Each held cycle gives a short path its read while nothing leaves, so the total
grows from 3 to 5 in two held cycles, one for each path that was short. From
t+5 path A is in the state of cycle T-1 of the F1 table, picked every cycle
with its read chain, and B holds three heads and is never picked. With both
paths in group 3 at weights 4 and 1 the first three cycles are the same. A
held cycle is a cycle without a pick, so the holder keeps its turn and its
count, and from t+3 both paths hold two heads or more and the picks follow the
turn. In the probe, which reaches the state just after a flush turn (see F13),
release 1.1's behaviour gave A and B alternate picks (10 and 9 in the first 20
cycles). With the hold, A took every pick from the first pick after the two
held cycles until its queue ran down, and at weights 4 and 1 the picks after
the held cycles went A, A, A, B, A, A, A, A, B. The top-group tier of b624801
gave reads to the top group's thin paths, which keeps the read chain of a top
path beside a lower one, but two paths of one group are both in the top group,
so it could not tell them apart and their total stayed at 3. The hold acts on
the total, whatever the groups, and release 1.1's order then keeps the picked
path's read chain through the thin tier and ``chain_last``.

A short path of the same group does not starve. Let path A (weight 4) be
picked every cycle with one head and its read under way, and path B of its
group become short. The short tier still comes first, so B takes the read, A
has one head and no read in the next cycle and is short itself, and that cycle
and the one after are held while A and B get their reads. Both then hold two
heads or more, and B is picked when its turn comes. This is the case that ruled
out putting the path picked last first, since B would then get no read at all.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F12. The hold fires again and again once a queue runs down, and the
       port goes idle.
     - A path whose queue in NEXT runs down to one block, fed at half a word
       a cycle, as in the state of F8. A new packet arrives while the path
       holds one head and its read is under way, so it goes to NEXT, and in
       the next cycle the path has one head and one block waiting, which is
       short. The lower path is picked, and the cycle after is held. This
       repeats every four or five cycles for as long as the arrivals keep
       that phase. In the probe after the F6 state (groups 3 and 1, and also
       one group at weights 4 and 1), the top path got 10 picks and the lower
       path 5 in every 20 cycles for the 140 cycles measured after the first
       20, with 5 held cycles in each 20, while the lower path had 20 to 56 packets queued with credit.
       Release 1.1's behaviour gave 10 and 10. In bench run flush_bound on
       the patched copy, the pause_priority windows after pauses of 23, 27
       and 30 cycles sent 97, 92 and 92 words in 100 cycles, where release
       1.1 sends 100 in each. The run still passes, because those windows
       check priority and not the rate. The same count found 20 held cycles
       in that run (none in the other eleven), so the interface's statement
       at 8cc7012 that the twelve runs hold no cycle does not hold, and its
       bound of four heads a path is not a bound over time, because the
       heads go missing again each time the queue runs down.
     - high
     - RTL change needed. One way, tried only in the probe copy: hold only
       while a second enabled path is thin as well,
       ``short_hold <= |active_short && (active_thin & (active_thin - 1)) != 0``.
       The F6 probes then still held two cycles and kept strict priority and
       the 4:1 order, the repeating state gave 10 and 10 with no held cycle,
       and flush_bound passed with 100 words in every pause window and no held
       cycle. The test for two or more thin paths is a new tree on the thin
       requests, which load the read select (F9), so it needs its own review,
       the abstract model of the rule from every starting state, the pick
       pipeline model and the timing. The interface must then restate the
       exception and its bound.
     - None in the bench. A bench check of words a cycle in the
       pause_priority windows, or a case in the state above, would fail on
       cc0b8cf. The probe runs are not in the repository.
   * - F13. The cycle after a flush turn is never held.
     - ``short_hold`` takes ``active_short``, which the turn masks with the
       other enabled requests, so a path that is short in a turn cycle does
       not hold the next pick, although the rule holds after any cycle in
       which an enabled path is short. In the probe the turn came in the cycle
       in which the two paths were enabled: the next cycle picked A while B
       was short, and the two cycles after that were held. The top path
       still kept the order, because the pick went to it.
     - low
     - None needed in the RTL. The interface and the specification say that
       the hold follows a cycle in which an enabled path was short outside a
       turn, and that after a turn it comes one cycle later. Taking ``short``
       with ``ENABLE`` instead needs an OR tree of its own.
     - The probe trace only. No bench run reaches a turn with a short
       enabled path.
   * - F14. The hold adds a gate to the pick enable and a load to the read
       select.
     - By reading, the NEXT read select gains no logic level. ``short_hold``
       enters only ``pick_hold`` and the enable of ``chain_last``, a flop to
       flop path. Its D input is the OR of ``active_short``, which already
       selects the round-robin request and gates ``picked_first``, so that
       net, on the read address path (+65.8 ps at SS in release 1.1), gets
       one more load. If synthesis did not keep that OR as one net, an ECO
       must build a 16-input OR from the ``active_short`` bits, which loads
       each of them. ``pick_ready`` was ``framer_ready`` AND NOT a flop and is
       now AND NOT the OR of two flops, one gate more, and it reaches every
       path's ``eligible`` beside the pool test on the pool counter path
       (``spend_last`` to ``pool``, +50.0 ps). It starts at flops, so it
       should arrive before the pool test, but in an ECO the new OR goes ahead
       of the released gate, and its buffer tree to the 16 eligibility gates
       is rebuilt.
     - low
     - None in the RTL if the ECO meets setup. Its setup check at SS must be
       read for both paths, and the specification must give the figures.
     - None yet. No synthesis or ECO of release 1.2 was read.
   * - F15. The new assertions have not been seen failing, and one bound is
       tight.
     - ``!pick_hold || pick_grant == '0`` holds because ``pick_ready`` closes
       every ``eligible``. For ``short_run <= 2 * NUM_PATHS``: every cycle of
       a run of held cycles follows a cycle with a short enabled path and no
       turn, whose read goes to a short path. Nothing leaves an enabled path
       in a held cycle (a flush takes only disabled paths), and an enqueue
       does not lower a path's heads, so a path can take at most two such
       reads, at zero and one. The cycle before the run also gave its read to
       a short path, which cannot have been picked in it, so that path has at
       most one read left, and a run is at most 2P - 1 + 1 = 2P cycles. The
       bound is exact, with no margin. The comment's argument of two reads a
       path leaves out that first read. A turn clears the run and the cycle
       after it is not held (F13). In the probes the longest run was 2.
     - low
     - Each assertion is seen to fail once on a broken copy, for example
       ``pick_hold`` without ``short_hold`` at the scheduler for the first,
       and for the second a copy that gives the read of a held cycle to the
       path picked last ahead of the short paths.
     - None yet. Both held in the twelve runs and in the probes.
   * - F6, closed by the rule. Two short paths took the read and the pick in
       turn for good.
     - As F6. With the hold, the state ends after two held cycles (cycle
       table above), and the picks then keep strict priority between groups
       and the weights within one group, as in the probe.
     - medium
     - Fixed by the RTL patch at cc0b8cf, with F12 open against it.
     - Bench case ``refill_priority`` of the 1.2 bench patch, inside the
       ``flush_bound`` run (the patch had not landed when this review was
       written; the case was named once it had). The
       probe with both paths enabled together gave A every pick after the
       held cycles in groups 3 and 1, and the 4:1 turn order in one group,
       where release 1.1's behaviour alternated.
   * - F10, closing. No bench run covered the thin tier or ``chain_last``.
     - As F10. ``chain_last`` now also carries the path picked last across
       held cycles, where it gives that path the read in a held cycle with no
       short path (cycle t+2 of the table when ``chain_last`` names A or B).
     - low
     - None in the RTL.
     - Bench cases of the 1.2 bench patch for ``chain_last`` and the pause,
       not yet landed, so not run by this review. The thin tier stays
       covered by pause_priority.
   * - F10, at 186bcaa. The thin tier is told apart, ``chain_last`` is not.
     - The copy of release 1.2 without the thin tier
       (``tests/cases/refill_broken_thin_tier.patch``) fails flush_bound in
       refill_priority, whose 40-pick windows must leave in 40 cycles once
       the catch-up is over (a pick held in the first weights window, 0.9756
       words a cycle). The copy whose ``chain_last`` takes every cycle
       (``tests/cases/refill_broken_chain_last.patch``) passes all twelve
       runs: on release 1.2 ``chain_last`` only spares a held cycle after a
       turn, in a state with two thin paths at the turn that no run reaches
       beside this traffic. pause_priority now runs only the pauses of 23, 27
       and 30 cycles, the only ones of 4 to 70 that reach F7 on release 1.0
       (seeds 1 to 3), so each of them fails there; on release 1.2 it tells
       neither the thin tier nor ``chain_last`` apart, and its weights case
       tells no copy apart.
     - low
     - Open for ``chain_last``: a directed case with two thin paths at a turn,
       checking at the ports that a turn costs exactly its own pick, or a
       change that takes ``chain_last`` out with its own review.
     - Bench case refill_priority (thin tier). None for ``chain_last``
       (testbench document, Release 1.2 bench).

Cases worked with no fault shown. The flush bound does not depend on the pick,
and the hold changes neither the read order nor the turn counter. In a held
cycle with a short path the read goes to that enabled path, so the flush waits
as in any cycle with an enabled read, and turns still come at least four cycles
apart. Bench run flush_bound on the patched copy gives the same figures as
release 1.1 (307 cycles against a bound of 611, 0.7557 words a cycle at least)
and flush_order passes. A hold costs the enabled paths one pick and no read,
and a turn costs one of each. While a flush waits, held cycles come on top of
the one pick in four that the turns take, so the 0.75 words a cycle of the
interface holds only while no enabled path is short. With the catch-up of a
path enabled again that is at most two held picks a path, but in the state of
F12 it would be about one pick in five more, and no run combined that state
with a flush.

A core reset clears ``short_hold``, ``chain_last`` and the count behind the
new assertion with the path state. A ring write of ``WEIGHT`` or ``PRIORITY``
does not reach the path queues. In a held cycle the scheduler sees
``pick_ready`` low, so ``rr_used`` and ``rr_from`` keep their values and
``rr_keep`` takes ``keep_idle`` with the new weight, as in any cycle without a
pick in release 1.1. A write that clears ``ENABLE`` takes the path out of
``active_short`` in the cycle in which it lands, and a write that sets it on
a path with packets in NEXT and one head or none makes it short, with at most
two held cycles for it. The held-cycle paragraph of the release 1.1 review
holds for every held cycle: ``pick_ready`` reaches nothing in the scheduler
but ``eligible``, the reservation and ``lacks`` do not depend on it, ``holds``
and ``res_spent`` see no pick, and the framer counts the held cycle as a pick
that may come. ``chain_last`` is now held for a run of held cycles, at most 2P
in a row (F15), and a path picked before the run and disabled in it is masked
out of the thin and picked-last terms by ``ENABLE``. No held cycle came in any
of the twelve runs but flush_bound, the workload run included.

Not examined: the abstract cycle model of the rule and the pick pipeline model
for release 1.2, synthesis, an ECO, timing and equivalence of release 1.2,
gate-level and four-state runs, seeds other than 1, round-robin groups of more
than two paths, runs with many paths short at once (the 2P bound was argued,
not reached), the state of F12 during a flush, the change proposed under F12
beyond the probes named there, and the interface and specification text of
8cc7012 apart from the Scheduling and Path flush paragraphs.

Review of the hold condition at c7d79f0
---------------------------------------

The RTL patch at c7d79f0 holds the pick only for an enabled path that is short
and wanted a NEXT read in the cycle before. ``want_before`` registers the
``want`` vector (16 flops), and ``short_hold`` takes the OR of
``active_short & want_before``. The rest of release 1.2 is as reviewed above.
The patch was read on a copy of release 1.1's patched sources with both
release 1.2 RTL patches applied in order, against the interface specification
(Scheduling, Path flush) and the specification (NEXT read order) at 33fa919.
Cases that run over many cycles were simulated in Verilator 5.046 on a copy of
that source with the probe additions of the review above (held-cycle counts,
the scenario that enables two paths in one cycle, a plusarg for release 1.1's
behaviour and one for the condition of cc0b8cf), plus a count of cycles with
an enabled short path that had wanted no read, plusargs that open gaps in the
two adapters' traffic, and longer runs. None of this is in the repository. A
figure below comes from those runs unless it names a bench run.

``want`` is not masked by ``ENABLE``, so a disabled path that was being
flushed, or was waiting for idle reads with packets in NEXT, counts in
``want_before`` in the cycle before it is enabled. A path with packets in
NEXT and fewer than four heads always wants a read, so a path enabled again
after an aborted flush holds the next pick as before. A path can be short
without having wanted a read in the cycle before only when a packet went to
NEXT while the path's last waiting entry was being read (its queue in NEXT
started again). A read, a pick or a flush release never adds to the blocks
waiting in NEXT, so ``want`` rises from 0 to 1 on a path with one head or
none only through such an enqueue, and a path with four heads that stops
wanting is not short in the next cycle.

The state of F12 at c7d79f0, from the probe with groups 3 and 1 after the
top path's queue ran down (path A is path 0, path B path 1, heads as counted
above, the read under way after the plus sign):

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 12 12 12

   * - Cycle
     - A heads, blocks
     - B heads
     - ``want_before`` of A
     - NEXT read
     - Pick
     - ``short_hold``
   * - u
     - 1+0, 2
     - 3+1
     - 0
     - A, short
     - B
     - 0
   * - u+1
     - 1+1, 2
     - 3+0
     - 0
     - B
     - A
     - 0
   * - u+2
     - 1+0, 2
     - 3+1
     - 0
     - A, short
     - B
     - 0

A takes every packet that its adapter delivers, one every other cycle, and
no cycle is held. This is the second alternation of the abstract model (A
between one head with a read under way and one without, B between two and
three heads). When A is backlogged instead, it wanted the read that B took
as the thin path picked last, so the cycle after A is short is held. In that
held cycle B takes the read as the path picked last, A gains the head of its
read under way, and in the next cycle A is thin while B is not, so A takes
the read and is then picked every cycle with its read chain. Gaps in the
adapters' traffic, which give A two packets in a row now and then, do not
hold any further cycle (table below).

A flush turn masks ``active_short``, so the cycle after a turn is not held,
while ``want_before`` of the turn cycle still records the short path, and
the hold comes one cycle later (F13). A hold and a turn in the same cycle
cost one pick together, and the turn clears the run of held cycles. A core
reset clears ``want_before`` with ``short_hold``. When the core clock gate
closes, nothing is queued, so ``want`` was 0 in the last clocked cycle and
``want_before`` is 0 when the clock returns. A write that sets ``ENABLE`` on a
short path with packets in NEXT holds the cycle after the one in which it
lands. A write that clears ``ENABLE`` in the cycle before a hold still gets
that hold, which then reads for no enabled path and costs one pick, once for
each such write. ``PRIORITY`` and ``WEIGHT`` do not reach the path queues, and
a held cycle leaves the round-robin as the review above describes.

Probes on the copy at c7d79f0, seed 1 unless stated, with the same runs on
release 1.1's behaviour and on the condition of cc0b8cf for comparison. The
two paths are enabled in one cycle with one head each (9 and 17 blocks), or,
in the runs with turns, with 9 blocks and one head and with no block.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Run
     - c7d79f0
     - condition of cc0b8cf
     - release 1.1 behaviour
   * - F6 probe, groups 3 and 1
     - 2 held, then A every pick until its queue ran down, then 10 and 10
       picks in every 20 cycles with A at 2 blocks
     - 39 held, 10 and 5 picks in every 20 cycles
     - no hold, 10 and 10 picks with A at 5 blocks for good
   * - F6 probe, one group at weights 4 and 1
     - 2 held, then the 4:1 turn order, then 10 and 10
     - 38 held, 10 and 5
     - no hold, 10 and 10 with A at 5 blocks
   * - The same two with a flushing path and turns
     - 1 held in each, then as above
     - 1 held in each
     - no hold
   * - Groups 3 and 1, gaps of 0 or 20 percent on A's adapter and 10, 30 or
       50 percent on B's, 400 cycles
     - 2 held in each of the six, 360 words in the last 360 cycles
     - 28 to 49 held, 320 to 340 words
     - no hold, 360 words
   * - Bench run flush_bound, pause_priority windows after pauses of 8 to
       90 cycles (15 windows)
     - 100 words in 100 cycles in every window, no held cycle
     - 97, 92 and 92 words after pauses of 23, 27 and 30, 20 held
     - 100 in every window
   * - The twelve bench runs, and their eleven tests at seeds 2, 3 and 4
     - all pass, no held cycle in any
     - not run
     - not run

The longest run of held cycles in every probe was 2, and the twelve runs on
the copy without probe additions pass with release 1.1's figures (bench run
flush_bound: 307 cycles against a bound of 611, 0.7557 words a cycle at
least, and the workload run 109.05 Gbps and 1.0000 words a cycle). In the
flush_bound run an enabled short path that had wanted no read came in 104
cycles, all of them passed over by the new condition.

Broken copies for the new assertions, each with the twelve bench runs and the
F6 probe:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Broken copy
     - Twelve bench runs
     - F6 probe (groups 3 and 1, weights 4 and 1)
   * - ``pick_ready`` in ``txs`` ignores ``pick_hold``
     - ``!pick_hold || pick_grant == '0`` fires in flush_order and
       flush_bound, in a turn. The other ten pass.
     - not run
   * - ``pick_ready`` ignores the hold only when ``short_hold`` is set
     - all twelve pass
     - the same assertion fires at the first held cycle in both
   * - ``short_hold`` sticky once set
     - all twelve pass
     - ``short_run <= 2 * NUM_PATHS`` fires 37 cycles after the first held
       cycle in both

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F12, closed. The hold fired again and again once a queue ran down.
     - As F12. At c7d79f0 the path whose queue in NEXT started again wanted
       no read in the cycle before, so it is not held for (cycle table
       above). The F6 probes still hold two cycles and then keep strict
       priority and the 4:1 order.
     - high
     - Fixed by the RTL patch at c7d79f0 (``want_before``). The change
       proposed under F12 was not taken.
     - Probes above: no cycle held after the catch-up in the repeating state,
       with or without gaps in the traffic, and 100 words in every
       pause_priority window of bench run flush_bound. No bench run checks
       the words of those windows, so a return of F12 would pass the bench
       (F16).
   * - F14, at c7d79f0. The hold's load on the read select.
     - ``want_before`` takes each ``want`` bit, which comes early on the read
       address path (+65.8 ps at SS in release 1.1), so each of the 16 nets
       gains a flop input. The D input of ``short_hold`` is now an AND of
       each ``active_short`` bit with ``want_before`` and an OR tree of its
       own, so it can no longer share the OR of ``active_short`` that selects
       the round-robin request, and each of the 16 ``active_short`` nets
       gains a gate input where cc0b8cf added one to the OR net. That tree
       ends at a flop and is some levels shorter than the read address path.
       The pick side is as at cc0b8cf: ``pick_hold`` is still the OR of two
       flops ahead of ``pick_ready`` on the pool counter path (+50.0 ps).
       The patch adds 17 flops with reset to the ECO and the scan chains.
     - low
     - None in the RTL if the ECO meets setup. The ECO's setup check at SS
       must be read for the read address and the pool counter paths.
     - None yet. No synthesis or ECO of release 1.2 was run or read.
   * - F15, at c7d79f0. The new assertions.
     - Both are now seen to fail on broken copies (table above). The
       argument for 2P under F15 holds for the new condition, which holds
       in fewer cycles. The longest run reached was 2.
     - low
     - None in the RTL.
     - Broken copies above. Only the F6 probe reaches a held cycle, so in
       the bench only the turn side of the first assertion can fire (F16).
   * - F16. No bench run reaches a held cycle.
     - The twelve runs at seeds 1 to 4 hold no cycle. A copy whose
       ``pick_ready`` ignores the refill hold and a copy with ``short_hold``
       sticky both pass all twelve, so the only functional change of
       release 1.2 and both of its assertions go unchecked by the bench.
       The aborted flush of flush_order reaches no hold either.
       eco/refill/bench.patch is not in the repository at 33fa919.
     - medium
     - A bench case that enables a path again after an aborted flush, one
       head or none and packets in NEXT, beside one-word traffic of another
       enabled path that wants a read in every cycle, and checks strict
       priority or the weights after the catch-up and the words a cycle in
       a window of the F12 state.
     - None yet. The two broken copies above must fail it.
   * - F17. The catch-up bound's argument has two gaps.
     - The interface (Scheduling, the catch-up) bounds the held cycles by the
       heads that paths lacked when they joined the backlog, since each held
       cycle gives a head and no cycle takes one without giving one back
       while an enabled path wants a read. A cycle in which no enabled path
       wants a read, which needs every backlogged enabled path at four
       heads, can still pick from one of them and give nothing back, so a
       head goes missing that no join accounts for. A held cycle can also
       read for no enabled path, when the write that clears ``ENABLE`` lands
       just before it or when the path that caused it had its read and no
       enabled path wants one, so not every held cycle gives a head. Neither
       was reached in the probes, where the held cycles (1 or 2) stayed well
       within the bound. The sentence that a path whose queue started again
       is not backlogged until it wants a read is also off, since such a
       path wants a read in the cycle it starts again. It means until it has
       wanted one for a cycle.
     - low
     - None in the RTL. The interface names the two cases (for example, at
       most one further held cycle for each cycle in which every backlogged
       enabled path had four heads, and one for each ``ENABLE`` write), or
       the abstract model checks the stated bound with ``want_before``.
     - None. Reasoned only.
   * - F13 and F17, closed.
     - As F13 and F17.
     - low
     - Stated in the interface (Scheduling, refill hold and the catch-up)
       and the specification (NEXT read order) after this review: the cycle
       after a turn is never held and a hold that the turn put off comes a
       cycle later; the bound adds one held cycle for each short path that
       took its last queued packet or was disabled just before it, says why
       a pick with no read wanted cannot make a path short, and a restarted
       queue counts as backlogged once it has wanted a read for a cycle.
     - The abstract cycle model of the read order and the round-robin
       (outside the repository), with ``want_before``: from 1,749 starting
       states of 2 to 16 paths with 0 to 4 heads, the held cycles never
       exceeded the heads lacked at the start. The pick pipeline model's
       check of the hold is in the Protocol models document.
   * - F14, closed. The hold's load on the read select and the pick.
     - As F14, at c7d79f0.
     - low
     - None in the RTL. Read in release 1.2's sign-off at SS (run m10): the
       NEXT read address has +56.7 ps (+65.8 ps in release 1.1), every cell
       on it being release 1.1's, so the loss is load and wire that the ECO
       added; the pool counter's path has +57.8 ps (+50.0 ps), and the worst
       setup path is an input at +56.2 ps. The ECO's new registers also
       delay the clock leaf that they share with ``u_pathq.blocks[7][0]`` and
       ``u_sched.res_owner[2]``, whose hold at FF fell to +3.4 and +4.4 ps.
     - Release 1.2's sign-off in run m10 (specification, NEXT read order;
       release notes).
   * - F6, closed. Two short paths took the read and the pick in turn for
       good.
     - As F6, at c7d79f0. Both paths enabled again want a read in the cycle
       before, so the two cycles are held as at cc0b8cf, and the picks then
       keep strict priority between groups and the 4:1 order in one group.
     - medium
     - Fixed by the RTL patch at c7d79f0, which replaces that of cc0b8cf.
     - The F6 probes above, and bench case refill_priority (inside
       flush_bound), which fails on release 1.1's RTL (top share 0.875,
       weight-4 share 0.725) and passes on release 1.2 (1.000 and 0.800, no
       pick held after the catch-up), closing F16; run m10. The two broken
       copies of F16 fail it (``tests/cases/refill_broken_no_hold.patch``
       with release 1.1's shares, ``refill_broken_sticky_hold.patch`` on the
       assertion on held cycles in a row; testbench document).

Not examined: the abstract cycle model and the pick pipeline model with
``want_before``, synthesis, an ECO, timing and equivalence of release 1.2,
gate-level and four-state runs, round-robin groups of more than two paths,
many paths short at once, the state of F12 during a flush, and the
interface and specification text at 33fa919 beyond the refill hold, the
catch-up and the aborted-flush paragraph.

Release 1.3 power and area recovery
-----------------------------------

This review read the plan's Power and area section at 48432ee, and the ECO as
built at 9543e1c: the script ``eco/power/power_eco.tcl`` with its pads and
closure steps, its make rules ``eco/power/power.mk``, the sign-off
configuration ``signoff/txs_power.toml`` with the locked limits and the
generated frozen table, the clock tree report and the clock checks
(``scripts/clock.mk``, ``scripts/clock_measure.tcl``,
``scripts/clock_report.py``), and the scan checks (``scripts/checks.mk``,
``scripts/scan_shift.py``). It was checked against release 1.3's goals and the
targets that stay (setup +20 ps at SS and hold +5 ps at FF in each mode,
insertion, skew, gate share, enables, IR drop, the scan paths and the frozen
items).

The probes were read-only and ran on the routed layouts of two trials of the
ECO and on their OpenROAD extraction. Trial e12 ran the script of 0bed144 with
a closure margin of 23 ps. Trial e14 ran 9543e1c's script and margins (closure
margin 27 ps). Its pads step gave a DEF byte for byte equal to e12's, so what
the pads step did holds for both. Timing used ``flow/route_slack.tcl`` and
short path reports in the router at SS and FF, and in OpenROAD at TT, with two
sets of constraints. ``constraints/txs_func.sdc`` takes the port budgets from
the layout's mean clock arrival as sign-off does. The other set is the ECO's
own (release 1.2's constraints as the flow wrote them, which both steps load).
The clock figures come from ``scripts/clock_measure.tcl`` and
``scripts/clock_report.py`` on e12, next to release 1.2's runs of the same
script. Release 1.2's and e12's DEFs were compared cell by cell and net by net.
Figures named "OpenROAD" come from the trials' own runs of
``flow/route_slack.tcl`` in OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P1. Both steps time the ports on release 1.2's budgets, which are
       16 ps off on the new layout.
     - On trial e14's layout the closure step reports +27.0 ps of setup at
       SS. With ``constraints/txs_func.sdc`` OpenROAD gives +19.45 ps at
       ``u_enqueue.ingress_clk_en`` (the router +20.2 ps), so the +20 ps
       goal fails in one timer and passes by 0.2 ps in the other. The path from ``in_usb3_valid`` to that register reads
       +36.2 ps on the ECO's constraints and +20.2 ps on the project's,
       because the former take the input budget from the clock pin of
       ``u_framer.slot_real`` (late arrival 309.5 ps) and the latter from
       the register nearest the mean arrival now (325.4 ps). The two were
       already 8.7 ps apart on release 1.2's layout. The make rules put the
       difference at up to 4.1 ps and raised the closure margin to 27 ps on
       that ground, but one path differs by 16.0 ps, and the closure leaves
       every path alone that it reads above 27 ps. Input hold reads worse on
       the ECO's constraints (on e12, ``u_credit.in_hopid[10]`` +25.0 ps
       against +30.4 ps at FF), which adds hold delay on the inputs (P2).
     - high
     - Both steps read ``constraints/txs_func.sdc`` as the flow reads it
       (scan_en free), and read it again after the clock buffers change, so
       that the budgets follow the clock as sign-off takes it. A re-read in
       the closure step alone comes after the pads step has already given
       away slack and padded hold against the old budgets. The closure
       margin then only has to cover the closure's own routing. Each trial
       record compares the same path on both sets of constraints.
     - None yet. Trials e12 and e14, timed as above.
   * - P2. The hold repair turns port buffers into hold cells.
     - In the pads step (e12, and e14 alike) 412 of the 661 port buffers
       (``inputN``, ``outputN``) became HB1xp67_R or HB2xp67_R: 303 on
       ``in_*``, 62 on ``ring_in_data``, 21 on ``scan_in``, 20 on ``cr_*``
       and 6 output buffers of ``ring_out_data``. ``input633``
       (``in_usb3_valid``) went from BUFx2 at 32.1 ps to HB2xp67 at 66.3 ps
       at SS. Its one load feeds both the input register
       ``g_ingress[1].u_ingress.input_valid``, which has its own new hold
       cell and +43.1 ps of hold at FF, and the path of P1, which fell from
       +71.3 ps on release 1.2 to +20.2 ps. The six ``ring_out_data``
       outputs now leave through HB1xp67_R with 231 to 238 ps of transition
       into the 10 fF load at SS (66 to 69 ps on release 1.2), although
       their output hold at FF was +40.6 ps or more in func and +16.2 ps or
       more in shift on release 1.2, above the 8 ps margin.
     - medium
     - Hold the port buffers through the hold repair, as the clock drivers
       are held, so that the repair pads the branch to the register that
       needs it. A port buffer that still needs a change is resized back to
       a buffer of release 1.2's drive.
     - None yet. Trial e12, timed as above.
   * - P3. The clock buffers are sized down at every level and in every
       tree, and the regions slow by different amounts.
     - The script sizes down every ``clkbuf_*`` cell. On e12 that is 409
       buffers: 50 of them are mid-level (``clkbuf_0_clk_tap_west7054``
       went from BUFx24 to BUFx16f), 47 are in the trees of the two ungated
       taps that clock the port registers, synchronizers and enable
       registers, and 17 are in the ring_clk tree. The script's comment and
       the frozen table's reason speak of the leaves below the regional
       gates only, which "slow alike by a few ps". Measured on e12 at SS in
       func, bank group 0's mean insertion rose from 313.3 to 327.7 ps and
       the scheduler's from 289.5 to 291.1 ps. The core_clk skew rose from
       30.9 to 54.0 ps (26.5 to 31.3 ps at FF), and the latest insertion
       from 315.9 to 334.2 ps
       (``u_bufmgr.g_bank[2].u_bank.sram_data[65]``). The registers of bank
       group 0 now clock about 12 ps later against their SRAMs, whose
       drivers stayed. The clock check takes the midpoint of the early and
       late arrival and passes, but the late arrival exceeds 350 ps at 335
       core_clk pins (358.9 ps at worst, against 339.7 ps on release 1.2).
     - medium
     - Size down only the last level below the five gates and their clones,
       and leave the ungated taps and the ring_clk tree alone. Choose the
       step per region so that each region keeps its mean arrival within a
       few ps, or pad its branch again. The plan should say whether the
       350 ps limit applies to the late arrival or to the midpoint. The
       clock checks then run in every trial.
     - Clock checks on e12: insertion and skew pass on the midpoint. No
       check looks at the late arrival.
   * - P4. The released routing does not stay, and clock nets that no
       change touches are routed again.
     - The incremental global route of e12's pads step took the wires off
       39,921 nets whose pins changed, the threshold swaps among them,
       although the script's comment says a swap keeps its wires. 52,941 of
       the 58,069 nets had no wires before detailed routing, and 28,927
       nets differ from release 1.2's DEF. Among them are SRAM clock nets
       with no changed cell on them. ``clk_sram7077`` now detours on M3 and
       M4, and bank 5's SRAM clock pin went from 91.3 to 108.7 ps of slew
       and from 298.4 to 306.6 ps of insertion at SS. The leaf buffer
       ``clkbuf_leaf_7__011682_`` was resized and also moved by one site.
       The frozen table excepts resized ``clkbuf_*`` cells by name, so it
       hides the move. Its reason says that the released routing and the IR
       drop stay.
     - low
     - Correct the reason and the comment. During the ECO's routing, hold
       the trunk, branch and SRAM clock nets as special nets with their
       shapes, or compare their wiring with release 1.2's in the ECO's
       report. Except a moved clock buffer for the move alone.
     - None yet. DEF comparison of release 1.2 and e12.
   * - P5. The recovery does not leave the pick loop alone.
     - The plan says that the swap to RVT keeps +20 ps of setup and so
       leaves the pick loop and the NEXT read address alone at about
       56 ps. But 56 ps is above the margin, so the recovery takes the loop
       down to its margin of 25 ps. The pool counter ``u_credit.pool[9]``
       (+57.8 ps on release 1.2) is the ECO's worst path on e12 at +22.9 ps
       on its own constraints, and reads +27.9 ps on e14 in OpenROAD. The
       loop that limits the design keeps no margin for a later functional
       ECO.
     - low
     - Either hold the loop's and the read address's cells out of the
       recovery (dont_touch during the recovery step), or state in the plan
       that they are recovered down to the margin.
     - None yet. Trials e12 and e14.
   * - P1, closed. The ports were timed on release 1.2's budgets.
     - As P1, at 9543e1c.
     - high
     - The closure step reads ``constraints/txs_func.sdc`` again after the
       extraction of the pads step's layout, so the port budgets follow the
       clock as sign-off takes them (fbcfbdf), and its margin is back at
       23 ps. A re-read in the pads step too (trial e13) moved the
       recovery's starting slack, and the recovery took itself back at every
       margin, so the pads step keeps the start database's budgets and the
       closure mends what they hid.
     - Trial e15 (e14's pads step, closure with the re-read): the closure's
       estimate and OpenROAD's timing of the routed layout both gave
       +26.9 ps. Run m12 at e91717b: +23.6 ps at SS in sign-off.
   * - P2, closed. The hold repair turned port buffers into hold cells.
     - As P2, at 9543e1c.
     - medium
     - Every port buffer is held through the repairs with the clock drivers
       (fbcfbdf).
     - Trial e16 and run m12: 717 clock and port cells held, no port buffer
       resized; 54 hold pads next to held port buffers stay, and the change
       report counts them.
   * - P3, closing. The clock buffers were sized down at every level.
     - As P3, at 9543e1c.
     - medium
     - Only the tree builder's last buffers that carry core_clk
       (``clkbuf_leaf_*``, 347) are a size smaller (fbcfbdf). The upper
       levels, the ring_clk tree, the trunk, the SRAM drivers and the gates
       stay.
     - Run m12's clock checks: insertion 280.6 to 321.1 ps and skew 40.5 ps
       at SS, gate share 92.8%, every enable met, late arrival 345.3 ps at
       most. Runs m13 and m14: insertion 283.0 to 336.9 ps and skew 53.9 ps,
       with the late arrival over 350 ps at 1,015 pins (P6). Open: the
       checks judge the midpoint of the early and late arrival, and no
       check holds the late arrival to 350 ps.
   * - P4, closed. The released routing did not stay.
     - As P4, at 9543e1c.
     - medium
     - Before each detailed route the ECO makes every clock net, and every
       net of a hold cell, that keeps its wire a special net with special
       wires of the same shapes, sets its wire aside and puts it back
       afterwards (62a9817). The change report counts the clock nets whose
       wires differ from release 1.2's, and the frozen table's reason says
       which. A third step (touch) repairs on the extraction of the
       closure's layout what the closure's estimates missed.
     - Trials e21 to e27 (run record e21 to e27); run m13 at
       da1d877 and m14 at 1c4e6e2: 390 of the 473 clock nets drawn again,
       all at the 347 leaf buffers sized down (their branches and leaves),
       no SRAM clock, SRAM branch or trunk net among them; hold +8.0 ps at
       FF in both modes in sign-off. The held wires lost their spacing rule
       (P6).
   * - P6, open. Held clock wires lose their non-default spacing.
     - A held net is a special net while the router works. The clock nets
       with a non-default rule (double spacing, and the trunk and SRAM
       rules) kept release 1.2's wires but gained capacitance, which can
       only be coupling to new neighbours; the probable cause is that the
       router keeps only the layer's own spacing to special shapes, not the
       rule's. On m13's layout ``clknet_0__011676_`` has
       28.2 fF against 20.2 fF on release 1.2's extraction,
       ``_011681_`` 13.8 against 8.9 fF and ``clk_pad7090`` 12.4 against
       8.9 fF, and the nets named ``clk*`` with the gates' outputs together
       2.316 against 2.222 pF. The bank
       regions' registers now clock 15 to 18 ps later than in m12 (mean
       early arrival at SS 306.5 and 307.6 ps against 291.8 and 289.9 ps),
       so the skew at SS rose from 40.5 to 53.9 ps and the late arrival
       exceeds 350 ps at 1,015 core_clk pins (362.8 ps at worst, at
       ``u_bufmgr.g_bank[5].u_bank.sram_data[57]``); the midpoint that the
       clock checks judge is 336.9 ps at most.
     - medium
     - Keep the rule's spacing free around each held wire during the
       route, or hold only the nets without a rule and the SRAM clock nets.
       Two probes of the pads step on layers M4 and up did not serve:
       special shapes widened by the rule's spacing less the layer's (p1)
       left 413 router violations against the widened shapes (width table
       and spacing), and routing obstructions of that width around the
       wires (p2) left 640, where wires of other held nets lie inside them.
       Run the clock checks on every trial.
     - Run m13's and m14's clock checks, m12's for comparison. Probes p1 and
       p2: the pads step's router report, with a scratch copy of the script;
       neither went further.
   * - P5, closed. The recovery takes the pick loop to its margin.
     - As P5, at 9543e1c.
     - low
     - The plan (Power and area) states it, and that a later functional ECO
       on release 1.3 starts from about +23 ps on those paths.
     - Plan.
   * - F9, closed. The thin tier added a logic level to the read address
       path.
     - As F9.
     - medium
     - None in the RTL. The read address path's slack and cause are in the
       specification (NEXT read order) and the release notes.
     - Sign-off at SS: +65.8 ps on the NEXT read address in release 1.1
       (run m09), +56.7 ps in release 1.2 (run m10); release 1.3 takes it to
       the recovery's margin (P5).

Cases worked with no fault shown. The pads step is repeatable: at eight threads
e12 and e14 gave the same DEF, and so did trials e10 and e11. The closure steps
of the trials had different margins and were not compared. On e12 OpenROAD
gives +8.3 ps of hold at FF in func and +11.8 ps in shift, and +24.9 ps and
+37.2 ps at SS. Setup in shift is +1031.8 ps, and the closure step does not
need to mend it. The ECO times neither mode at TT, which sign-off judges. On
e12 the func mode at TT has +16.0 ps of hold and +202.8 ps of setup, and the
worst slew at a register clock pin at TT is 47.8 ps (47.2 ps on release 1.2),
within sign-off's 60 ps. The gate share stays at 92.8%. The worst enable has
+571.4 ps of setup and +100.0 ps of hold. SLVT is 2.3% of the instances. No
synchronizer flop changed on e12.

Not examined or only suspected. The script holds no synchronizer, no
``scan_en`` tree cell and no enable register through the recovery. On e12, 421
of the 543 cells of the ``scan_en`` tree were resized or swapped. Sign-off
holds ``scan_en`` constant in both modes, so no check times that tree. With no
capture mode no failing case follows, and none is claimed. The closure step's
hold repair may use any buffer, not only the hold cells (it added five BUFx2_R
on e12). A hold repair in shift mode is not followed by a functional timing
check, and none came on e12. The review did not run the scan shift simulation,
the IR drop, sign-off's power step, the minimum pulse width check, shift mode
at TT, or the clock checks on e14. The frozen table committed at 01a36b9 comes
from trial e2 and must be generated again from the release run.

Release 1.4 clock repair
------------------------

This review read the plan's Clock repair section and the new paragraphs of its
Insertion budget at f5042b9, against the generated clock tables of releases
1.2 and 1.3 (run record c04), the insertion budget, the ECO of
a7e95cf (``eco/power/power_eco.tcl``'s respace and touch steps,
``eco/clock/clock.mk``, ``eco/clock/ndr_spacing.py``, the sign-off
configuration and frozen table) and the late-arrival check of 5bb788e, and
trial t1 (DEF ``97c6f2b5``) with its reports and measurements. Capacitance is
the total of each net in OpenROAD's extraction of its DEF, as sign-off
extracts. The probes q1 and q2 and the trials t1 and t2 ran before this review;
the plan it read already gave their figures.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - K1. The spacing check does not see a clock wire that the router has made
       taper.
     - ``eco/clock/ndr_spacing.py`` skips every TAPER shape of a net with a
       rule, and taper is the way the router drops the rule (probe q1). In t1
       the ``clock_touch`` step redrew ``clk_pad7090``, the bank group 1 pad
       net that the record names first, moved its M7 riser 64 nm west and wrote
       25.8 um of its M6 and M7 wire as taper (M6 from x 142.4 to 156.2 um at y
       47.3 um, M7 at x 142.4 um from y 36.6 to 47.3 um). Releases 1.2 and 1.3
       have 0.6 um of taper on this net, all at pin stubs. Sixteen M6 and M7
       pieces of four nets (``net17902`` and ``net18022`` of hold cells,
       ``_040111_``, ``_006287_``) now lie 32 to 63 nm from it, 14 of them at
       32 nm, where the rule asks 64 nm. Its capacitance was 9.21 fF after
       respace and is 9.90 fF in t1 (8.93 fF in release 1.2, 12.37 fF in 1.3),
       and ``clock-spacing`` still passes t1 with no piece found. Taper on the
       86 nets with a rule totals 446.5 um in release 1.2, 445.2 um in 1.3 and
       476.0 um in t1, and the signal pieces inside ``CTS_NDR_0``'s spacing
       beside taper went from 279 to 346. So the plan's "no wire inside a
       rule's spacing" for t1, and its "near pins" for the nets that q2 redrew,
       do not describe t1, and any later routing pass can undo the repair
       without a check failing.
     - high
     - Count taper on a net with a rule as wire of the rule wherever the net
       has more of it than in release 1.2 (or farther than a set distance from
       a pin), fail on neighbours inside the spacing there, and add t1's DEF or
       a cut from it as a case that must fail. After ``clock_touch``'s route,
       give each net with a rule that the router redrew its respaced wire back
       and route the new neighbours again, as respace does, then run the check.
     - None yet. ``ndr_spacing.py --none`` on t1's DEF, t1's respace DEF and
       release 1.2's (exit 0, no piece) and release 1.3's (exit 1, 1,381
       pieces). A scratch copy that also indexes taper shapes, taper length per
       net from the four DEFs, capacitance from the four extractions.
   * - K2. The spacing check reads no shape of a special net.
     - ``special_shapes`` cuts each statement at " + ", and every VDD and VSS
       statement reads ``M7 544 + SHAPE STRIPE ( x y ) ...``, so both nets give
       no shape and a neighbour of kind "special" can never be found, although
       the check's message says "special nets apart". Read with the SHAPE
       keyword taken out, release 1.2's DEF has the M3 metal of a VSS via 22 nm
       from ``clk_pad7089``, where ``CTS_NDR_0`` asks 36 nm, and release 1.3's
       has that one and a VDD via 34 nm from ``clknet_1_0__f__011682_``, yet
       ``--none`` passes release 1.2. A section read as empty passes instead of
       failing, and a held net left special by a broken step would not be seen
       either.
     - medium
     - Parse SHAPE, STYLE and MASK inside special wiring, and exit 2 when a
       routed special net gives no shape, with a case. Decide whether grid vias
       inside the rule's spacing count, since release 1.2 then fails as well,
       and say so in the plan.
     - None yet. ``special_shapes`` called on t1's DEF (no shape of VDD or
       VSS), a scratch parser on the DEFs of releases 1.2 and 1.3 and t1.
   * - K3. The insertion budget still shows 50 ps of margin, but the late
       arrival keeps 3.4 ps.
     - The budget's target is 300 ps with 50 ps to the limit. On t1 the mean
       midpoint is 299.4 ps, on target, but the latest pin
       (``u_bufmgr.g_bank[2].u_bank.sram_data[65]``) sits 22.9 ps above the
       mean (midpoint 322.3 ps), and its late arrival is 1.076 times that,
       346.6 ps. Over all pins the late arrival is 1.068 to 1.083 times the
       midpoint, not 1.05, because the derate slows the slews too. 686 pins are
       over 340 ps and 277 over 343 ps, all of them on 27 leaf nets of the bank
       regions, so a drift of 7 ps there fails 277 pins. The new paragraphs
       state the rule but leave the table as it was. The late limit, the hold
       goal and the power goal meet at the same registers: the worst hold at FF
       (+8.3 ps) is at the SRAM data inputs of banks 2 and 3, launched by the
       bank group 0 registers, so clocking them earlier gains late margin and
       loses hold one for one. Sizing the 38 bank leaves back up would cost
       about 26 uW (the e05 probe's 0.239 mW for all leaves, scaled by the bank
       regions' 1,128 pins), more than the 22 uW left under the power goal.
     - medium
     - Derive the budget for the late arrival: mean midpoint, spread to the
       latest pin, the late factor at SS (about 1.08) and the margin, with t1's
       split (299.4, 22.9, 24.3 and 3.4 ps). State that the three margins are
       coupled at the bank group 0 registers, and that the lever is the few
       worst leaves (``clknet_leaf_12__011681_`` first), each sized up with the
       hold at its SRAM inputs padded, not the whole tree.
     - None yet. t1's func and shift clock tables at SS
       (``scripts/clock_measure.tcl``), the leaf of every pin from t1's DEF,
       t1's OpenROAD timing at FF.
   * - K4. The margins hold only while the release run gives t1's DEF again.
     - On one DEF the trial's figures are sign-off's, since both use OpenROAD's
       extraction, the same constraints and the same clock script (release 1.3:
       13.772 mW and +8.0 ps in e27, 13.773 mW and +8.014 ps in m14). They move
       when the DEF moves. ``THREADS ?= 8`` can be set on the make command
       line, and the Makefile itself says that the repair steps depend on the
       count. t1 ran no DRC, LVS, antenna, IR drop or sign-off's electrical and
       port checks, and a fix for any of them is one more detailed route. In t1
       the touch step's route of 120 nets alone added 0.69 fF to
       ``clk_pad7090`` (K1), and the respace route took hold at FF from +8.1 to
       +1.6 ps before the touch step padded it. The power figure comes from a
       second run of the trial power script, after the first failed on 36 hold
       cells with no activity at the head of their chain (``clock_hold20``
       ahead of ``power_hold1011``).
     - medium
     - Run sign-off's layout checks and the own clock and spacing checks on
       t1's DEF before the release run, so that any further pass is made and
       measured as a trial. Refuse a release target at a thread count other
       than the recorded one. Add a case for the trial power's chain through a
       new cell ahead of an older hold cell.
     - None yet. t1's ``trial.log``, ``power_make.log``, ``respace_eco.rpt``
       and ``clock_touch_eco.rpt``, the Makefile, runs/signoff.csv (release
       1.3's rows).
   * - K5. The plan judges the late limit in func only and does not say why
       shift is left out.
     - The plan's reason holds for the tree. At every one of the 10,381
       core_clk pins t1's late arrival in shift at SS is exactly 20.7 ps above
       func (20.5 ps at the 190 ring_clk pins), and the whole offset arises
       ahead of the root: scan_clk passes its port buffer ``input700`` (BUFx2)
       and reaches the mux 23.3 ps late, core_clk 1.4 ps. So the func check
       judges every cell and wire of the tree. Judged in shift as well, t1
       fails with 1,285 pins over 350 ps (367.3 ps), and release 1.2 fails
       too (360.4 ps in m10), although it meets the limit in func. The
       reading follows the words of the insertion limit (core_clk's insertion
       delay), but the plan states neither the reading nor where the shift
       offset arises.
     - medium
     - State in the specification that the insertion limit is core_clk's and
       is judged in func, give the 20.7 ps offset and where it arises, and
       report scan_clk's arrival in shift. If shift must meet 350 ps, the
       lever is ``input700`` (about 20 ps), not the tree.
     - None yet. t1's func and shift tables at SS compared pin by pin, their
       ``clockcell`` rows, ``constraints/txs_shift.sdc``.
   * - K6. Some gains are left unexplained by the cause, and the repair leaves
       them.
     - ``clknet_1_0__f__011682_``, the largest gain (+74%), did not keep its
       wires: release 1.3 took them off because the leaf buffers that it drives
       were resized, and its new route was 22% longer (35.0 to 42.6 um).
       Respace routed it again (40.2 um), and it is still 6.00 fF against 5.26
       fF in release 1.2. ``clknet_2_1__f__011681_`` (bank group 0, no rule)
       went 28.5, 31.1 and 33.6 um, 5.27, 7.57 and 7.10 fF. Four nets that
       gained with nothing inside their spacing keep it in t1:
       ``clk_branch_sram7068`` +49%, ``clk_pad7115`` +21%, ``clk_pad7108`` +15%
       and the root ``_011678_`` +5.7%. The neighbours moved off the ruled nets
       came to the held nets without a rule: leaf nets total 1,578.6 fF against
       1,567.4 fF (1.3) and 1,525.3 fF (1.2), and
       ``clknet_leaf_0_clk_tap_east7055`` of the port registers 10.22 fF
       against 8.23 and 7.60 fF. The time lost is small: bank group 0's leaf
       inputs are back within 0.1 ps of release 1.2
       (``clkbuf_leaf_12__011681_`` 300.1 against 300.0 ps late), and its worst
       pin's remaining 8.3 ps is in the leaf stage (the smaller buffer and its
       net).
     - low
     - The plan names the second cause (release 1.3 took the upper-level nets
       off at every resized leaf), and the release run's record gives the
       capacitance by class against releases 1.2 and 1.3, leaf nets and the
       ring_clk tree included.
     - None yet. Capacitance from the three extractions, wire length from the
       three DEFs, the ``clockcell`` rows of the clock tables of m10, m14 and
       t1.
   * - K7. The plan's account of the chosen ECO does not match t1.
     - The plan says that every net with a rule keeps its wire unless it has to
       give way and that the other clock nets are held as release 1.3 held
       them. Yet respace takes off the wires of the 17 clock nets in its own
       list, one with a rule (``clknet_1_0__f__011682_``), and routes them
       whole. t1 redrew 12 of the 86 nets with a rule (10 in respace, 7 in the
       touch step), among them both bank gate outputs and the SRAM driver nets
       ``clk_sram7073``, ``clk_sram7075`` and ``clk_sram7077``
       (``clk_sram7073`` 12.34 to 12.72 fF). The plan turns down rerouting the
       clock nets because it "would redraw the SRAM and gate nets whose time
       release 1.3 kept", which the chosen ECO does as well. The touch step
       added 47 hold cells and one design-rule buffer (``clock_drv1``), not 48
       hold cells.
     - low
     - Correct the plan, and weigh the two candidates on what t1 shows.
     - None yet. ``clock_eco.rpt`` (28 clock nets drawn again),
       ``clock_touch_eco.rpt``, the nets with a rule compared across release
       1.3's DEF, t1's respace DEF and t1's DEF.
   * - K8. The frozen table does not hold the trunk's wires.
     - ``keep`` has ``clock_tree``, which sign-off compares as cells, places
       and sinks, and the layers M8, V8 and M9. Both steps leave every net with
       a rule unheld, the three ``clk_trunk`` and ten ``clk_sram`` nets among
       them, so a redrawn trunk passes ``[frozen]``, while the trunk must stay
       as release 1.3 has it. t1 left the trunk as in release 1.3 and redrew
       three SRAM driver nets (K7). The other items that must stay are held:
       ports, pins, pin order, outline, placement (the macros and every cell
       but the 13 excepted, which are the 5 resized and 10 moved cells, two of
       them both),
       the M8 and M9 grid, and the gates and clones as cells. The census adds
       ``clock_hold``, ``clock_setup``, ``clock_drv`` and both steps' fill.
     - low
     - An own check, or the ECO's report failing, compares the ``clk_trunk``
       wires with release 1.3's DEF and the SRAM driver nets within a stated
       tolerance. The reason says what ``clock_tree`` does not compare.
     - None yet. ``signoff help logic`` (frozen),
       ``signoff/txs_clock_frozen.toml``, ``eco/clock/clock.mk``, t1's reports
       and DEF.
   * - K9. The record says more of the check than it shows.
     - The record (c04) says that release 1.2 "has no wire of another net
       inside any rule's spacing", and the plan "none on release 1.2's". That
       holds for signal wires beside wire of the rule only: release 1.2 has a
       VSS via 22 nm from ``clk_pad7089`` (K2), and 279 signal pieces lie
       inside ``CTS_NDR_0``'s spacing beside its taper, which the check does
       not read (K1). The record also says that its tables "come from the
       version that the ECO uses", but t1 and t2 ran the earlier
       ``ndr_spacing.py`` (their logs print "1315 wires ... (and special
       nets)"). Its list of 520 nets equals the committed script's, so the
       layout is not affected. The record gives 1,314 of 1,381 rows at the
       layer's own spacing, the generated table 1,313 of 1,379 pieces.
     - low
     - Say in the record and the plan what the check reads (signal and clock
       wires beside wire of a rule, taper and special nets left out until K1
       and K2 are fixed), note that t1 and t2 ran the earlier version with the
       same net list, and give one count.
     - None yet. The record as committed (f5042b9), the generated
       ``clock_tables.rst``, t1's and t2's ``eco.log``, the two net lists
       compared, the scratch copy of K1 on release 1.2's DEF.
   * - K10. Release 1.4's steps sit in release 1.3's ECO script.
     - ``respace`` and ``clock_touch`` are branches of
       ``eco/power/power_eco.tcl``, and ``eco/power/trial_power.tcl`` now
       classes release 1.3's 155 ``power_drv`` cells as design-rule buffers
       rather than netlist logic. The requirements keep the frozen design's
       scripts as they are. Release 1.3's DEF is held by
       ``runs/release-1.3.sha256``, but only in a full ``make signoff``, and
       each later change for release 1.4 makes a working build run release
       1.3's ECO again.
     - low
     - Keep it with the checksum and say so in the plan, or put release 1.4's
       steps in ``eco/clock/`` with the shared procedures in one file that both
       scripts source.
     - None yet. ``git show a7e95cf``, release 1.3's DEF (cell counts by
       prefix).
   * - K1, closed. The spacing check did not see wire written as taper.
     - As K1, at a7e95cf.
     - high
     - The touch step holds the nets with a rule as special nets, and a second
       respace step routes again what its route drew inside their spacing.
       ``make clock-spacing`` fails where a net with a rule has over 1 um more
       taper than on release 1.2's layout (98e15aa).
     - Trial t3: no net with a rule over release 1.2's taper
       (``clk_pad7090`` 0.1 um), 109 nets routed again by the second respace.
       The case of ``tests/cases/clock_spacing_taper.awk`` fails.
   * - K2, closed. The spacing check read no special wire.
     - As K2, at a7e95cf.
     - medium
     - The check drops the SHAPE, STYLE and MASK attributes of special wiring,
       stops when a routed special net gives no shape, and lists the grid's
       shapes inside a rule's spacing apart without judging them (98e15aa);
       the plan and the record say why.
     - Release 1.2's DEF: one grid shape listed. Trial t3: none.
   * - K3, closed. The budget hid a 3.4 ps late margin.
     - As K3, at f5042b9.
     - medium
     - The plan's Clock repair section derives the late margin (mean midpoint,
       spread, late factor) and says that the late, hold and power margins
       meet at the bank group 0 registers, and which lever a later release
       would use. No leaf is sized up, since every pin meets the limit.
     - Plan. Trial t3: 346.6 ps at the latest pin.
   * - K4, closing. The margins hold only on the trial's DEF.
     - As K4, at a7e95cf.
     - medium
     - The release targets refuse a thread count other than 8 (98e15aa; a
       run with ``THREADS=4`` stops before it builds). Sign-off's layout checks
       run in the release run. No case was added for the trial power script's
       chain through a new cell ahead of an older hold cell, which t1's second
       power run needed.
     - ``make signoff THREADS=4`` on a clean checkout of 98e15aa stops with
       the message. The release run's sign-off.
   * - K5, closed. The late arrival is judged in func, and shift is reported.
     - As K5, at f5042b9.
     - medium
     - The insertion limit names core_clk, which reaches no register in shift
       (both root muxes pass scan_clk there), so core_clk's late arrival is
       judged in func, and scan_clk's arrival in shift is reported: 20.7 ps
       later at every pin, all of it at scan_clk's port buffer ahead of the
       root mux. The plan (Insertion budget, Clock repair) says so.
     - Plan. t1's func and shift tables at SS compared pin by pin; the late
       check fails where the pins of the two modes differ; run m17 reports
       367.3 ps in shift.
   * - K6, closed. Part of the gains came from longer routes.
     - As K6, at f5042b9.
     - low
     - The plan names the second cause (release 1.3 took the upper-level nets
       off at every resized leaf buffer).
     - Plan.
   * - K7, closed. The plan's account did not match t1.
     - As K7, at f5042b9.
     - low
     - The plan gives the nets that the router redraws (t3: 29 clock nets, 13
       with a rule), the cells that the touch step adds (47 hold cells and one
       design-rule buffer) and weighs rerouting the clock nets on that.
     - Plan; t3's change report.
   * - K8, closed. The frozen table did not hold the trunk's wires.
     - As K8, at a7e95cf.
     - low
     - ``make clock-spacing`` fails where a trunk net is routed otherwise than
       on release 1.3's DEF, and the frozen table's reason says what its
       clock tree item compares (98e15aa).
     - Trial t3: the three trunk nets as on release 1.3. The case with a
       trunk wire moved fails.
   * - K9, closed. The record said more of the check than it shows.
     - As K9, at f5042b9.
     - low
     - The record says what the check reads, that t1 and t2 ran its first
       version with the same list of nets, and gives the table's count.
     - Record c04.
   * - K10, closed. Release 1.4's steps sit in release 1.3's script.
     - As K10, at a7e95cf.
     - low
     - Kept there, with release 1.3's DEF held to its checksum in every
       ``make signoff``, and the plan says so.
     - Pads, closure and touch with the script of a7e95cf gave ``4b02a5d5``
       again (a copy of run m14's build); the release run's checksum of
       release 1.3.
   * - P3, closed. The late arrival was not held to 350 ps.
     - As P3, at 9543e1c.
     - medium
     - The clock checks judge the late arrival at SS in func at every
       core_clk register and SRAM clock pin (5bb788e), and the clock tree
       report gives it.
     - ``make clock-checks-case``; releases 1.0 to 1.2 at 339.7 ps, release
       1.3 at 362.8 ps (a listed miss), release 1.4 at 346.6 ps (run m17).
   * - P6, closed by release 1.4. Held clock wires lost their non-default
       spacing.
     - As P6.
     - medium
     - Release 1.4's ECO routes again the wires inside the rules' spacing
       with the ruled nets as ordinary nets, and ``make clock-spacing`` holds
       the spacing, the taper and the trunk. Release 1.3 keeps the fault and
       is superseded.
     - Run m17: no wire inside a rule's spacing, gate outputs and clones back
       to release 1.2's capacitance (``clockfix-table``), skew 41.9 ps.

Cases worked with no fault shown. The spacing check reads via metal and patches
(723 of the 1,171 pieces it finds against wire of the rule on release 1.3 are
shapes under 120 nm). Its gap is the distance between rectangles, edge to edge
where they overlap in one direction and corner to corner otherwise, and the
DEF's rules give one spacing per layer with no parallel-run table, so none is
needed. ``CTS_NDR_0`` doubles the spacing on M1 to M9. The ``clk_trunk`` and
``clk_sram`` rules ask no more than the layer's own spacing for their widths
(72 nm beside their wide M5 to M7 wires), so the router keeps them anyway, and
the check finds nothing inside them (taper aside) on any of the four DEFs.
Apart from K1 and K2, the repair gives the capacitance back: the 73
``CTS_NDR_0`` nets total 258.4 fF in t1 against 258.5 fF in release 1.2 and
311.8 fF in 1.3, the gate outputs and clones 62.1 against 61.0 fF, and the nine
ring_clk nets with a rule are within 0.25 fF of release 1.2
(``clknet_0__011676_`` 19.97 against 20.21 fF). t1's figures are as the plan
gives them: late arrival 346.6 ps with no pin over, skew 41.9 ps at SS and 28.1
ps at FF, setup +24.7 ps, hold at FF +8.3 ps in func and +8.4 ps in shift,
13.758 mW and 8,399.42 um2, empty router reports. The skew reads 41.9 ps in
both modes, ring_clk pins included, so a skew taken in shift reads no higher.
In ``power_eco.tcl`` the pads, closure and touch steps keep their cells, name
prefixes, held nets and report lines, and the new count of nets with a rule
only reads. The script's hash in t1's and t2's inputs equals the committed
script's, and both gave DEF ``97c6f2b5`` at eight threads. The late check takes
every core_clk register and SRAM clock pin in func at SS and fails where the
pins of the two modes differ. The frozen table's 13 exceptions are exactly the
resized and moved cells of the touch step.

Not done or only suspected. No sign-off group, DRC, LVS, antenna or IR drop ran on t1, no clock
table was made of t1's respace layout alone, and coupling to wires outside a
rule's spacing or on the layers above and below was not examined. The power
estimate in K3 scales a probe and was not run.

Release 1.5 grade plan
----------------------

This review read the plan's section on the 1 GHz grade as first written, with
release 1.4 timed at 1,000 ps (run g01), against the grade's sign-off
configuration, the locked limits, ``grade/grade.mk``, the constraints and the
first layouts: sign-off's timing, power and placement checks on g02 and g03,
the step reports, the grade's own checks on g03 and an OpenROAD session of its
own on g03's DEF (worst setup +4.96 ps, as sign-off's). Trials g02 and g03 ran
before this review, and the first layout that it read was already built; the
release run came after it.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - G1. The last respace step drew the west trunk again.
     - In g03 the clock touch step's route moved a wire of
       ``clk_trunk_west8034`` inside the spacing of the ingress gate's subtree
       net. The trunk is a signal net with a rule, so no step held it, and the
       last respace step took it off and drew it again on M2 to M5. The bank0,
       ingress and ungated regions clocked 20 to 29 ps later, and
       ``clock-spacing`` failed ("routed otherwise than on txs_power.def").
     - high
     - Hold the ruled signal nets in the clock touch step
       (``POWER_HOLD_RULED_SIGNALS``, set by the grade). Holding the trunk in
       the respace steps as well left eight wires 32 nm from it (g06), since
       its wires are written at the layers' width, so it stays ordinary there.
     - g06: the trunk keeps the power steps' wires, late arrival 346.6 ps
       with no pin over, skew 35.8 ps (own clock checks).
   * - G2. The insertion limit was judged by a mean.
     - The plan gave g02's mean arrival, 300.5 ps, against the 350 ps limit,
       which binds the late arrival at every pin. g03 failed the own late
       check at 377.1 ps with 4,885 pins over, and an estimate from g02's
       sink arrivals put 139 bank0 registers at up to 352.8 ps.
     - high
     - The plan gives the late arrival from the own clock checks for every
       trial, and the grade's checks run them.
     - g06: 346.6 ps at ``g_bank[2].sram_data[50]``, 0 of 10,381 pins over.
   * - G3. The 12 ps hold margin was set without a run that showed it.
     - The only run with it, g03, missed hold (-2.7 ps at FF) and setup
       (+5.0 ps) in sign-off, through G1.
     - high
     - Judge the margin on a layout without G1.
     - g06, sign-off's timing checks (see the closing rows).
   * - G4. The skew margin was 2.2 ps, and no lever was named.
     - g03: 65.1 ps at SS, through G1.
     - high
     - With G1 mended, judge skew on every trial; the lever is release 1.4's
       (leaf sizing at bank group 0).
     - g06: 35.8 ps own.
   * - G5. A router short stayed in every step after the touch step.
     - g02 and g03: a short on M2 at ``u_ring_node.rx_data[36]`` (net19919),
       reported by the router (DRT-9910) and never judged, since no routing
       check ran on the grade.
     - high
     - A step whose route leaves a violation routes again the nets at it,
       and stops if one remains. The retry takes the named nets and the nets
       without a rule within 2 um of each violation.
     - g04 stopped on a notch of an SRAM clock net's M7 wire, which routing
       that net alone did not mend (g05 stopped too). Holding the SRAM clock
       nets through every route, whose wide wires the layers' own spacing
       keeps at the rule's 72 nm, left none (g06).
   * - G6. The figures could not be tied to a layout.
     - g03 wrote over g02's layout while g02's sign-off read it, and the
       grade's checks started layout steps in the same folder.
     - medium
     - Each trial's DEF is kept with its hash before a sign-off reads it;
       no check runs while a layout step writes. Run records for g01 to g07.
     - Run records g01 and g02 to g07. The release run builds every stage
       afresh on a clean checkout.
   * - G7. The Vt statement did not describe the flow.
     - The pads step's recovery was taken back at every margin in g02, and
       SLVT rose from 4.7% after synthesis to 9.4% on the layout, 4,523 of
       the 5,729 SLVT cells on paths with 50 ps or more to spare.
     - medium
     - The pads step gives SLVT back to LVT wherever 30 ps of setup remain
       (``POWER_VT_MARGIN``, set by the grade).
     - g04: 4,428 cells given back.
   * - G8. Two own checks failed on their wiring, and the bench had not run at
       1,000 ps.
     - The reset case patched below the grade's design file, whose sources
       lie with release 1.2's; the netlist swap case expected the 900 MHz
       short run's first header.
     - medium
     - ``RESET_CASE_ROOT``; the swap case accepts either period's header, both
       for bits 5 and 6 exchanged. The bench runs at 1,000 ps in the grade's
       sign-off.
     - The grade's checks on g03 (both cases fail as they must after the fix),
       release run.
   * - G9. The class table left out RVT stages in four rows.
     - Run g01's classes.
     - low
     - Corrected.
     - Plan, section on the 1 GHz grade.
   * - G10. The period could leak into the 900 MHz releases, and the plan
       gave the port-register bar at 900 MHz only.
     - Nothing refused a ``TXS_CORE_PERIOD`` set in the environment of
       ``make signoff``. The bar is 5% of the period, 50 ps at 1 GHz.
     - low
     - The release targets refuse a set ``TXS_CORE_PERIOD``; the plan gives
       both bars.
     - ``make signoff`` with the variable set stops at once.
   * - G1, open in part. The trunk is held where its wires moved.
     - As G1, at bfc0ea4.
     - high
     - The clock touch step holds the trunk's nets and every step of the
       clock repair the SRAM clock nets (a64bac0). In run m20 the west trunk
       keeps its route but for a few microns near one branch, which the first
       respace step moved (M4 5.4 against 4.6 um), and the spacing check fails
       on that term.
     - m20: late arrival 345.6 ps, no pin over; ``clock-spacing`` fails
       ("routed otherwise"), listed in ``signoff/pending``.
   * - G2, closed. The late arrival is judged at every pin on every trial.
     - As G2.
     - high
     - The plan gives the own clock checks' late arrival, and the grade's
       checks run them.
     - m20: 345.6 ps at most, 0 of 10,381 pins over 350 ps.
   * - G3, closed. The 12 ps hold margin was judged on layouts without G1.
     - As G3.
     - high
     - None beyond G1's fix.
     - g07 and m20 (same DEF): hold +5.6 ps at FF in both modes in sign-off,
       0.6 ps over the goal at bank 4's ``wd_in[9]``; the next pin has +9.3 ps on
       OpenROAD's extraction.
   * - G4, closed. Skew is judged on every trial.
     - As G4.
     - high
     - None beyond G1's fix.
     - m20: 35.2 ps in sign-off and in the own checks.
   * - G5, closed. No step leaves a router violation.
     - As G5.
     - high
     - The retry of G5's fix, and the SRAM clock nets held.
     - m20: every step's router report empty; sign-off's routing, DRC and LVS
       pass.
   * - G6, closed. Each figure names its layout.
     - As G6.
     - medium
     - Run records g02 to g07 and m20 with each DEF's hash.
     - m20 built every stage afresh and gave g07's DEF ``92f3e982``.
   * - G7, closed. SLVT goes back to LVT where slack allows.
     - As G7.
     - medium
     - As G7's fix.
     - m20: 4,428 cells given back, SLVT 2.3% of the instances.
   * - G8, closed. The grade's checks run as wired, and the bench at 1,000 ps.
     - As G8.
     - medium
     - As G8's fix.
     - m20: the reset case and the netlist swap case fail as they must, and
       sign-off's bench passes 17 of 17 items at 1,000 ps.
   * - G9, closed.
     - As G9.
     - low
     - As G9's fix.
     - Plan.
   * - G10, closed. A period set from outside is refused.
     - As G10.
     - low
     - As G10's fix.
     - ``TXS_CORE_PERIOD=1000 make signoff`` on a clean clone of a64bac0
       stops with "TXS_CORE_PERIOD is set (1000)".

Release 1.6 review
------------------

This review read release 1.6's RTL and bench patches, the rules that they
restate in the interface specification and the specification, and the reports
of the release's first layouts (trial d02), against the four defects that the
release mends. The release's sources had been written and their bench cases
passed before it; the registered flushing paths and the bank gate causes came
after it.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - D1, closed in release 1.7. Under bursty pool credit a cost-4 path got
       a third of the picks against a cost-1 path of equal weight.
     - Two paths of one group with no dedicated credit: A sends cost-4
       packets, B one-word packets, both ``WEIGHT`` 0, the pool empty and
       refilled in bursts. B holds the reservation and is picked with the pool
       at 4, which covers A before B's spend, so the pool stays open. In the
       next cycle no reservation is in force yet, A cannot go on 3 credits,
       and the round-robin picks B again. The same follows a pick of B with no
       reservation standing that leaves the pool short of A. Release 1.6 gave
       A about a third of the picks, where the specification (Pool
       reservation) gives it half, and release 1.2 alternates.
     - medium
     - A pick that spends pool credit, or a pick of the holder, closes the
       pool for the next cycle if the pool less its spend leaves a backlogged
       path short of pool credit, each path with the packet at its head at the
       pick and the picked path also with its next packet (both documents,
       Pool reservation). The test is made ahead of the pick for every spend,
       so it counts every backlogged path, not only the one that the pick
       makes first in pick order.
     - Bench run short, pool_share (testbench document, Release 1.7 bench):
       grants of 4 every 40 cycles and two burst schedules give the cost-4
       path 0.500, 0.500 and 0.337 of the picks on release 1.7 and release
       1.2, and fail on release 1.6 with 0.342, 0.405 and 0.293; a weight-2
       path of alternating sizes gets 0.669 on release 1.7 and 0.665 on
       release 1.2 in turn order, and fails on release 1.6 (0.571) and on a
       copy of release 1.7 without its next packet in the test
       (``make repair-bench-16``, run m23). The pipeline model with the closing rule
       passes, and passes without it too (it checks no share).
   * - D2. The reservation rule did not say that a backlogged path is
       enabled.
     - A disabled path keeps its queued packets until a flush, so read as
       written, a disabled path first in pick order and short of pool credit
       could take the reservation and hold the pool while it can never be
       picked.
     - medium
     - The rule says, in both documents, that in it a backlogged path is an
       enabled path with a packet queued. The RTL already counts only enabled
       paths (``ready`` takes ``cfg_path_enable``) and ends a disabled
       holder's reservation.
     - ``txs_sched.sv`` read. No bench case disables a path that is first in
       pick order while the pool is short.
   * - D3. A takeover and a pass could both apply in the holder's pick cycle.
     - The holder is picked while a higher group's path, first in pick order,
       lacks dedicated credit. The takeover sentence gives that path the
       reservation, and the pass sentence gives it only if the pool falls short
       of it.
     - low
     - Both documents say that a takeover is judged only in a cycle in which
       the holder is neither picked nor disabled, as the RTL does (``holds``).
     - ``txs_sched.sv`` read.
   * - D4. The wait bound was stated for any weights.
     - A cost-1 path keeps the turn for ``WEIGHT`` picks, and while it holds
       the turn with picks left it is first in pick order, so every pool
       credit that returns in that time goes to it. The cost-4 path's wait
       therefore grows with the cost-1 path's weight, and the pick pipeline
       model checks the bound of 8 with weights 1 and 2 only.
     - low
     - The interface states the bound for a cost-4 path of ``WEIGHT`` 0 or 1
       against a cost-1 path of ``WEIGHT`` 2 at most, as modelled.
     - ``make model``, pick_pipe credit run on the release 1.6 rules: no
       error in 350,528 states (protocol models document, Results). Weights
       above 2 have not been modelled or simulated.
   * - D5. The bank gates' causes left out work held in the ingress.
     - A packet held for a full path or a block is taken up when the path
       gets room, with no new beat, and its words are then written to the
       banks, which opens a bank gate. The ingress gate's assertion and table
       row counted held work, and the bank gates' did not.
     - medium
     - The bank0 and bank1 assertions count held ingress work as a cause, and
       the plan's table of causes says so (932fa97). The assertions are
       outside synthesis.
     - Bench runs on the release. No case has been seen or written that
       opens a bank gate for held work 40 cycles after the last other cause,
       and the bench's own gate probe still counts a held packet for the
       ingress gate only.
   * - D6. A ``PATH_HOPID`` write without a flush sends an old packet under
       the new egress HopID.
     - Path Q is disabled and empty with a packet of its old ingress HopID
       still inside the block. Without ``FLUSH``, software writes a new egress
       HopID and enables Q again. The packet is queued when it completes and
       leaves under the new egress HopID.
     - medium
     - The interface says that such a write releases no packet, and that
       without a flush the packet is queued with the egress HopID in force
       when it completes. Tear-down keeps its flush step.
     - Bench run errors, classify_hold: the reuse after a flush (defect case
       B). No case reuses an entry without a flush.
   * - D7. The flush bound's exception gave the cycle of the join loosely.
     - With the flushing paths registered, a packet that the enqueue unit
       takes in the first cycle of a flush has ``enq_valid`` in the second,
       the path state's ``enq_hit`` in the third, and is counted in the queue
       from the fourth.
     - low
     - The interface says the packet is counted in the path's queue from the
       fourth cycle in which ``FLUSH`` applies at the latest.
     - ``txs_enqueue.sv`` and ``txs_pathq.sv`` read. Bench run flush_bound
       passes on the release.
   * - D8. A malformed packet that a flush releases had no stated counter.
     - The outcome table counts a malformed packet in ``LEN_ERR_COUNT`` and
       a released one nowhere.
     - low
     - The interface says that a malformed packet is counted in
       ``LEN_ERR_COUNT`` alone, also when a flush releases it, as the RTL
       does (``len_err_inc_next`` takes the length fault alone).
     - ``txs_ingress.sv`` read. No bench case flushes a malformed packet.
   * - D9. The plan said that every other field of a path changes only while
       ``ENABLE`` is low.
     - ``CEILING``, ``PRIORITY`` and ``WEIGHT`` can be written while a path
       is enabled.
     - low
     - The plan names the fields that the classifier reads (``ADAPTER`` and
       the HopIDs).
     - Plan.
