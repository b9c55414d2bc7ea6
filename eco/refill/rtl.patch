--- a/rtl/txs_pathq.sv
+++ b/rtl/txs_pathq.sv
@@ -137,6 +137,16 @@
   // nothing in the turn, so the turn costs the enabled paths that cycle and
   // leaves their heads as they were. The path picked last before the turn
   // keeps its place in the read order across it (chain_last).
+  //
+  // One read and one pick a cycle keep the heads of the backlogged paths at a
+  // constant total, and with one-word packets a total too small for them all
+  // lets two paths take the read and the pick in turn for good, whatever
+  // their groups and weights. So after a cycle in which an enabled path was
+  // short and had wanted a read in the cycle before, the pick is held for a
+  // cycle as in a turn (short_hold): the short path gets its read while
+  // nothing leaves, and the total grows by one. A path whose queue in NEXT
+  // has only just started again wanted no read before, and holding for it
+  // would cost a word every few cycles while its adapter feeds it.
   logic [NUM_PATHS-1:0] want;
   logic [NUM_PATHS-1:0] short;
   logic [NUM_PATHS-1:0] thin;
@@ -153,6 +163,8 @@
   logic                 picked_first;
   logic [NUM_PATHS-1:0] read_fixed;
   logic                 flush_turn;
+  logic                 short_hold;
+  logic [NUM_PATHS-1:0] want_before;
   logic [NUM_PATHS-1:0] chain_last;
 
   // The turn is known a cycle ahead, so it enters the requests only through
@@ -225,17 +237,21 @@
     flush_starved = |flush_want && !flush_read;
   end
 
-  assign pick_hold = flush_turn;
+  assign pick_hold = flush_turn | short_hold;
 
   always_ff @(posedge gclk) begin
     if (rst) begin
       flush_wait <= '0;
       flush_turn <= 1'b0;
+      short_hold <= 1'b0;
+      want_before <= '0;
       chain_last <= '0;
     end else begin
-      if (!flush_turn) begin
+      if (!pick_hold) begin
         chain_last <= pick_grant;
       end
+      want_before <= want;
+      short_hold <= |(active_short & want_before);
       flush_turn <= flush_starved && flush_wait == 2'(FLUSH_PERIOD - 2);
       if (flush_starved && flush_wait != 2'(FLUSH_PERIOD - 2)) begin
         flush_wait <= flush_wait + 2'd1;
@@ -417,6 +433,21 @@
 
   assign flush_served = |(read_sel & flush_mask);
 
+  // Held cycles in a row for short paths, while the enables stay as they are.
+  // Each takes a read for a short path and nothing leaves, so two reads a path
+  // end the run.
+  int unsigned      short_run = 0;
+  logic [NUM_PATHS-1:0] enable_before = '0;
+
+  always_ff @(posedge gclk) begin
+    enable_before <= cfg_path_enable;
+    if (rst || !short_hold || flush_turn || cfg_path_enable != enable_before) begin
+      short_run <= 0;
+    end else begin
+      short_run <= short_run + 1;
+    end
+  end
+
   always_ff @(posedge gclk) begin
     if (rst) begin
       flush_waited <= 0;
@@ -441,7 +472,8 @@
       assert (flush_waited < FLUSH_PERIOD);
       assert (!flush_turn || since_turn >= FLUSH_PERIOD);
       assert (!flush_turn || (read_sel & ~flush_mask) == '0);
-      assert (!flush_turn || pick_grant == '0);
+      assert (!pick_hold || pick_grant == '0);
+      assert (short_run <= 2 * NUM_PATHS);
       assert (!flush_turn || flush_mask != flush_mask_before || |flush_want);
     end
   end
