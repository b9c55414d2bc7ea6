// Path queues. Each path keeps its next four packets (block and cost) in
// flops and the rest as a linked list in NEXT. An enqueue goes straight into
// the head flops while nothing of its path waits in NEXT, and otherwise links
// behind the tail. One NEXT read a cycle refills the head flops, following
// the chain from the read data of the cycle before, so a path picked every
// cycle keeps its head flops filled.
module txs_pathq
  import txs_pkg::*;
(
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       rst,

  input  logic                       enq_valid,
  input  logic [PATH_W-1:0]          enq_path,
  input  logic [BLOCK_W-1:0]         enq_block,
  input  logic [2:0]                 enq_cost,

  input  logic [NUM_PATHS-1:0]       cfg_path_enable,
  input  logic [NUM_PATHS-1:0]       cfg_path_flush,
  input  logic [7*NUM_PATHS-1:0]     cfg_path_ceiling,

  input  logic [NUM_PATHS-1:0]       pick_grant,
  input  logic [NUM_PATHS-1:0]       picked_last,

  output logic                       next_we,
  output logic [BLOCK_W-1:0]         next_waddr,
  output logic [63:0]                next_wdata,
  output logic                       next_re,
  output logic [BLOCK_W-1:0]         next_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                next_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [BLOCK_W*NUM_PATHS-1:0] head_block,
  output logic [3*NUM_PATHS-1:0]     head_cost,
  output logic [NUM_PATHS-1:0]       next0_valid,
  output logic [3*NUM_PATHS-1:0]     next0_cost,
  output logic [NUM_PATHS-1:0]       next1_valid,
  output logic [3*NUM_PATHS-1:0]     next1_cost,

  output logic [NUM_PATHS-1:0]       path_full,
  output logic [8*NUM_PATHS-1:0]     path_blocks,
  output logic [NUM_PATHS-1:0]       flush_take,
  output logic                       flush_rel_valid,
  output logic [BLOCK_W-1:0]         flush_rel_block,

  output logic                       pathq_wake
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [2:0]         cost;
    logic [BLOCK_W-1:0] block;
  } entry_t;

  // Enqueue input register, on the ungated clock so that no enqueue needs a
  // clock enable ahead of it
  logic                 enq_taken;
  logic [NUM_PATHS-1:0] enq_hit;
  entry_t               enq_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_taken <= 1'b0;
      enq_hit <= '0;
    end else begin
      enq_taken <= enq_valid;
      for (int p = 0; p < NUM_PATHS; p++) begin
        enq_hit[p] <= enq_valid & (enq_path == PATH_W'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enq_valid) begin
      enq_entry.block <= enq_block;
      enq_entry.cost <= enq_cost;
    end
  end

  // Path state
  entry_t               heads [NUM_PATHS][DEPTH];
  logic [2:0]           head_count [NUM_PATHS];
  logic [7:0]           blocks [NUM_PATHS];
  logic [BLOCK_W-1:0]   tail [NUM_PATHS];
  logic [BLOCK_W-1:0]   fetch [NUM_PATHS];
  logic [NUM_PATHS-1:0] in_flight;
  logic [NUM_PATHS-1:0] refill_turn;

  entry_t               read_entry;

  assign read_entry.block = next_rdata[BLOCK_W-1:0];
  assign read_entry.cost = next_rdata[BLOCK_W+2:BLOCK_W];

  // Enqueue and append
  logic [NUM_PATHS-1:0] direct;
  logic [NUM_PATHS-1:0] to_memory;
  logic [NUM_PATHS-1:0] append;
  entry_t               new_entry [NUM_PATHS];

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      direct[p] = enq_hit[p] & (blocks[p] == 8'(head_count[p])) & (head_count[p] != 3'(DEPTH));
      to_memory[p] = enq_hit[p] & ~direct[p];
      append[p] = in_flight[p] | direct[p];
      new_entry[p] = in_flight[p] ? read_entry : enq_entry;
    end
  end

  // NEXT write: the new block and its cost behind the tail
  always_comb begin
    next_we = |to_memory;
    next_waddr = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      next_waddr = next_waddr | ({BLOCK_W{enq_hit[p]}} & tail[p]);
    end
    next_wdata = 64'(enq_entry);
  end

  // NEXT read. An enabled path short of heads (one or none, nothing in
  // flight) goes first, by round-robin, then the enabled path picked in the
  // last cycle, then any other enabled path by round-robin. A path that is not
  // enabled, such as a flushing one, is read only in a cycle where no enabled
  // path wants a read, lowest path first as the flush itself goes. A flush
  // takes a head every cycle, so it would otherwise stay short and hold the
  // port against the picked paths.
  logic [NUM_PATHS-1:0] want;
  logic [NUM_PATHS-1:0] short;
  logic [NUM_PATHS-1:0] waiting;
  logic [NUM_PATHS-1:0] read_sel;
  logic [NUM_PATHS-1:0] active_want;
  logic [NUM_PATHS-1:0] active_short;
  logic [NUM_PATHS-1:0] idle_want;
  logic [NUM_PATHS-1:0] idle_pick;
  logic [NUM_PATHS-1:0] rr_request;
  logic [NUM_PATHS-1:0] rr_upper;
  logic [NUM_PATHS-1:0] rr_pick;
  logic                 picked_first;
  logic [NUM_PATHS-1:0] read_fixed;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      waiting[p] = blocks[p] > 8'(head_count[p]) + 8'(in_flight[p]);
      want[p] = waiting[p] & (head_count[p] + 3'(in_flight[p]) < 3'(DEPTH));
      short[p] = want[p] & (head_count[p] + 3'(in_flight[p]) < 3'd2);
    end
    active_want = want & cfg_path_enable;
    active_short = short & cfg_path_enable;
    idle_want = want & ~cfg_path_enable;
    idle_pick = idle_want & ~(idle_want - NUM_PATHS'(1));

    rr_request = (|active_short) ? active_short : active_want;
    rr_upper = rr_request & ~((refill_turn << 1) - NUM_PATHS'(1));
    if (|rr_upper) begin
      rr_pick = rr_upper & ~(rr_upper - NUM_PATHS'(1));
    end else begin
      rr_pick = rr_request & ~(rr_request - NUM_PATHS'(1));
    end

    // The round-robin pick arrives last, so it meets the other choices in a
    // single AND-OR.
    picked_first = !(|active_short) && |(active_want & picked_last);
    if (picked_first) begin
      read_fixed = active_want & picked_last;
    end else if (!(|active_want)) begin
      read_fixed = idle_pick;
    end else begin
      read_fixed = '0;
    end
    read_sel = read_fixed | (rr_pick & {NUM_PATHS{!picked_first}});
  end

  // A path's last head may leave only once the NEXT entry of its block has
  // been read, or when nothing follows it. The block can be released and
  // allocated again soon after it leaves, and its entry then rewritten.
  logic [NUM_PATHS-1:0] last_head_free;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      last_head_free[p] = ~waiting[p] | in_flight[p];
    end
  end

  // Flush: one queued block a cycle from the lowest flushing path
  logic [NUM_PATHS-1:0] flushing;
  logic [NUM_PATHS-1:0] dequeue;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      flushing[p] = cfg_path_flush[p] & ~cfg_path_enable[p]
                  & ((head_count[p] > 3'd1) | ((head_count[p] == 3'd1) & last_head_free[p]));
    end
    flush_take = flushing & ~(flushing - NUM_PATHS'(1));
    dequeue = pick_grant | flush_take;
  end

  always_comb begin
    next_re = |want;
    next_raddr = '0;
    if (|(read_sel & in_flight)) begin
      next_raddr = read_entry.block;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        next_raddr = next_raddr | ({BLOCK_W{read_sel[p]}} & fetch[p]);
      end
    end
  end

  // Head queues
  entry_t     heads_next [NUM_PATHS][DEPTH];
  logic [2:0] count_next [NUM_PATHS];

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      logic [2:0] place;
      place = head_count[p] - 3'(dequeue[p]);
      for (int i = 0; i < DEPTH; i++) begin
        if (dequeue[p] && i < DEPTH - 1) begin
          heads_next[p][i] = heads[p][i + 1];
        end else begin
          heads_next[p][i] = heads[p][i];
        end
        if (append[p] && place == 3'(i)) begin
          heads_next[p][i] = new_entry[p];
        end
      end
      count_next[p] = place + 3'(append[p]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      heads[p] <= heads_next[p];
      if (enq_hit[p]) begin
        tail[p] <= enq_entry.block;
      end
      if (append[p]) begin
        fetch[p] <= new_entry[p].block;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        head_count[p] <= '0;
        blocks[p] <= '0;
      end
      in_flight <= '0;
      refill_turn <= NUM_PATHS'(1) << (NUM_PATHS - 1);
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        head_count[p] <= count_next[p];
        blocks[p] <= blocks[p] + 8'(enq_hit[p]) - 8'(dequeue[p]);
      end
      in_flight <= read_sel;
      if (next_re) begin
        refill_turn <= read_sel;
      end
    end
  end

  // Flush release and full flags
  always_ff @(posedge gclk) begin
    if (rst) begin
      flush_rel_valid <= 1'b0;
      path_full <= '1;
    end else begin
      flush_rel_valid <= |flush_take;
      for (int p = 0; p < NUM_PATHS; p++) begin
        path_full[p] <= blocks[p] + 8'(enq_hit[p]) >= {1'b0, cfg_path_ceiling[7*p +: 7]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (flush_take[p]) begin
        flush_rel_block <= heads[p][0].block;
      end
    end
  end

  // Heads for the eligibility stage: the first two packets the path will hold
  // in the next cycle if it is not picked in this one, each valid only where
  // it may leave by the rule above
  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      logic [2:0] count_kept;
      logic       follow_free;
      logic [2:0] first_cost;
      logic [2:0] second_cost;
      count_kept = head_count[p] + 3'(append[p]);
      follow_free = read_sel[p]
                  | (blocks[p] + 8'(enq_hit[p]) <= 8'(count_kept));
      first_cost = (head_count[p] != 3'd0) ? heads[p][0].cost : new_entry[p].cost;
      second_cost = (head_count[p] > 3'd1) ? heads[p][1].cost : new_entry[p].cost;
      head_block[BLOCK_W*p +: BLOCK_W] = heads[p][0].block;
      head_cost[3*p +: 3] = heads[p][0].cost;
      next0_valid[p] = (count_kept > 3'd1) | ((count_kept == 3'd1) & follow_free);
      next0_cost[3*p +: 3] = first_cost;
      next1_valid[p] = (count_kept > 3'd2) | ((count_kept == 3'd2) & follow_free);
      next1_cost[3*p +: 3] = second_cost;
      path_blocks[8*p +: 8] = blocks[p];
    end
  end

  // Clock enable request: an enqueue on its way, or anything queued
  logic queued_any;

  always_comb begin
    queued_any = 1'b0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      queued_any = queued_any | (blocks[p] != 8'd0);
    end
  end

  assign pathq_wake = enq_valid | enq_taken | queued_any;

  // Checks
  // They wait for a reset that lasts two clk cycles or more, which every gated
  // region sees. A synchronizer that powers up high gives a one-cycle pulse
  // that misses the gated flops. The flags serve the checks alone and stay out
  // of synthesis.
`ifndef SYNTHESIS
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= rst;
    if (rst && reset_held)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (reset_seen && !rst) begin
      assert ($onehot0(read_sel));
      assert (next_re == |read_sel);
      assert ((pick_grant & flush_take) == '0);
      for (int p = 0; p < NUM_PATHS; p++) begin
        assert (!dequeue[p] || head_count[p] != 3'd0);
        assert (!(append[p] && !dequeue[p] && head_count[p] == 3'(DEPTH)));
      end
      assert (!(next_we && next_re && next_waddr == next_raddr));
    end
  end
`endif

endmodule
