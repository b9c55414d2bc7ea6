diff --git a/rtl/txs_pathq.sv b/rtl/txs_pathq.sv
index 5346160..e384ff2 100644
--- a/rtl/txs_pathq.sv
+++ b/rtl/txs_pathq.sv
@@ -49,6 +49,7 @@ module txs_pathq
 );
 
   localparam int DEPTH = 4;
+  localparam int FLUSH_PERIOD = 4;
 
   typedef struct packed {
     logic [2:0]         cost;
@@ -125,7 +126,9 @@ module txs_pathq
   // enabled, such as a flushing one, is read only in a cycle where no enabled
   // path wants a read, lowest path first as the flush itself goes. A flush
   // takes a head every cycle, so it would otherwise stay short and hold the
-  // port against the picked paths.
+  // port against the picked paths. A flush that has waited FLUSH_PERIOD - 1
+  // cycles takes a turn: the enabled paths are masked for one cycle and the
+  // read goes to the lowest flushing path that wants one.
   logic [NUM_PATHS-1:0] want;
   logic [NUM_PATHS-1:0] short;
   logic [NUM_PATHS-1:0] waiting;
@@ -139,6 +142,22 @@ module txs_pathq
   logic [NUM_PATHS-1:0] rr_pick;
   logic                 picked_first;
   logic [NUM_PATHS-1:0] read_fixed;
+  logic                 flush_turn;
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
@@ -146,9 +165,9 @@ module txs_pathq
       want[p] = waiting[p] & (head_count[p] + 3'(in_flight[p]) < 3'(DEPTH));
       short[p] = want[p] & (head_count[p] + 3'(in_flight[p]) < 3'd2);
     end
-    active_want = want & cfg_path_enable;
-    active_short = short & cfg_path_enable;
-    idle_want = want & ~cfg_path_enable;
+    active_want = want & enable_mask;
+    active_short = short & enable_mask;
+    idle_want = want & idle_mask;
     idle_pick = idle_want & ~(idle_want - NUM_PATHS'(1));
 
     rr_request = (|active_short) ? active_short : active_want;
@@ -172,6 +191,35 @@ module txs_pathq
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
+  always_ff @(posedge gclk) begin
+    if (rst) begin
+      flush_wait <= '0;
+      flush_turn <= 1'b0;
+    end else begin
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
@@ -189,7 +237,7 @@ module txs_pathq
 
   always_comb begin
     for (int p = 0; p < NUM_PATHS; p++) begin
-      flushing[p] = cfg_path_flush[p] & ~cfg_path_enable[p]
+      flushing[p] = flush_mask[p]
                   & ((head_count[p] > 3'd1) | ((head_count[p] == 3'd1) & last_head_free[p]));
     end
     flush_take = flushing & ~(flushing - NUM_PATHS'(1));
@@ -197,7 +245,7 @@ module txs_pathq
   end
 
   always_comb begin
-    next_re = |want;
+    next_re = |(want & read_mask);
     next_raddr = '0;
     if (|(read_sel & in_flight)) begin
       next_raddr = read_entry.block;
@@ -327,11 +375,31 @@ module txs_pathq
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
@@ -344,6 +412,11 @@ module txs_pathq
         assert (!(append[p] && !dequeue[p] && head_count[p] == 3'(DEPTH)));
       end
       assert (!(next_we && next_re && next_waddr == next_raddr));
+      assert (flush_read == flush_served);
+      assert (flush_waited < FLUSH_PERIOD);
+      assert (!flush_turn || since_turn >= FLUSH_PERIOD);
+      assert (!flush_turn || (read_sel & ~flush_mask) == '0);
+      assert (!flush_turn || flush_mask != flush_mask_before || |flush_want);
     end
   end
 `endif
