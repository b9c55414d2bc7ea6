diff --git a/rtl/txs.sv b/rtl/txs.sv
index a3c0f19..c13ebbb 100644
--- a/rtl/txs.sv
+++ b/rtl/txs.sv
@@ -230,6 +230,12 @@ module txs
   logic [PATH_W-1:0]    pick_path;
   logic [BLOCK_W-1:0]   pick_block;
   logic                 framer_ready;
+  logic                 pick_hold;
+  logic                 pick_ready;
+
+  // A flush turn holds the pick for one cycle, as a framer that is not ready
+  // would
+  assign pick_ready = framer_ready & ~pick_hold;
   logic [NUM_PATHS-1:0] path_full;
   logic                 flush_rel_valid;
   logic [BLOCK_W-1:0]   flush_rel_block;
@@ -483,7 +489,6 @@ module txs
     .cfg_path_flush   (cfg_path_flush),
     .cfg_path_ceiling (cfg_path_ceiling),
     .pick_grant       (pick_grant),
-    .picked_last      (picked_last),
     .next_we          (next_we),
     .next_waddr       (next_waddr),
     .next_wdata       (next_wdata),
@@ -501,7 +506,8 @@ module txs
     .flush_take       (flush_take),
     .flush_rel_valid  (flush_rel_valid),
     .flush_rel_block  (flush_rel_block),
-    .pathq_wake       (pathq_wake)
+    .pathq_wake       (pathq_wake),
+    .pick_hold        (pick_hold)
   );
 
   txs_credit u_credit (
@@ -538,7 +544,7 @@ module txs
     .cfg_path_prio   (cfg_path_prio),
     .cfg_path_weight (cfg_path_weight),
     .cfg_pool_alloc  (cfg_pool_alloc),
-    .framer_ready    (framer_ready),
+    .framer_ready    (pick_ready),
     .next0_valid     (next0_valid),
     .next0_cost      (next0_cost),
     .next1_valid     (next1_valid),
diff --git a/rtl/txs_pathq.sv b/rtl/txs_pathq.sv
index 5346160..2560c91 100644
--- a/rtl/txs_pathq.sv
+++ b/rtl/txs_pathq.sv
@@ -21,7 +21,6 @@ module txs_pathq
   input  logic [7*NUM_PATHS-1:0]     cfg_path_ceiling,
 
   input  logic [NUM_PATHS-1:0]       pick_grant,
-  input  logic [NUM_PATHS-1:0]       picked_last,
 
   output logic                       next_we,
   output logic [BLOCK_W-1:0]         next_waddr,
@@ -45,10 +44,12 @@ module txs_pathq
   output logic                       flush_rel_valid,
   output logic [BLOCK_W-1:0]         flush_rel_block,
 
-  output logic                       pathq_wake
+  output logic                       pathq_wake,
+  output logic                       pick_hold
 );
 
   localparam int DEPTH = 4;
+  localparam int FLUSH_PERIOD = 4;
 
   typedef struct packed {
     logic [2:0]         cost;
@@ -119,19 +120,31 @@ module txs_pathq
     next_wdata = 64'(enq_entry);
   end
 
-  // NEXT read. An enabled path short of heads (one or none, nothing in
-  // flight) goes first, by round-robin, then the enabled path picked in the
-  // last cycle, then any other enabled path by round-robin. A path that is not
+  // NEXT read. An enabled path short of heads (one or none, counting a read
+  // in flight) goes first, by round-robin. Then comes the enabled path picked
+  // last if it is thin (two heads or fewer, counting a read in flight), then
+  // any other thin enabled path by round-robin, then any other enabled path by
+  // round-robin. A thin path picked in this cycle can be picked again in the
+  // next only with this read; a path with more heads can be picked twice
+  // without one, so it must not take the read from a thin path, or two
+  // backlogged paths share the picks for good. A path that is not
   // enabled, such as a flushing one, is read only in a cycle where no enabled
   // path wants a read, lowest path first as the flush itself goes. A flush
   // takes a head every cycle, so it would otherwise stay short and hold the
-  // port against the picked paths.
+  // port against the picked paths. A flush that has waited FLUSH_PERIOD - 1
+  // cycles takes a turn: the enabled paths are masked for one cycle and the
+  // read goes to the lowest flushing path that wants one. The scheduler picks
+  // nothing in the turn, so the turn costs the enabled paths that cycle and
+  // leaves their heads as they were. The path picked last before the turn
+  // keeps its place in the read order across it (chain_last).
   logic [NUM_PATHS-1:0] want;
   logic [NUM_PATHS-1:0] short;
+  logic [NUM_PATHS-1:0] thin;
   logic [NUM_PATHS-1:0] waiting;
   logic [NUM_PATHS-1:0] read_sel;
   logic [NUM_PATHS-1:0] active_want;
   logic [NUM_PATHS-1:0] active_short;
+  logic [NUM_PATHS-1:0] active_thin;
   logic [NUM_PATHS-1:0] idle_want;
   logic [NUM_PATHS-1:0] idle_pick;
   logic [NUM_PATHS-1:0] rr_request;
@@ -139,19 +152,44 @@ module txs_pathq
   logic [NUM_PATHS-1:0] rr_pick;
   logic                 picked_first;
   logic [NUM_PATHS-1:0] read_fixed;
+  logic                 flush_turn;
+  logic [NUM_PATHS-1:0] chain_last;
+
+  // The turn is known a cycle ahead, so it enters the requests only through
+  // masks made from flops. Nothing is added between the head counts and the
+  // read address, which is the slowest path of the block.
+  logic [NUM_PATHS-1:0] flush_mask;
+  logic [NUM_PATHS-1:0] enable_mask;
+  logic [NUM_PATHS-1:0] idle_mask;
+  logic [NUM_PATHS-1:0] read_mask;
+
+  always_comb begin
+    flush_mask = cfg_path_flush & ~cfg_path_enable;
+    enable_mask = cfg_path_enable & ~{NUM_PATHS{flush_turn}};
+    idle_mask = flush_turn ? flush_mask : ~cfg_path_enable;
+    read_mask = flush_turn ? flush_mask : '1;
+  end
 
   always_comb begin
     for (int p = 0; p < NUM_PATHS; p++) begin
       waiting[p] = blocks[p] > 8'(head_count[p]) + 8'(in_flight[p]);
       want[p] = waiting[p] & (head_count[p] + 3'(in_flight[p]) < 3'(DEPTH));
       short[p] = want[p] & (head_count[p] + 3'(in_flight[p]) < 3'd2);
+      thin[p] = want[p] & (head_count[p] + 3'(in_flight[p]) < 3'd3);
     end
-    active_want = want & cfg_path_enable;
-    active_short = short & cfg_path_enable;
-    idle_want = want & ~cfg_path_enable;
+    active_want = want & enable_mask;
+    active_short = short & enable_mask;
+    active_thin = thin & enable_mask;
+    idle_want = want & idle_mask;
     idle_pick = idle_want & ~(idle_want - NUM_PATHS'(1));
 
-    rr_request = (|active_short) ? active_short : active_want;
+    if (|active_short) begin
+      rr_request = active_short;
+    end else if (|active_thin) begin
+      rr_request = active_thin;
+    end else begin
+      rr_request = active_want;
+    end
     rr_upper = rr_request & ~((refill_turn << 1) - NUM_PATHS'(1));
     if (|rr_upper) begin
       rr_pick = rr_upper & ~(rr_upper - NUM_PATHS'(1));
@@ -161,9 +199,9 @@ module txs_pathq
 
     // The round-robin pick arrives last, so it meets the other choices in a
     // single AND-OR.
-    picked_first = !(|active_short) && |(active_want & picked_last);
+    picked_first = !(|active_short) && |(active_thin & chain_last);
     if (picked_first) begin
-      read_fixed = active_want & picked_last;
+      read_fixed = active_thin & chain_last;
     end else if (!(|active_want)) begin
       read_fixed = idle_pick;
     end else begin
@@ -172,6 +210,41 @@ module txs_pathq
     read_sel = read_fixed | (rr_pick & {NUM_PATHS{!picked_first}});
   end
 
+  // Flush turn. A flushing path that wanted a read and got none still wants one
+  // in the next cycle, because without a read its heads cannot rise and its
+  // blocks in NEXT cannot fall, so a turn always finds a taker unless the
+  // configuration changes in between.
+  logic [NUM_PATHS-1:0] flush_want;
+  logic                 flush_read;
+  logic                 flush_starved;
+  logic [1:0]           flush_wait;
+
+  always_comb begin
+    flush_want = want & flush_mask;
+    flush_read = !(|active_want) && |(idle_pick & flush_mask);
+    flush_starved = |flush_want && !flush_read;
+  end
+
+  assign pick_hold = flush_turn;
+
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      flush_wait <= '0;
+      flush_turn <= 1'b0;
+      chain_last <= '0;
+    end else begin
+      if (!flush_turn) begin
+        chain_last <= pick_grant;
+      end
+      flush_turn <= flush_starved && flush_wait == 2'(FLUSH_PERIOD - 2);
+      if (flush_starved && flush_wait != 2'(FLUSH_PERIOD - 2)) begin
+        flush_wait <= flush_wait + 2'd1;
+      end else begin
+        flush_wait <= '0;
+      end
+    end
+  end
+
   // A path's last head may leave only once the NEXT entry of its block has
   // been read, or when nothing follows it. The block can be released and
   // allocated again soon after it leaves, and its entry then rewritten.
@@ -189,7 +262,7 @@ module txs_pathq
 
   always_comb begin
     for (int p = 0; p < NUM_PATHS; p++) begin
-      flushing[p] = cfg_path_flush[p] & ~cfg_path_enable[p]
+      flushing[p] = flush_mask[p]
                   & ((head_count[p] > 3'd1) | ((head_count[p] == 3'd1) & last_head_free[p]));
     end
     flush_take = flushing & ~(flushing - NUM_PATHS'(1));
@@ -197,7 +270,7 @@ module txs_pathq
   end
 
   always_comb begin
-    next_re = |want;
+    next_re = |(want & read_mask);
     next_raddr = '0;
     if (|(read_sel & in_flight)) begin
       next_raddr = read_entry.block;
@@ -327,11 +400,31 @@ module txs_pathq
 `ifndef SYNTHESIS
   logic reset_held = 1'b0;
   logic reset_seen = 1'b0;
+  logic [NUM_PATHS-1:0] flush_mask_before = '0;
 
   always_ff @(posedge clk) begin
     reset_held <= rst;
     if (rst && reset_held)
       reset_seen <= 1'b1;
+    flush_mask_before <= flush_mask;
+  end
+
+  // Cycles that a flushing path has waited for a read, and cycles since the
+  // last turn
+  logic             flush_served;
+  int unsigned      flush_waited = 0;
+  int unsigned      since_turn = FLUSH_PERIOD;
+
+  assign flush_served = |(read_sel & flush_mask);
+
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      flush_waited <= 0;
+      since_turn <= FLUSH_PERIOD;
+    end else begin
+      flush_waited <= (|flush_want && !flush_served) ? flush_waited + 1 : 0;
+      since_turn <= flush_turn ? 1 : since_turn + 1;
+    end
   end
 
   always_ff @(posedge gclk) begin
@@ -344,6 +437,12 @@ module txs_pathq
         assert (!(append[p] && !dequeue[p] && head_count[p] == 3'(DEPTH)));
       end
       assert (!(next_we && next_re && next_waddr == next_raddr));
+      assert (flush_read == flush_served);
+      assert (flush_waited < FLUSH_PERIOD);
+      assert (!flush_turn || since_turn >= FLUSH_PERIOD);
+      assert (!flush_turn || (read_sel & ~flush_mask) == '0);
+      assert (!flush_turn || pick_grant == '0);
+      assert (!flush_turn || flush_mask != flush_mask_before || |flush_want);
     end
   end
 `endif
