diff --git a/design.json b/design.json
index 20038f4..774f9db 100644
--- a/design.json
+++ b/design.json
@@ -71,10 +71,10 @@
       "+test=regs +seed=1",
       "+test=stall +seed=1",
       "+test=reset_core +seed=1",
-      "+test=reset_ring +seed=1",
       "+test=reset_ack +seed=1",
       "+test=flush_order +seed=1",
-      "+test=stall +seed=2"
+      "+test=stall +seed=2",
+      "+test=flush_bound +seed=1"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/txs_ref.sv b/tb/txs_ref.sv
index c69fbee..6cd64f8 100644
--- a/tb/txs_ref.sv
+++ b/tb/txs_ref.sv
@@ -277,10 +277,16 @@ package txs_ref_pkg;
 
     function new(txs_rng generator);
       draw = generator;
+      defaults();
+      clear();
+    endfunction
+
+    // settings of a run's start, which its second scenario takes again
+    function void defaults();
       delay_low = 8;
       delay_high = 24;
+      per_credit = 0;
       check_enable = 1;
-      clear();
     endfunction
 
     // credit re-initialization of the link
diff --git a/tb/txs_tb.sv b/tb/txs_tb.sv
index ec8d4cb..af7b1db 100644
--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -7,6 +7,17 @@ module txs_tb;
   localparam int CORE_RESET_NS = 40;
   localparam int RING_RESET_NS = 40;
 
+  // flush turn of the interface (Path flush): a flush is empty at the latest KB + 1 cycles after it applies
+  localparam int FLUSH_TURN = 4;
+  // one-credit grants in a stream that spans one ring write
+  localparam int RACE_STREAM = 120;
+  // Cycles from in_path_full falling at the end of a flush to the first header of a pick whose eligibility
+  // was tested after the queue was empty: one for the in_path_full register, one for the eligibility
+  // register and five from pick to header
+  localparam int FLUSH_SETTLE = 7;
+  // Cycles from the first packet taken after a pause to its header, the plan's header latency
+  localparam int PAUSE_SETTLE = 12;
+
   // Run selection
   string test_name;
   int seed;
@@ -253,6 +264,8 @@ module txs_tb;
     bit ring_aborted;
     bit [63:0] ring_answer;
     longint ring_sent_cycle;
+    longint ring_sent_core;
+    real ring_sent_phase;
     longint ring_answer_cycle;
 
     // reset pulses
@@ -311,6 +324,13 @@ module txs_tb;
   int path_picks[P] = '{default: 0};
   txs_packet last_delivered;
 
+  // in_path_full edges by path, and the egress words moved by then
+  bit full_previous[P] = '{default: 0};
+  longint full_rise[P] = '{default: -1};
+  longint full_fall[P] = '{default: -1};
+  longint full_rise_words[P];
+  longint full_fall_words[P];
+
   // throughput window
 
   // strict priority check: a lower group may not leave while an older packet of a higher group waits
@@ -614,8 +634,11 @@ module txs_tb;
     end
   endtask
 
+  realtime core_edge_time = 0;
+
   always @(posedge core_clk) begin
     cycle++;
+    core_edge_time = $realtime;
     if (!core_rst_n) begin
       core_low_edges++;
       core_high_edges = 0;
@@ -640,6 +663,17 @@ module txs_tb;
       adapter_step(a);
     egress_step();
 
+    for (int p = 0; p < P; p++) begin
+      if (in_path_full[p] === 1'b1 && !full_previous[p]) begin
+        full_rise[p] = cycle;
+        full_rise_words[p] = egress_words;
+      end else if (in_path_full[p] !== 1'b1 && full_previous[p]) begin
+        full_fall[p] = cycle;
+        full_fall_words[p] = egress_words;
+      end
+      full_previous[p] = in_path_full[p] === 1'b1;
+    end
+
     // throughput window
     if (ctl.measure_on) begin
       ctl.window_cycles++;
@@ -727,6 +761,8 @@ module txs_tb;
       ctl.ring_returned = 0;
       ctl.ring_aborted = 0;
       ctl.ring_sent_cycle = ring_cycle + 1;
+      ctl.ring_sent_core = cycle;
+      ctl.ring_sent_phase = $realtime - core_edge_time;
     end else begin
       ring_in_valid <= 1'b0;
       ring_in_data <= {rng.next(), rng.next()};
@@ -935,7 +971,7 @@ module txs_tb;
     end
   endtask
 
-  // both resets from time zero, then the start of checking
+  // both resets together, then the start of checking
   task automatic power_on();
     ctl.checking = 1;
     reset_pulse(1, 1, 60.37, 0.0);
@@ -1284,8 +1320,9 @@ module txs_tb;
   endtask
 
   // Picks of one group in the window: a path keeps the turn for WEIGHT picks (0 counts as 1), then the
-  // turn goes to the next path in increasing number. The check starts at the first change of turn.
-  task automatic check_order(string what, int paths[$], int weights[$]);
+  // turn goes to the next path in increasing number. The check starts at the first change of turn. With
+  // early_end, a turn may also pass to the next path before its WEIGHT picks, as it may while a flush waits.
+  task automatic check_order(string what, int paths[$], int weights[$], bit early_end = 0);
     int order[$];
     int weight_of[int];
     int current;
@@ -1293,7 +1330,9 @@ module txs_tb;
     int expected;
     int start;
     int next_index;
+    int following;
     int wrong;
+    int ended_early;
 
     order = paths;
     order.sort();
@@ -1312,15 +1351,17 @@ module txs_tb;
     current = ctl.window_sequence[start];
     run = 1;
     wrong = 0;
+    ended_early = 0;
     for (int i = start + 1; i < ctl.window_sequence.size(); i++) begin
-      if (run < weight_of[current])
-        expected = current;
-      else begin
-        next_index = 0;
-        foreach (order[k])
-          if (order[k] == current)
-            next_index = (k + 1) % order.size();
-        expected = order[next_index];
+      next_index = 0;
+      foreach (order[k])
+        if (order[k] == current)
+          next_index = (k + 1) % order.size();
+      following = order[next_index];
+      expected = run < weight_of[current] ? current : following;
+      if (early_end && ctl.window_sequence[i] != expected && ctl.window_sequence[i] == following) begin
+        ended_early++;
+        expected = following;
       end
       if (ctl.window_sequence[i] != expected) begin
         if (wrong == 0)
@@ -1335,7 +1376,8 @@ module txs_tb;
         run = 1;
       end
     end
-    $display("  %s: %0d picks in turn order, %0d out of it", what, ctl.window_sequence.size() - start - wrong, wrong);
+    $display("  %s: %0d picks in turn order, %0d out of it, %0d turns ended early", what,
+             ctl.window_sequence.size() - start - wrong, wrong, ended_early);
   endtask
 
 
@@ -2378,9 +2420,11 @@ module txs_tb;
     reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS after a flush of every path)");
   endtask
 
-  // Two backlogged paths of one group while two other paths flush. A flush releases blocks without sending them,
-  // and the other paths must keep one word a cycle and their turn order meanwhile. The flush starts with a ring
-  // write, whose core cycle the bench cannot see, so the grants that start the picks come at several offsets.
+  // Two backlogged paths of one group while two other paths flush. A flush releases blocks without sending them.
+  // While it waits for the NEXT read port it takes at most one read in FLUSH_TURN, so the other paths keep at
+  // least (FLUSH_TURN - 1)/FLUSH_TURN words a cycle and their turn order, except that a turn may end before its
+  // WEIGHT picks. The flush starts with a ring write, whose core cycle the bench cannot see, so the grants that
+  // start the picks come at several offsets.
   task automatic test_flush_order();
     real words;
     real gbps;
@@ -2430,9 +2474,9 @@ module txs_tb;
           ctl.window_sequence.delete();
           measure_window(200, 10, $sformatf("flush, round %0d", round), words, gbps);
           ctl.floor_paths.delete();
-          if (words < 0.99)
+          if (words < real'(FLUSH_TURN - 1) / real'(FLUSH_TURN))
             fail($sformatf("flush, round %0d: %0.3f words a cycle beside the flush", round, words));
-          check_order($sformatf("flush, round %0d", round), '{0, 1}, '{4, 1});
+          check_order($sformatf("flush, round %0d", round), '{0, 1}, '{4, 1}, 1);
         end
       join
       model.expected[2].delete();
@@ -2444,8 +2488,9 @@ module txs_tb;
     end
 
     // Aborted flush: path 2 stops flushing and is enabled again while paths 0 and 1 take every
-    // NEXT read, so it comes back with one head and 18 blocks behind it. Without credit it must
-    // not disturb the turn order of the other two, and its remaining packets leave in order.
+    // NEXT read, so it comes back with one head and the rest of its 40 blocks behind it. Without
+    // credit it must not disturb the turn order of the other two, and its remaining packets leave
+    // in order. The 40 blocks outlast the flush turn for the ring write that ends the flush.
     fresh_start();
     path_setup(0, 0, 0, 4, 40, 0);
     path_setup(1, 1, 0, 1, 40, 0);
@@ -2454,7 +2499,7 @@ module txs_tb;
       partner.dedicated[p] = 400;
       partner.hold[p] = 1;
     end
-    for (int k = 0; k < 21; k++)
+    for (int k = 0; k < 40; k++)
       send(2, 8, hopid_in(2));
     while (adapter_backlog() > 0)
       tick();
@@ -2486,13 +2531,833 @@ module txs_tb;
       fail($sformatf("aborted flush: path 2 keeps %0d blocks of %0d", kept, model.expected[2].size()));
     while (model.expected[2].size() > kept)
       void'(model.expected[2].pop_front());
-    grant(0, 2, 30);
+    grant(0, 2, 40);
     wait_drained(4000, "after the aborted flush");
     for (int p = 0; p < 3; p++)
       partner.release_path(p, cycle);
     wait_partner_idle(2000);
   endtask
 
+  // ------------------------------------------------------------------
+  // Flush bound: flushes of 40 blocks beside enabled traffic that wants a NEXT read in every cycle
+  // ------------------------------------------------------------------
+  function automatic int flush_bound_cycles(int blocks);
+    return FLUSH_TURN * blocks + 1;
+  endfunction
+
+  // payload lengths that give packets of exactly this many egress words
+  function automatic int words_low(int words);
+    return words == 1 ? 1 : 16 * words - 19;
+  endfunction
+
+  function automatic int words_high(int words);
+    return 16 * words - 4;
+  endfunction
+
+  // One case: the first paths send packets of the given words back to back, with the sink always ready,
+  // while the flushing paths, each with its count of one-block packets queued, are disabled and then flushed
+  // in the order given. The flush write also sets CEILING to 1, so in_path_full of the path rises in the
+  // cycle after the flush applies and falls in the cycle after its queue is empty. The difference is the
+  // flush's length in cycles.
+  task automatic flush_case(string what, int words, int enabled_count, int flushing[$], int blocks[$],
+                            int idle_blocks, inout int worst_cycles, inout int worst_bound,
+                            inout int min_margin, inout real min_words_per_cycle);
+    int enabled[$];
+    int paths[$];
+    int total;
+    int waited;
+    int short_cycles;
+    int depth;
+    int timeout;
+    longint first_start;
+    longint last_start;
+    longint last_end;
+    longint words_at_start;
+    longint words_at_end;
+    real words_per_cycle;
+    bit [31:0] data;
+    bit timed_out;
+    int overlap;
+
+    // Equal weights and ceilings that share out the blocks the flush leaves, so that every enabled path keeps
+    // blocks waiting in NEXT and wants a read after each of its picks.
+    total = 0;
+    foreach (blocks[i])
+      total += blocks[i];
+    for (int p = 0; p < enabled_count; p++)
+      enabled.push_back(p);
+    depth = (128 - 8 - total) / enabled_count;
+    fresh_start();
+    foreach (enabled[i]) begin
+      path_setup(enabled[i], i, 0, 2, depth, 0);
+      partner.dedicated[enabled[i]] = 64;
+      paths.push_back(enabled[i]);
+    end
+    partner.delay_low = 8;
+    partner.delay_high = 24;
+    foreach (flushing[i]) begin
+      path_setup(flushing[i], flushing[i] % 4, 1, 1, 127, 0);
+      paths.push_back(flushing[i]);
+      for (int k = 0; k < blocks[i]; k++)
+        send(flushing[i] % 4, 8, hopid_in(flushing[i]));
+    end
+    while (adapter_backlog() > 0)
+      tick();
+
+    // backlog of the enabled paths, held by the adapters once the buffer is full
+    foreach (enabled[i])
+      traffic(i, '{enabled[i]}, words_low(words), words_high(words));
+    waited = 0;
+    while (model.outstanding() < total + depth * enabled.size() && waited < 3000) begin
+      tick();
+      waited++;
+    end
+    foreach (enabled[i])
+      grant(0, enabled[i], 64);
+    tick(60);
+
+    // tear-down: every path disabled, then one flush write each
+    foreach (flushing[i])
+      path_disable(flushing[i], flushing[i] % 4, 1, 1, 127);
+    foreach (flushing[i]) begin
+      full_rise[flushing[i]] = -1;
+      full_fall[flushing[i]] = -1;
+    end
+    foreach (flushing[i])
+      reg_write(path_address(flushing[i], 0), config_word(0, 1, flushing[i] % 4, 1, 1, 1));
+
+    first_start = -1;
+    last_start = -1;
+    foreach (flushing[i]) begin
+      if (full_rise[flushing[i]] < 0) begin
+        fail($sformatf("%s: in_path_full of path %0d did not rise when its flush with CEILING 1 applied", what,
+                       flushing[i]));
+        return;
+      end
+      if (first_start < 0 || full_rise[flushing[i]] < first_start) begin
+        first_start = full_rise[flushing[i]];
+        words_at_start = full_rise_words[flushing[i]];
+      end
+      if (full_rise[flushing[i]] > last_start)
+        last_start = full_rise[flushing[i]];
+    end
+
+    // Wait well past the bound, counting the cycles in which an enabled path was short of packets,
+    // since the case needs every enabled path backlogged until the flush ends.
+    timeout = 3 * flush_bound_cycles(total);
+    timed_out = 0;
+    short_cycles = 0;
+    forever begin
+      bit pending;
+      pending = 0;
+      foreach (flushing[i])
+        if (full_fall[flushing[i]] < 0)
+          pending = 1;
+      if (!pending)
+        break;
+      if (cycle - last_start > timeout) begin
+        timed_out = 1;
+        break;
+      end
+      foreach (enabled[i])
+        if (model.expected[enabled[i]].size() < 8) begin
+          short_cycles++;
+          break;
+        end
+      tick();
+    end
+    last_end = timed_out ? cycle : -1;
+    words_at_end = egress_words;
+    if (!timed_out)
+      foreach (flushing[i])
+        if (full_fall[flushing[i]] > last_end) begin
+          last_end = full_fall[flushing[i]];
+          words_at_end = full_fall_words[flushing[i]];
+        end
+    overlap = 0;
+    foreach (flushing[i])
+      if (full_fall[flushing[i]] < 0 || full_fall[flushing[i]] > last_start)
+        overlap++;
+    $display("%s: %0d of %0d paths still flushing when the last flush started, %0d blocks in all", what, overlap,
+             flushing.size(), total);
+    if (short_cycles > 0)
+      fail($sformatf("%s: an enabled path held fewer than 8 packets in %0d cycles of the flush, so its traffic was not back to back",
+                     what, short_cycles));
+
+    // Each flush is judged from the cycle after the last flush write applied, with B the blocks that all
+    // flushing paths held when the first one started. B is an upper bound for the blocks queued then.
+    foreach (flushing[i]) begin
+      int measured;
+      int bound;
+      string note;
+      bound = int'(last_start - full_rise[flushing[i]]) + flush_bound_cycles(total);
+      measured = full_fall[flushing[i]] < 0 ? int'(cycle - full_rise[flushing[i]])
+                                            : int'(full_fall[flushing[i]] - full_rise[flushing[i]]);
+      note = full_fall[flushing[i]] < 0 ? " and still not empty" : "";
+      $display("%s: path %0d flushed %0d blocks in %0d cycles%s, bound %0d", what, flushing[i], blocks[i], measured,
+               note, bound);
+      if (full_fall[flushing[i]] < 0)
+        fail($sformatf("%s: the flush of path %0d was not empty %0d cycles after it started, against a bound of %0d",
+                       what, flushing[i], measured, bound));
+      else if (measured > bound)
+        fail($sformatf("%s: the flush of path %0d took %0d cycles, against a bound of %0d", what, flushing[i],
+                       measured, bound));
+      if (measured > worst_cycles) begin
+        worst_cycles = measured;
+        worst_bound = bound;
+      end
+      if (bound - measured < min_margin)
+        min_margin = bound - measured;
+    end
+
+    words_per_cycle = real'(words_at_end - words_at_start) / real'(last_end - first_start);
+    $display("%s: %0d egress words in the %0d cycles of the flush, %0.4f words a cycle", what,
+             words_at_end - words_at_start, last_end - first_start, words_per_cycle);
+    if (words_per_cycle < min_words_per_cycle)
+      min_words_per_cycle = words_per_cycle;
+
+    // At w words a packet the enabled paths need one NEXT read every w cycles, which the turn leaves them,
+    // so only one-word traffic may fall to (K - 1)/K words a cycle.
+    if (words == 1 && words_per_cycle < real'(FLUSH_TURN - 1) / real'(FLUSH_TURN))
+      fail($sformatf("%s: %0.4f words a cycle beside the flush, below %0d/%0d", what, words_per_cycle,
+                     FLUSH_TURN - 1, FLUSH_TURN));
+    if (words > 1 && words_per_cycle < 0.99)
+      fail($sformatf("%s: %0.4f words a cycle beside the flush, below 0.99", what, words_per_cycle));
+
+    // the rest of a timed-out flush goes once the traffic stops
+    stop_traffic();
+    foreach (flushing[i])
+      model.expected[flushing[i]].delete();
+    wait_drained(20000, what);
+    tick(2 * total + 40);
+    foreach (flushing[i]) begin
+      reg_read(path_address(flushing[i], 3), data);
+      if (data[8] !== 1'b1 || data[7:0] != 0)
+        fail($sformatf("%s: PATH_STATUS of flushed path %0d reads %08h", what, flushing[i], data));
+      if (model.delivered[flushing[i]] != 0)
+        fail($sformatf("%s: flushed path %0d sent %0d packets", what, flushing[i], model.delivered[flushing[i]]));
+    end
+    wait_partner_idle(2000);
+    check_credit_at_rest(paths, 0);
+    reg_expect(16'h004, idle_blocks, $sformatf("(FREE_BLOCKS after %s)", what));
+  endtask
+
+  // The cases of each run: one path of 40 blocks, two of 40, and four of 34, 26, 24 and 8 blocks (four of 40
+  // would need 160 of the 128 blocks). The flush writes are a ring transaction apart, about 80 cycles, so the
+  // four start highest path number first and each later, lower one takes the turn from those before it, which
+  // keeps all four flushing when the last one starts. With 92 blocks flushed, two enabled paths keep a backlog.
+  task automatic flush_cases(string what, int words, inout int worst_cycles, inout int worst_bound,
+                             inout int min_margin, inout real min_words_per_cycle);
+    int idle_blocks;
+    read_free_blocks(idle_blocks);
+    flush_case($sformatf("%s, one path of 40 blocks", what), words, 4, '{8}, '{40}, idle_blocks, worst_cycles,
+               worst_bound, min_margin, min_words_per_cycle);
+    flush_case($sformatf("%s, two paths of 40 blocks", what), words, 4, '{9, 12}, '{40, 40}, idle_blocks,
+               worst_cycles, worst_bound, min_margin, min_words_per_cycle);
+    flush_case($sformatf("%s, four paths of 92 blocks", what), words, 2, '{11, 10, 9, 8}, '{34, 26, 24, 8},
+               idle_blocks, worst_cycles, worst_bound, min_margin, min_words_per_cycle);
+  endtask
+
+  task automatic test_flush_bound();
+    int worst_cycles = -1;
+    int worst_bound = 0;
+    int min_margin = 1 << 30;
+    real min_words_per_cycle = 2.0;
+    power_on();
+    flush_cases("one-word traffic", 1, worst_cycles, worst_bound, min_margin, min_words_per_cycle);
+    $display("FIGURE flush_max_cycles %0d", worst_cycles);
+    $display("FIGURE flush_bound_cycles %0d", worst_bound);
+    $display("FIGURE flush_min_margin_cycles %0d", min_margin);
+    $display("FIGURE flush_min_words_per_cycle %0.4f", min_words_per_cycle);
+  endtask
+
+  // The same with two-word and then four-word packets on the enabled paths
+  task automatic test_flush_words();
+    int worst_cycles = -1;
+    int worst_bound = 0;
+    int min_margin = 1 << 30;
+    real min_words_per_cycle = 2.0;
+    power_on();
+    flush_cases("two-word traffic", 2, worst_cycles, worst_bound, min_margin, min_words_per_cycle);
+    flush_cases("four-word traffic", 4, worst_cycles, worst_bound, min_margin, min_words_per_cycle);
+    $display("FIGURE flush_words_max_cycles %0d", worst_cycles);
+    $display("FIGURE flush_words_bound_cycles %0d", worst_bound);
+    $display("FIGURE flush_words_min_margin_cycles %0d", min_margin);
+    $display("FIGURE flush_words_min_words_per_cycle %0.4f", min_words_per_cycle);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Strict priority and round-robin shares once a flush beside one-word traffic is empty
+  // ------------------------------------------------------------------
+  // Two enabled paths send one-word packets back to back, so that they want a NEXT read in every cycle and
+  // the flush takes turns. The flush write sets CEILING to 1, and EMPTY is the cycle in which in_path_full
+  // of the last flushing path falls. From FLUSH_SETTLE cycles after it, the strict-priority check is on,
+  // and two windows of 100 cycles must follow the round-robin turn order and the weights.
+  //
+  // One adapter sending one-word packets cannot quite keep up with a sink that is always ready, so the
+  // queues drain slowly once the flush no longer holds picks. The windows follow EMPTY at once and close
+  // if a path falls below 16 packets taken. At most a few of those sit in the ingress, so the top path
+  // holds queued packets throughout and must take every pick.
+  task automatic priority_case(string what, int groups[2], int weights[2], int flushing[$], int blocks[$],
+                               int idle_blocks, inout real top_share_min, inout real wrr_share_min,
+                               inout real wrr_share_max);
+    int paths[$];
+    int total;
+    int waited;
+    int short_cycles;
+    int timeout;
+    int top;
+    int picks[2];
+    longint last_start;
+    longint empty_cycle;
+    bit timed_out;
+    real words;
+    real gbps;
+    real share;
+    int overlap;
+
+    total = 0;
+    foreach (blocks[i])
+      total += blocks[i];
+    fresh_start();
+
+    // queued one-word packets of the paths to flush, which have no credit
+    foreach (flushing[i]) begin
+      path_setup(flushing[i], flushing[i] % 4, 0, 1, 127, 0);
+      for (int k = 0; k < blocks[i]; k++)
+        send(flushing[i] % 4, 8, hopid_in(flushing[i]));
+    end
+    while (adapter_backlog() > 0)
+      tick();
+    tick(40);
+    foreach (flushing[i])
+      path_disable(flushing[i], flushing[i] % 4, 0, 1, 127);
+
+    // paths 0 and 1 on adapters 0 and 1, backlogged up to their ceilings
+    for (int p = 0; p < 2; p++) begin
+      path_setup(p, p, groups[p], weights[p], 40, 0);
+      partner.dedicated[p] = 255;
+      traffic(p, '{p}, 4, 8);
+    end
+    partner.delay_low = 8;
+    partner.delay_high = 24;
+    waited = 0;
+    while (model.outstanding() < total + 76 && waited < 3000) begin
+      tick();
+      waited++;
+    end
+    grant(0, 0, 255);
+    grant(0, 1, 255);
+    tick(100);
+
+    foreach (flushing[i]) begin
+      full_rise[flushing[i]] = -1;
+      full_fall[flushing[i]] = -1;
+    end
+    foreach (flushing[i])
+      reg_write(path_address(flushing[i], 0), config_word(0, 1, flushing[i] % 4, 0, 1, 1));
+    last_start = -1;
+    foreach (flushing[i]) begin
+      if (full_rise[flushing[i]] < 0) begin
+        fail($sformatf("%s: in_path_full of path %0d did not rise when its flush with CEILING 1 applied", what,
+                       flushing[i]));
+        return;
+      end
+      if (full_rise[flushing[i]] > last_start)
+        last_start = full_rise[flushing[i]];
+    end
+
+    // wait for EMPTY, with both enabled paths backlogged meanwhile
+    timeout = 3 * flush_bound_cycles(total);
+    timed_out = 0;
+    short_cycles = 0;
+    forever begin
+      bit pending;
+      pending = 0;
+      foreach (flushing[i])
+        if (full_fall[flushing[i]] < 0)
+          pending = 1;
+      if (!pending)
+        break;
+      if (cycle - last_start > timeout) begin
+        timed_out = 1;
+        break;
+      end
+      if (model.expected[0].size() < 8 || model.expected[1].size() < 8)
+        short_cycles++;
+      tick();
+    end
+    if (short_cycles > 0)
+      fail($sformatf("%s: an enabled path held fewer than 8 packets in %0d cycles of the flush", what, short_cycles));
+
+    if (timed_out)
+      fail($sformatf("%s: the flush was not empty %0d cycles after the last flush write", what, timeout));
+    else begin
+      empty_cycle = -1;
+      foreach (flushing[i])
+        if (full_fall[flushing[i]] > empty_cycle)
+          empty_cycle = full_fall[flushing[i]];
+      overlap = 0;
+      foreach (flushing[i])
+        if (full_fall[flushing[i]] > last_start)
+          overlap++;
+      $display("%s: %0d blocks flushed, %0d of %0d paths still flushing when the last started, EMPTY in cycle %0d, %0d cycles after that start",
+               what, total, overlap, flushing.size(), empty_cycle, empty_cycle - last_start);
+      while (cycle < empty_cycle + FLUSH_SETTLE)
+        tick();
+
+      // two windows after EMPTY
+      top = groups[0] > groups[1] ? 0 : 1;
+      ctl.priority_check = 1;
+      ctl.backlog_floor = 0;
+      ctl.floor_paths = '{0, 1};
+      ctl.path_floor = 16;
+      for (int w = 0; w < 2; w++) begin
+        string window;
+        window = $sformatf("%s, window %0d after EMPTY", what, w + 1);
+        ctl.window_sequence.delete();
+        measure_window(100, 100, window, words, gbps);
+        picks = '{0, 0};
+        foreach (ctl.window_sequence[i])
+          if (ctl.window_sequence[i] < 2)
+            picks[ctl.window_sequence[i]]++;
+        $display("  path 0 group %0d weight %0d: %0d picks, path 1 group %0d weight %0d: %0d picks", groups[0],
+                 weights[0], picks[0], groups[1], weights[1], picks[1]);
+        if (groups[0] != groups[1]) begin
+          share = real'(picks[top]) / real'(picks[0] + picks[1]);
+          check_share($sformatf("%s, path %0d of the higher group", window, top), picks[top], picks[0] + picks[1],
+                      1.0, 0.0);
+          if (share < top_share_min)
+            top_share_min = share;
+        end else begin
+          share = real'(picks[0]) / real'(picks[0] + picks[1]);
+          check_share($sformatf("%s, path 0 of weight %0d against %0d", window, weights[0], weights[1]), picks[0],
+                      picks[0] + picks[1], real'(weights[0]) / real'(weights[0] + weights[1]), 0.02);
+          check_order(window, '{0, 1}, '{weights[0], weights[1]});
+          if (share < wrr_share_min)
+            wrr_share_min = share;
+          if (share > wrr_share_max)
+            wrr_share_max = share;
+        end
+      end
+      ctl.floor_paths.delete();
+      ctl.priority_check = 0;
+      ctl.backlog_floor = 16;
+    end
+
+    // the rest of a timed-out flush goes once the traffic stops
+    stop_traffic();
+    foreach (flushing[i])
+      model.expected[flushing[i]].delete();
+    wait_drained(20000, what);
+    tick(2 * total + 40);
+    paths = '{0, 1};
+    foreach (flushing[i]) begin
+      paths.push_back(flushing[i]);
+      if (model.delivered[flushing[i]] != 0)
+        fail($sformatf("%s: flushed path %0d sent %0d packets", what, flushing[i], model.delivered[flushing[i]]));
+    end
+    wait_partner_idle(2000);
+    check_credit_at_rest(paths, 0);
+    reg_expect(16'h004, idle_blocks, $sformatf("(FREE_BLOCKS after %s)", what));
+  endtask
+
+  // The top group's path is path 0 in the first case and path 1 in the second, and the path of weight 4 is
+  // path 0. One flushing path holds 40 blocks. Of two, path 3 starts first with 24 blocks, which outlast the
+  // ring write that starts path 2 with 16, so both flush together.
+  task automatic test_flush_priority();
+    int idle_blocks;
+    real top_share_min = 2.0;
+    real wrr_share_min = 2.0;
+    real wrr_share_max = -1.0;
+    power_on();
+    read_free_blocks(idle_blocks);
+    priority_case("groups 3 and 1, one flushing path", '{3, 1}, '{1, 1}, '{2}, '{40}, idle_blocks, top_share_min,
+                  wrr_share_min, wrr_share_max);
+    priority_case("groups 1 and 3, two flushing paths", '{1, 3}, '{1, 1}, '{3, 2}, '{24, 16}, idle_blocks,
+                  top_share_min, wrr_share_min, wrr_share_max);
+    priority_case("weights 4 and 1, one flushing path", '{2, 2}, '{4, 1}, '{2}, '{40}, idle_blocks, top_share_min,
+                  wrr_share_min, wrr_share_max);
+    priority_case("weights 4 and 1, two flushing paths", '{2, 2}, '{4, 1}, '{3, 2}, '{24, 16}, idle_blocks,
+                  top_share_min, wrr_share_min, wrr_share_max);
+    $display("FIGURE flush_priority_top_share_min %0.4f", top_share_min);
+    $display("FIGURE flush_priority_wrr_share_min %0.4f", wrr_share_min);
+    $display("FIGURE flush_priority_wrr_share_max %0.4f", wrr_share_max);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Strict priority and round-robin shares after a pause in one-word traffic
+  // ------------------------------------------------------------------
+  // Paths 0 and 1 send one-word packets back to back with ceilings of 40 and credit to spare, and path 0's
+  // adapter then stops for a number of cycles. From PAUSE_SETTLE cycles after its first packet taken after
+  // the pause, a window of 100 cycles follows. In groups 3 and 1 the strict-priority check is on. In one
+  // group at weights 4 and 1, path 0's share must be within 0.02 of 0.8 and the picks must keep the turn
+  // order as well.
+  //
+  // Path 2 holds 30 blocks without credit throughout, so that the buffer is nearly full. Without them,
+  // adapter 0 took fewer packets than path 0 sent and its queue ran down before the pause. The state in
+  // which the path picked last keeps the NEXT read from the top path is entered only when the pause ends
+  // close to the cycle in which path 0 runs out of heads, so the pauses step by one cycle around the depth
+  // of its queue.
+  task automatic pause_case(string what, int groups[2], int weights[2], int pause, int idle_blocks,
+                            inout real top_share_min, inout real wrr_share_min, inout real wrr_share_max);
+    int taken;
+    int picks[2];
+    longint stop_cycle;
+    longint resume_cycle;
+    real words;
+    real gbps;
+    real share;
+
+    fresh_start();
+    path_setup(2, 2, 0, 1, 127, 0);
+    for (int k = 0; k < 30; k++)
+      send(2, 8, hopid_in(2));
+    while (adapter_backlog() > 0)
+      tick();
+    tick(40);
+    path_disable(2, 2, 0, 1, 127);
+
+    // both paths at their ceilings, then credit
+    for (int p = 0; p < 2; p++)
+      path_setup(p, p, groups[p], weights[p], 40, 0);
+    for (int p = 0; p < 2; p++) begin
+      partner.dedicated[p] = 255;
+      traffic(p, '{p}, 4, 8);
+    end
+    partner.delay_low = 8;
+    partner.delay_high = 24;
+    tick(300);
+    grant(0, 0, 255);
+    grant(0, 1, 255);
+    tick(360);
+
+    // the pause, after which the packets still queued at the adapter have gone
+    ctl.generate_on[0] = 0;
+    tick(pause);
+    stop_cycle = last_accept_cycle[0];
+    taken = accepted_packets[0];
+    ctl.generate_on[0] = 1;
+    while (accepted_packets[0] == taken)
+      tick();
+    resume_cycle = last_accept_cycle[0];
+    $display("%s: no packet of path 0 taken from cycle %0d to %0d, %0d packets of path 0 and %0d of path 1 queued",
+             what, stop_cycle + 1, resume_cycle - 1, model.expected[0].size(), model.expected[1].size());
+    while (cycle < resume_cycle + PAUSE_SETTLE)
+      tick();
+
+    ctl.priority_check = 1;
+    ctl.backlog_floor = 0;
+    ctl.path_floor = 16;
+    if (groups[0] != groups[1])
+      ctl.floor_paths = '{1};
+    else
+      ctl.floor_paths = '{0, 1};
+    ctl.window_sequence.delete();
+    measure_window(100, 100, what, words, gbps);
+    picks = '{0, 0};
+    foreach (ctl.window_sequence[i])
+      if (ctl.window_sequence[i] < 2)
+        picks[ctl.window_sequence[i]]++;
+    $display("  path 0 group %0d weight %0d: %0d picks, path 1 group %0d weight %0d: %0d picks", groups[0],
+             weights[0], picks[0], groups[1], weights[1], picks[1]);
+    share = picks[0] + picks[1] > 0 ? real'(picks[0]) / real'(picks[0] + picks[1]) : 0.0;
+    if (groups[0] != groups[1]) begin
+      if (share < top_share_min)
+        top_share_min = share;
+    end else begin
+      check_share($sformatf("%s, path 0 of weight %0d against %0d", what, weights[0], weights[1]), picks[0],
+                  picks[0] + picks[1], real'(weights[0]) / real'(weights[0] + weights[1]), 0.02);
+      check_order(what, '{0, 1}, '{weights[0], weights[1]});
+      if (share < wrr_share_min)
+        wrr_share_min = share;
+      if (share > wrr_share_max)
+        wrr_share_max = share;
+    end
+    ctl.floor_paths.delete();
+    ctl.priority_check = 0;
+    ctl.backlog_floor = 16;
+
+    // path 2 leaves last, with credit
+    stop_traffic();
+    reg_write(path_address(2, 0), config_word(1, 0, 2, 0, 1, 127));
+    model.enable[2] = 1;
+    partner.dedicated[2] = 40;
+    grant(0, 2, 40);
+    wait_drained(20000, what);
+    wait_partner_idle(2000);
+    check_credit_at_rest('{0, 1, 2}, 0);
+    reg_expect(16'h004, idle_blocks, $sformatf("(FREE_BLOCKS after %s)", what));
+  endtask
+
+  // Path 0's queue is about 44 packets deep before the pause, counting those at the ingress. A pause of
+  // 8 cycles leaves it backlogged, pauses of 22 to 32 cycles end near the cycle in which it runs dry, and
+  // pauses of 60 and 90 cycles empty it. A longer pause at weights 4 and 1 empties path 0 too, and then
+  // the window closes on its floor.
+  task automatic test_pause_priority();
+    int idle_blocks;
+    int pauses[$];
+    real top_share_min = 2.0;
+    real wrr_share_min = 2.0;
+    real wrr_share_max = -1.0;
+    power_on();
+    read_free_blocks(idle_blocks);
+    pauses = '{8};
+    for (int length = 22; length <= 32; length++)
+      pauses.push_back(length);
+    pauses.push_back(60);
+    pauses.push_back(90);
+    foreach (pauses[i])
+      pause_case($sformatf("groups 3 and 1, pause of %0d cycles", pauses[i]), '{3, 1}, '{1, 1}, pauses[i],
+                 idle_blocks, top_share_min, wrr_share_min, wrr_share_max);
+    pause_case("weights 4 and 1, pause of 8 cycles", '{2, 2}, '{4, 1}, 8, idle_blocks, top_share_min,
+               wrr_share_min, wrr_share_max);
+    $display("FIGURE pause_priority_top_share_min %0.4f", top_share_min);
+    $display("FIGURE pause_priority_wrr_share_min %0.4f", wrr_share_min);
+    $display("FIGURE pause_priority_wrr_share_max %0.4f", wrr_share_max);
+  endtask
+
+  // ------------------------------------------------------------------
+  // A PATH_CREDIT write meeting a grant for its path
+  // ------------------------------------------------------------------
+  // The ring write's core cycle is not seen at any port, so it is found from grants. The plan's grant
+  // pipeline decodes the HopID in g+2 and adds to the counter in g+3 for a grant at the port in cycle g,
+  // and a register written in cycle T holds its new value from T+1. A stream of one-credit grants, one a
+  // cycle, then shows T: a PATH_HOPID write in T leaves unmatched every grant from T-1 on, and a PATH_CREDIT
+  // write in T keeps the grants from T-2 on, and loses the one of T-3 whose add meets it.
+  int race_tag = 7000;
+  bit [10:0] probe_hopid;
+
+  // n grants of one credit to a HopID on consecutive cycles; returns the port cycle of the first
+  task automatic grant_stream(bit [10:0] hopid, int count, output longint first);
+    int tag;
+    if (partner.grants.size() != 0)
+      fail("grant stream: the grant driver is busy");
+    race_tag++;
+    tag = race_tag;
+    partner.grant(0, hopid, 1, cycle, tag);
+    for (int k = 1; k < count; k++)
+      partner.grant(0, hopid, 1, cycle, -1);
+    tick();
+    first = grant_cycle[tag];
+  endtask
+
+  // The cycle in which a ring write takes effect, counted from the core cycle in which the ring master sent
+  // it, found by a PATH_HOPID write to path 1 that moves it off the HopID of a grant stream. Also returns
+  // how far into its core cycle the write was sent.
+  task automatic write_offset(output longint offset, output real phase);
+    longint first;
+    longint sent;
+    bit [31:0] matched;
+    bit [31:0] dropped;
+    bit [10:0] next_hopid;
+
+    offset = -1000;
+    reg_write(path_address(1, 2), 0);
+    reg_read(16'h005, dropped);
+    next_hopid = probe_hopid == hopid_out(1) ? 11'd1500 : hopid_out(1);
+    grant_stream(probe_hopid, RACE_STREAM, first);
+    reg_write(path_address(1, 1), {5'd0, next_hopid, 5'd0, hopid_in(1)});
+    sent = ctl.ring_sent_core;
+    phase = ctl.ring_sent_phase;
+    probe_hopid = next_hopid;
+    while (partner.grants.size() > 0)
+      tick();
+    tick(8);
+    reg_read(path_address(1, 2), matched);
+    reg_read(16'h005, dropped);
+    if (matched + dropped != RACE_STREAM || matched == 0 || dropped == 0) begin
+      fail($sformatf("write offset: %0d grants of %0d matched path 1 and %0d were dropped", matched, RACE_STREAM, dropped));
+      return;
+    end
+    offset = first + longint'(matched) + 1 - sent;
+  endtask
+
+  // One PATH_CREDIT write of value to path 0 beside a stream of one-credit grants to it. Returns the port
+  // cycle of the first grant kept, counted from the write's cycle (-1000 when the write was lost), and
+  // how far into its core cycle the write was sent.
+  task automatic credit_stream(int value, longint offset, output longint kept_from, output real phase);
+    longint first;
+    longint sent;
+    bit [31:0] data;
+    int kept;
+
+    kept_from = -1000;
+    grant_stream(hopid_out(0), RACE_STREAM, first);
+    reg_write(path_address(0, 2), value);
+    sent = ctl.ring_sent_core;
+    phase = ctl.ring_sent_phase;
+    while (partner.grants.size() > 0)
+      tick();
+    tick(8);
+    reg_read(path_address(0, 2), data);
+    kept = int'(data) - value;
+    if (kept <= 0 || kept >= RACE_STREAM) begin
+      fail($sformatf("credit race: PATH_CREDIT reads %0d after a write of %0d inside a stream of %0d one-credit grants",
+                     data, value, RACE_STREAM));
+      return;
+    end
+    kept_from = first + RACE_STREAM - kept - (sent + offset);
+  endtask
+
+  // Path 0 borrows 3 pool credits for one packet and is torn down with that debt
+  task automatic race_debt();
+    txs_packet packet;
+    bit [31:0] data;
+    reg_write(path_address(0, 2), 0);
+    reg_write(16'h002, 8);
+    reg_write(path_address(0, 0), config_word(1, 0, 0, 0, 1, 8));
+    model.enable[0] = 1;
+    partner.hold[0] = 1;
+    packet = make_packet(0, 130, hopid_in(0));
+    adapter_queue[0].push_back(packet);
+    wait_packet(packet, 200, "credit race: pool-funded packet");
+    path_disable(0, 0, 0, 1, 8);
+    tick(10);
+    reg_read(path_address(0, 3), data);
+    if (data[27:16] != 3 || data[8] !== 1'b1)
+      fail($sformatf("credit race: PATH_STATUS 0 reads %08h, expected EMPTY and a debt of 3", data));
+  endtask
+
+  // A write's offset depends on how far into its core cycle the ring master sent it. Between two wraps of
+  // that point it takes one step at most, and it steps back at the wrap. Two calibrations with equal offsets
+  // therefore hold for a race between them only if the three sends came in order without a wrap.
+  function automatic bit sends_in_order(real first, real race, real last);
+    return (first <= race && race <= last) || (first >= race && race >= last);
+  endfunction
+
+  // A try that failed is repeated once the send point has wrapped, so that the repeat has a whole core
+  // cycle of drift before the next wrap. Without drift there is no wrap, so the wait is bounded.
+  task automatic wait_send_wrap();
+    real previous;
+    real now;
+    @(ring_sampled);
+    previous = $realtime - core_edge_time;
+    for (int k = 0; k < 2000; k++) begin
+      @(ring_sampled);
+      now = $realtime - core_edge_time;
+      if (now - previous > period_ns / 2 || previous - now > period_ns / 2)
+        return;
+      previous = now;
+    end
+  endtask
+
+  task automatic test_credit_write_race();
+    longint offset_before;
+    longint offset_after;
+    longint kept_from;
+    real phase_before;
+    real phase_race;
+    real phase_after;
+    bit calibrated;
+    bit [31:0] data;
+    txs_packet last;
+    int sent_before;
+
+    power_on();
+    partner.pool = 8;
+    partner.advertise(-1, 8);
+    reg_write(16'h001, 8);
+    reg_write(path_address(0, 1), {5'd0, hopid_out(0), 5'd0, hopid_in(0)});
+    reg_write(path_address(1, 1), {5'd0, hopid_out(1), 5'd0, hopid_in(1)});
+    model.adapter[0] = 0;
+    model.in_hopid[0] = hopid_in(0);
+    model.out_hopid[0] = hopid_out(0);
+    partner.hopid[0] = hopid_out(0);
+    probe_hopid = hopid_out(1);
+
+    // The ring and core clocks drift against each other, so the write's offset is found before and after
+    // each write, and the write is repeated when the two differ or the sends wrapped.
+    for (int tries = 0; tries < 4; tries++) begin
+      if (tries > 0)
+        wait_send_wrap();
+      write_offset(offset_before, phase_before);
+      credit_stream(500, offset_before, kept_from, phase_race);
+      write_offset(offset_after, phase_after);
+      calibrated = offset_before == offset_after && sends_in_order(phase_before, phase_race, phase_after);
+      if (calibrated)
+        break;
+    end
+    $display("credit race: writes take effect %0d core cycles after the ring master sends them", offset_after);
+    $display("credit race: the first grant kept was at the port in cycle %0d from the write's cycle", kept_from);
+    if (!calibrated)
+      fail("credit race: the ring write's cycle moved in every try");
+    else if (kept_from == -3)
+      fail("credit race: the grant whose counter add met the PATH_CREDIT write was added to the written value");
+    else if (kept_from != -2 && kept_from != -1000)
+      fail($sformatf("credit race: the first grant kept was at the port in cycle %0d from the write's cycle, expected -2",
+                     kept_from));
+
+    // A single grant of 5 to path 0, which owes the pool 3, one cycle after the write (k 1) and meeting it (k 0):
+    // the repayment reaches the pool in both, the dedicated part only in the first.
+    for (int k = 1; k >= 0; k--) begin
+      int expected;
+      expected = k == 0 ? 3 : 5;
+      for (int tries = 0; tries < 4; tries++) begin
+        race_debt();
+        if (tries > 0)
+          wait_send_wrap();
+        write_offset(offset_before, phase_before);
+        fork
+          reg_write(path_address(0, 2), 3);
+          begin
+            while (!ctl.ring_pending)
+              @(ring_sampled);
+            race_tag++;
+            partner.grant(0, hopid_out(0), 5, ctl.ring_sent_core + offset_before - 3 + k - 1, race_tag);
+          end
+        join
+        phase_race = ctl.ring_sent_phase;
+        while (partner.grants.size() > 0)
+          tick();
+        tick(8);
+        if (grant_cycle[race_tag] != ctl.ring_sent_core + offset_before - 3 + k)
+          fail($sformatf("credit race: the grant went out in cycle %0d, not %0d", grant_cycle[race_tag],
+                         ctl.ring_sent_core + offset_before - 3 + k));
+        void'(partner.held[0].pop_front());
+        partner.occupancy[0] = 0;
+        reg_read(path_address(0, 2), data);
+        write_offset(offset_after, phase_after);
+        calibrated = offset_before == offset_after && sends_in_order(phase_before, phase_race, phase_after);
+        if (calibrated)
+          break;
+      end
+      $display("credit race: a grant of 5 with a debt of 3, %0d cycles after the write's counter add: PATH_CREDIT %0d",
+               k, data);
+      if (!calibrated)
+        fail("credit race: the ring write's cycle moved in every try");
+      else if (data != expected)
+        fail($sformatf("credit race: PATH_CREDIT reads %0d after a write of 3 and a grant of 5 that repaid 3, %0d cycles after it, expected %0d",
+                       data, k, expected));
+      reg_read(path_address(0, 3), data);
+      if (data[27:16] != 0)
+        fail($sformatf("credit race: PATH_STATUS 0 reads %08h, the debt not repaid", data));
+      reg_expect(16'h002, 8, "(POOL_COUNT after the debt was repaid beside a PATH_CREDIT write)");
+    end
+
+    // The counter that the write left lets out exactly 3 one-credit packets, with the pool empty
+    sent_before = model.delivered[0];
+    reg_write(16'h002, 0);
+    reg_write(path_address(0, 0), config_word(1, 0, 0, 0, 1, 8));
+    model.enable[0] = 1;
+    partner.dedicated[0] = 3;
+    partner.advertise(0, 3);
+    for (int k = 0; k < 4; k++) begin
+      last = make_packet(0, 8, hopid_in(0));
+      adapter_queue[0].push_back(last);
+    end
+    while (last.last_cycle == 0)
+      tick();
+    tick(100);
+    if (model.delivered[0] - sent_before != 3 || last.sent)
+      fail($sformatf("credit race: path 0 sent %0d one-credit packets on a counter of 3", model.delivered[0] - sent_before));
+    partner_free(0, 0);
+    wait_packet(last, 100, "credit race: packet after a grant of one");
+    partner.release_path(0, cycle);
+    wait_partner_idle(1000);
+    check_credit_at_rest('{0}, 0);
+  endtask
+
   task automatic test_errors();
     int idle_blocks;
     power_on();
@@ -3088,20 +3953,44 @@ module txs_tb;
     reset_traffic_end(order);
   endtask
 
+  // The sign-off bench allows twelve runs, so some runs hold more than one scenario. Each later one
+  // starts with the link partner's first settings and both resets once the one before has ended, and
+  // the run passes only if all do.
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "short": test_short();
       "latency": test_latency();
-      "credit": test_credit();
+      "credit": begin
+        test_credit();
+        partner.defaults();
+        test_credit_write_race();
+      end
       "errors": test_errors();
       "regs": test_regs();
       "stall": test_stall();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
-      "reset_ack": test_reset_ack();
+      "reset_ack": begin
+        test_reset_ack();
+        partner.defaults();
+        test_reset_ring();
+      end
       "reset_random": test_reset_random();
       "flush_order": test_flush_order();
+      "flush_bound": begin
+        test_flush_bound();
+        partner.defaults();
+        test_flush_words();
+        partner.defaults();
+        test_flush_priority();
+        partner.defaults();
+        test_pause_priority();
+      end
+      "flush_words": test_flush_words();
+      "flush_priority": test_flush_priority();
+      "pause_priority": test_pause_priority();
+      "credit_write_race": test_credit_write_race();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -3115,8 +4004,8 @@ module txs_tb;
     if (!$value$plusargs("test=%s", name))
       name = "workload";
     case (name)
-      "workload", "short", "credit", "errors", "reset_core", "reset_random": limit_us = 150.0;
-      "reset_ack": limit_us = 400.0;
+      "workload", "short", "credit", "errors", "reset_core", "reset_random", "pause_priority": limit_us = 150.0;
+      "reset_ack", "flush_bound": limit_us = 400.0;
       "regs": limit_us = 150.0;
       "stall": limit_us = 100.0;
       default: limit_us = 60.0;
