--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -17,6 +17,14 @@
   localparam int FLUSH_SETTLE = 7;
   // Cycles from the first packet taken after a pause to its header, the plan's header latency
   localparam int PAUSE_SETTLE = 12;
+  // Cycles from in_path_full falling after the write that enables a path again to the first header judged,
+  // and the picks of each window judged after it
+  localparam int REFILL_CATCH_UP = 8;
+  localparam int REFILL_WINDOW = 40;
+  // Ceiling of the two paths that keep the NEXT port busy while paths 0 and 1 flush, and ring cycles added to
+  // the flush of path 1, which then ends with a single head in its flops
+  localparam int REFILL_DEPTH = 12;
+  localparam int REFILL_CLEAR_DELAY = 2;
 
   // Run selection
   string test_name;
@@ -2997,8 +3005,7 @@
   // Path 2 holds 30 blocks without credit throughout, so that the buffer is nearly full. Without them,
   // adapter 0 took fewer packets than path 0 sent and its queue ran down before the pause. The state in
   // which the path picked last keeps the NEXT read from the top path is entered only when the pause ends
-  // close to the cycle in which path 0 runs out of heads, so the pauses step by one cycle around the depth
-  // of its queue.
+  // close to the cycle in which path 0 runs out of heads, which only a few pause lengths do.
   task automatic pause_case(string what, int groups[2], int weights[2], int pause, int idle_blocks,
                             inout real top_share_min, inout real wrr_share_min, inout real wrr_share_max);
     int taken;
@@ -3090,23 +3097,28 @@
     reg_expect(16'h004, idle_blocks, $sformatf("(FREE_BLOCKS after %s)", what));
   endtask
 
-  // Path 0's queue is about 44 packets deep before the pause, counting those at the ingress. A pause of
-  // 8 cycles leaves it backlogged, pauses of 22 to 32 cycles end near the cycle in which it runs dry, and
-  // pauses of 60 and 90 cycles empty it. A longer pause at weights 4 and 1 empties path 0 too, and then
-  // the window closes on its floor.
+  // The lower path keeps the NEXT read on release 1.0 only after pauses of 23, 27 and 30 cycles in this
+  // set-up (a sweep of 4 to 70 cycles, seeds 1 to 3), so those are the pauses run. +pause=N runs one pause
+  // in groups 3 and 1, or at weights 4 and 1 with +pause_weights. The weight case empties path 0 after
+  // pauses of 14 cycles or more, so it keeps the pause of 8 cycles.
   task automatic test_pause_priority();
     int idle_blocks;
     int pauses[$];
+    int one_pause;
     real top_share_min = 2.0;
     real wrr_share_min = 2.0;
     real wrr_share_max = -1.0;
     power_on();
     read_free_blocks(idle_blocks);
-    pauses = '{8};
-    for (int length = 22; length <= 32; length++)
-      pauses.push_back(length);
-    pauses.push_back(60);
-    pauses.push_back(90);
+    pauses = '{23, 27, 30};
+    if ($value$plusargs("pause=%d", one_pause)) begin
+      pauses = '{one_pause};
+      if ($test$plusargs("pause_weights")) begin
+        pause_case($sformatf("weights 4 and 1, pause of %0d cycles", one_pause), '{2, 2}, '{4, 1}, one_pause,
+                   idle_blocks, top_share_min, wrr_share_min, wrr_share_max);
+        return;
+      end
+    end
     foreach (pauses[i])
       pause_case($sformatf("groups 3 and 1, pause of %0d cycles", pauses[i]), '{3, 1}, '{1, 1}, pauses[i],
                  idle_blocks, top_share_min, wrr_share_min, wrr_share_max);
@@ -3118,6 +3130,237 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Strict priority and round-robin shares after two flushes ended early
+  // ------------------------------------------------------------------
+  // Picks of a window, counted from the headers: the window takes the next count packets that leave, and
+  // fails if one of the paths of floor_paths falls below path_floor packets first or no packet leaves for
+  // 16 cycles. Returns the paths in egress order and the cycles from the first header to the last.
+  task automatic pick_window(string what, int count, output int taken[$], output int cycles);
+    longint first;
+    int idle;
+    taken.delete();
+    ctl.window_sequence.delete();
+    ctl.window_cut = 0;
+    ctl.backlog_floor = 0;
+    ctl.window_cycles = 0;
+    ctl.measure_on = 1;
+    first = -1;
+    idle = 0;
+    while (ctl.measure_on && ctl.window_sequence.size() < count && idle < 16) begin
+      tick();
+      if (first < 0 && ctl.window_sequence.size() > 0)
+        first = cycle;
+      idle = ctl.window_sequence.size() == 0 || last_egress_cycle == cycle ? 0 : idle + 1;
+    end
+    ctl.measure_on = 0;
+    taken = ctl.window_sequence;
+    cycles = first < 0 ? 0 : int'(cycle - first) + 1;
+    if (taken.size() < count)
+      fail($sformatf("%s: %0d of %0d picks before %s", what, taken.size(), count,
+                     ctl.window_cut ? "a path fell below its floor" : "the egress went idle"));
+  endtask
+
+  // One window of the refill case: strict priority, or the weights and the turn order in one group
+  task automatic refill_window(string window, int groups[2], int weights[2], int top, inout real top_share_min,
+                               inout real wrr_share_min, inout real wrr_share_max, inout real words_min);
+    int taken[$];
+    int cycles;
+    int picks[4];
+    real share;
+    real words;
+    pick_window(window, REFILL_WINDOW, taken, cycles);
+    picks = '{0, 0, 0, 0};
+    foreach (taken[i])
+      if (taken[i] < 4)
+        picks[taken[i]]++;
+    words = cycles > 0 ? real'(taken.size()) / real'(cycles) : 0.0;
+    $display("%s: %0d picks in %0d cycles from cycle %0d, paths 0 to 3: %0d, %0d, %0d, %0d", window,
+             taken.size(), cycles, cycle - cycles + 1, picks[0], picks[1], picks[2], picks[3]);
+    if (words < words_min)
+      words_min = words;
+
+    // After the catch-up no path is short and no flush waits, so no pick may be held.
+    if (taken.size() == REFILL_WINDOW && cycles > REFILL_WINDOW)
+      fail($sformatf("%s: %0d picks took %0d cycles, so a pick was held after the catch-up", window, taken.size(),
+                     cycles));
+    if (groups[0] != groups[1]) begin
+      share = taken.size() > 0 ? real'(picks[top]) / real'(taken.size()) : 0.0;
+      check_share($sformatf("%s, path %0d of the higher group", window, top), picks[top], taken.size(), 1.0, 0.0);
+      if (share < top_share_min)
+        top_share_min = share;
+    end else begin
+      share = taken.size() > 0 ? real'(picks[0]) / real'(taken.size()) : 0.0;
+      check_share($sformatf("%s, path 0 of weight %0d against %0d", window, weights[0], weights[1]), picks[0],
+                  taken.size(), real'(weights[0]) / real'(weights[0] + weights[1]), 0.0);
+      check_share($sformatf("%s, path 1 of weight %0d against %0d", window, weights[1], weights[0]), picks[1],
+                  taken.size(), real'(weights[1]) / real'(weights[0] + weights[1]), 0.0);
+      ctl.window_sequence = taken;
+      check_order(window, '{0, 1}, '{weights[0], weights[1]});
+      if (share < wrr_share_min)
+        wrr_share_min = share;
+      if (share > wrr_share_max)
+        wrr_share_max = share;
+    end
+  endtask
+
+  // Paths 0 and 1 take one-word packets without credit and are disabled, while paths 2 and 3 (group 0) send
+  // one-word packets back to back, so that a NEXT read is wanted in every cycle and a flush gets only its
+  // turns. Path 1 and then path 0 are flushed, and each flush is cleared by the next ring write, so that each
+  // path keeps a head or two in its flops and the rest of its queue in NEXT. The clear of path 1 waits
+  // REFILL_CLEAR_DELAY ring cycles more: without it, its flush ended in this set-up just after a turn's read
+  // had brought a second head, and two heads are not short. Both paths get credit while disabled. Path 0
+  // is enabled again with adapter 0 sending to it, and path 1 one ring write later, fed at one packet in
+  // five in one group and not at all otherwise. Each enable write sets CEILING from 1 to 40, so
+  // in_path_full falls in the cycle after it applies. From REFILL_CATCH_UP cycles after path 1's fall, two
+  // windows of REFILL_WINDOW picks must follow strict priority, or in one group the weights and the turn
+  // order. gaps gives the adapters' percentage of idle cycles, 100 for none.
+  task automatic refill_case(string what, int groups[2], int weights[2], int queued[2], int gaps[2], int idle_blocks,
+                             inout real top_share_min, inout real wrr_share_min, inout real wrr_share_max,
+                             inout real words_min);
+    int kept[2];
+    int top;
+    int waited;
+    longint refill_words_at;
+    bit [31:0] data;
+
+    fresh_start();
+
+    // paths 2 and 3 fill up to their ceilings, then paths 0 and 1 take their packets
+    for (int p = 2; p < 4; p++) begin
+      path_setup(p, p, 0, 1, REFILL_DEPTH, 0);
+      partner.dedicated[p] = 64;
+      traffic(p, '{p}, 4, 8);
+    end
+    partner.delay_low = 8;
+    partner.delay_high = 24;
+    waited = 0;
+    while ((model.expected[2].size() < REFILL_DEPTH || model.expected[3].size() < REFILL_DEPTH) && waited < 1000) begin
+      tick();
+      waited++;
+    end
+    for (int p = 0; p < 2; p++) begin
+      path_setup(p, p, groups[p], weights[p], 127, 0);
+      for (int k = 0; k < queued[p]; k++)
+        send(p, 8, hopid_in(p));
+    end
+    while (adapter_queue[0].size() > 0 || adapter_queue[1].size() > 0 || driving[0] != null || driving[1] != null)
+      tick();
+    tick(40);
+    for (int p = 0; p < 2; p++) begin
+      path_disable(p, p, groups[p], weights[p], 127);
+      partner.dedicated[p] = 255;
+      grant(0, p, 255);
+    end
+    grant(0, 2, 64);
+    grant(0, 3, 64);
+    tick(60);
+
+    // flushes cleared early, path 1 first
+    for (int i = 0; i < 2; i++) begin
+      int p;
+      p = 1 - i;
+      reg_write(path_address(p, 0), config_word(0, 1, p, groups[p], weights[p], 1));
+      if (p == 1)
+        repeat (REFILL_CLEAR_DELAY)
+          @(ring_sampled);
+      reg_write(path_address(p, 0), config_word(0, 0, p, groups[p], weights[p], 1));
+    end
+    for (int p = 0; p < 2; p++) begin
+      reg_read(path_address(p, 3), data);
+      kept[p] = int'(data[7:0]);
+      $display("%s: path %0d keeps %0d of %0d blocks after its flush was cleared", what, p, kept[p],
+               model.expected[p].size());
+      if (kept[p] < 4 || kept[p] >= model.expected[p].size())
+        fail($sformatf("%s: path %0d keeps %0d of %0d blocks after its flush was cleared", what, p, kept[p],
+                       model.expected[p].size()));
+      while (model.expected[p].size() > kept[p])
+        void'(model.expected[p].pop_front());
+    end
+
+    $display("%s: paths 2 and 3 hold %0d and %0d packets before the enables", what, model.expected[2].size(),
+             model.expected[3].size());
+
+    // Enabled again, path 0 with its adapter's traffic from the cycle after the write applied, so that its
+    // queue is not drained before new packets arrive. Adapters 2 and 3 stop then, because three adapters
+    // of one-word packets would share the enqueue and leave path 0 without a backlog. Until then paths 2
+    // and 3 must want the NEXT reads, or the idle reads would refill the heads of paths 0 and 1. The
+    // windows follow the enable of path 1 while its ring write is still returning.
+    top = groups[0] > groups[1] ? 0 : 1;
+    for (int p = 0; p < 2; p++) begin
+      full_fall[p] = -1;
+      fork
+        reg_write(path_address(p, 0), config_word(1, 0, p, groups[p], weights[p], 40));
+        begin
+          waited = 0;
+          while (full_fall[p] < 0 && waited < 400) begin
+            tick();
+            waited++;
+          end
+          model.enable[p] = 1;
+          if (p == 0) begin
+            tick(4);
+            refill_words_at = egress_words;
+          end
+          if (gaps[p] < 100) begin
+            ctl.gap_percent[p] = gaps[p];
+            traffic(p, '{p}, 4, 8);
+          end
+          ctl.generate_on[2] = 0;
+          ctl.generate_on[3] = 0;
+          if (p == 1 && full_fall[1] >= 0) begin
+            $display("%s: paths 0 and 1 enabled in cycles %0d and %0d, holding %0d and %0d packets", what,
+                     full_fall[0] - 1, full_fall[1] - 1, model.expected[0].size(), model.expected[1].size());
+            while (cycle < full_fall[1] + REFILL_CATCH_UP)
+              tick();
+            ctl.priority_check = 1;
+            ctl.floor_paths = '{0, 1};
+            if (groups[0] != groups[1])
+              ctl.floor_paths = '{top};
+            ctl.path_floor = 2;
+            for (int w = 0; w < 2; w++)
+              refill_window($sformatf("%s, window %0d", what, w + 1), groups, weights, top, top_share_min,
+                            wrr_share_min, wrr_share_max, words_min);
+          end
+        end
+      join
+      if (full_fall[p] < 0) begin
+        fail($sformatf("%s: in_path_full of path %0d did not fall when the write that enabled it applied", what, p));
+        return;
+      end
+    end
+    $display("%s: %0d cycles without an egress word from cycle %0d to %0d, the catch-up included", what,
+             (cycle - full_fall[0] - 4) - (egress_words - refill_words_at), full_fall[0] + 5, cycle);
+    ctl.floor_paths.delete();
+    ctl.priority_check = 0;
+    ctl.backlog_floor = 16;
+
+    stop_traffic();
+    ctl.gap_percent[1] = 0;
+    wait_drained(20000, what);
+    wait_partner_idle(2000);
+    check_credit_at_rest('{0, 1, 2, 3}, 0);
+    reg_expect(16'h004, idle_blocks, $sformatf("(FREE_BLOCKS after %s)", what));
+  endtask
+
+  task automatic test_refill_priority();
+    int idle_blocks;
+    real top_share_min = 2.0;
+    real wrr_share_min = 2.0;
+    real wrr_share_max = -1.0;
+    real words_min = 2.0;
+    power_on();
+    read_free_blocks(idle_blocks);
+    refill_case("groups 3 and 1 after cleared flushes", '{3, 1}, '{1, 1}, '{48, 35}, '{0, 100}, idle_blocks, top_share_min,
+                wrr_share_min, wrr_share_max, words_min);
+    refill_case("weights 4 and 1 after cleared flushes", '{2, 2}, '{4, 1}, '{48, 35}, '{0, 80}, idle_blocks, top_share_min,
+                wrr_share_min, wrr_share_max, words_min);
+    $display("FIGURE refill_priority_top_share_min %0.4f", top_share_min);
+    $display("FIGURE refill_priority_wrr_share_min %0.4f", wrr_share_min);
+    $display("FIGURE refill_priority_wrr_share_max %0.4f", wrr_share_max);
+    $display("FIGURE refill_priority_min_words_per_cycle %0.4f", words_min);
+  endtask
+
+  // ------------------------------------------------------------------
   // A PATH_CREDIT write meeting a grant for its path
   // ------------------------------------------------------------------
   // The ring write's core cycle is not seen at any port, so it is found from grants. The plan's grant
@@ -3986,10 +4229,13 @@
         test_flush_priority();
         partner.defaults();
         test_pause_priority();
+        partner.defaults();
+        test_refill_priority();
       end
       "flush_words": test_flush_words();
       "flush_priority": test_flush_priority();
       "pause_priority": test_pause_priority();
+      "refill_priority": test_refill_priority();
       "credit_write_race": test_credit_write_race();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
