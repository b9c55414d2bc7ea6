// Scheduler: one pick a cycle, by strict priority over four groups and
// weighted round-robin within a group. Eligibility is registered a cycle ahead
// for both outcomes of the pick (path picked or not), with the pool tested in
// threshold form for every amount the pick can spend, and the registered
// outcome of the last pick selects among those flags. The pool reservation is
// a register, so its search stays out of the pick loop.
module txs_sched
  import txs_pkg::*;
(
  input  logic                              clk,
  input  logic                              gclk,
  input  logic                              rst,

  input  logic [NUM_PATHS-1:0]              cfg_path_enable,
  input  logic [2*NUM_PATHS-1:0]            cfg_path_prio,
  input  logic [4*NUM_PATHS-1:0]            cfg_path_weight,
  input  logic [POOL_CREDIT_W-1:0]          cfg_pool_alloc,
  input  logic                              framer_ready,

  input  logic [NUM_PATHS-1:0]              next0_valid,
  input  logic [3*NUM_PATHS-1:0]            next0_cost,
  input  logic [NUM_PATHS-1:0]              next1_valid,
  input  logic [3*NUM_PATHS-1:0]            next1_cost,
  input  logic [3*NUM_PATHS-1:0]            head_cost,
  input  logic [BLOCK_W*NUM_PATHS-1:0]      head_block,
  input  logic [NUM_PATHS-1:0]              flush_take,

  input  logic [DED_CREDIT_W*NUM_PATHS-1:0] ded_count,
  input  logic [POOL_CREDIT_W-1:0]          pool_count,
  input  logic                              pool_loaded,

  input  logic                              pathq_wake,
  input  logic                              credit_wake,
  input  logic                              regs_wake,

  output logic [NUM_PATHS-1:0]              pick_grant,
  output logic [NUM_PATHS-1:0]              pick_from_pool,
  output logic [4:0]                        pool_spend,
  output logic [NUM_PATHS-1:0]              picked_last,

  output logic                              pick_valid,
  output logic [PATH_W-1:0]                 pick_path,
  output logic [BLOCK_W-1:0]                pick_block,

  output logic                              res_valid,
  output logic [PATH_W-1:0]                 res_path,
  output logic [NUM_PATHS-1:0]              res_owner,

  output logic                              sched_clk_en
);

  localparam int P = NUM_PATHS;
  localparam int GROUPS = 4;

  typedef logic [P-1:0] paths_t;

  function automatic paths_t lowest(input paths_t bits);
    return bits & (~bits + P'(1));
  endfunction

  function automatic paths_t from_lowest(input paths_t bits);
    return bits | (~bits + P'(1));
  endfunction

  function automatic logic [PATH_W-1:0] encode(input paths_t bits);
    logic [PATH_W-1:0] index;
    index = '0;
    for (int p = 0; p < P; p++) begin
      if (bits[p]) begin
        index = index | PATH_W'(p);
      end
    end
    return index;
  endfunction

  // Clock enable for the scheduling core's gate
  always_ff @(posedge clk) begin
    sched_clk_en <= rst | pathq_wake | credit_wake | regs_wake;
  end

  // Eligibility register, for the next cycle
  logic [P-1:0] el_head0;
  logic [P-1:0] el_head1;
  logic [P-1:0] el_ded0;
  logic [P-1:0] el_ded01;
  logic [P-1:0] el_ded1;
  logic [4:0]   el_pool0 [P];
  logic [P-1:0] el_pool01;
  logic [P-1:0] el_pool1;

  // One entry for every sum of two 3-bit costs, so no index passes the end,
  // whatever an empty head's cost field holds.
  logic [15:0]  pool_at_least;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      pool_at_least[j] = pool_count >= POOL_CREDIT_W'(j);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      el_head0 <= '0;
      el_head1 <= '0;
      el_ded0 <= '0;
      el_ded01 <= '0;
      el_ded1 <= '0;
      el_pool01 <= '0;
      el_pool1 <= '0;
      for (int p = 0; p < P; p++) begin
        el_pool0[p] <= '0;
      end
    end else begin
      for (int p = 0; p < P; p++) begin
        logic [DED_CREDIT_W-1:0] ded;
        logic [3:0]              cost0;
        logic [3:0]              cost1;
        ded = ded_count[DED_CREDIT_W*p +: DED_CREDIT_W];
        cost0 = {1'b0, next0_cost[3*p +: 3]};
        cost1 = {1'b0, next1_cost[3*p +: 3]};
        el_head0[p] <= next0_valid[p];
        el_head1[p] <= next1_valid[p];
        el_ded0[p] <= next0_valid[p] & (ded >= DED_CREDIT_W'(cost0));
        el_ded01[p] <= next1_valid[p] & (ded >= DED_CREDIT_W'(cost0 + cost1));
        el_ded1[p] <= next1_valid[p] & (ded >= DED_CREDIT_W'(cost1));
        for (int k = 0; k < 5; k++) begin
          el_pool0[p][k] <= next0_valid[p] & pool_at_least[cost0 + 4'(k)];
        end
        el_pool01[p] <= next1_valid[p] & pool_at_least[cost0 + cost1];
        el_pool1[p] <= next1_valid[p] & pool_at_least[cost1];
      end
    end
  end

  // Outcome of the last pick
  logic         last_from_pool;
  logic [4:0]   spend_last;
  logic [P-1:0] flushed_last;
  logic         res_spent;

  // Eligibility of this cycle
  logic [P-1:0] backlog;
  logic [P-1:0] ded_ok;
  logic [P-1:0] pool_ok;
  logic [P-1:0] pool_open;
  logic [P-1:0] ready;
  logic [P-1:0] eligible;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      if (picked_last[p]) begin
        backlog[p] = el_head1[p];
        ded_ok[p] = last_from_pool ? el_ded1[p] : el_ded01[p];
        pool_ok[p] = last_from_pool ? el_pool01[p] : el_pool1[p];
      end else begin
        backlog[p] = el_head0[p];
        ded_ok[p] = el_ded0[p];
        pool_ok[p] = |(el_pool0[p] & spend_last);
      end
      pool_open[p] = ~pool_loaded & ~res_spent & (~res_valid | res_owner[p]);
      ready[p] = cfg_path_enable[p] & backlog[p] & ~flushed_last[p];
      eligible[p] = framer_ready & ready[p] & (ded_ok[p] | (pool_ok[p] & pool_open[p]));
    end
  end

  // Round-robin state of each group: the positions from the turn holder up,
  // whether the holder keeps the turn, and its picks so far
  paths_t     rr_from [GROUPS];
  logic [3:0] rr_used [GROUPS];
  logic [GROUPS-1:0] rr_keep;

  paths_t     in_group [GROUPS];
  paths_t     rr_start [GROUPS];
  paths_t     turn [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < P; p++) begin
        in_group[g][p] = cfg_path_prio[2*p +: 2] == 2'(g);
      end
      turn[g] = rr_from[g] & ~(rr_from[g] << 1);
      rr_start[g] = rr_keep[g] ? rr_from[g] : (rr_from[g] << 1);
    end
  end

  // Pick: per group, the first eligible path from the turn, then the highest
  // group with one
  paths_t            group_pick [GROUPS];
  paths_t            group_from [GROUPS];
  logic [GROUPS-1:0] group_any;
  logic [1:0]        win;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      paths_t request;
      paths_t upper;
      request = eligible & in_group[g];
      upper = request & rr_start[g];
      if (|upper) begin
        group_pick[g] = lowest(upper);
        group_from[g] = from_lowest(upper);
      end else begin
        group_pick[g] = lowest(request);
        group_from[g] = from_lowest(request);
      end
      group_any[g] = |request;
    end
    win = 2'd0;
    for (int g = 1; g < GROUPS; g++) begin
      if (group_any[g]) begin
        win = 2'(g);
      end
    end
    pick_grant = group_any[win] ? group_pick[win] : '0;
  end

  always_comb begin
    pick_from_pool = ~ded_ok;
    for (int k = 1; k < 5; k++) begin
      logic [P-1:0] cost_is;
      for (int p = 0; p < P; p++) begin
        cost_is[p] = head_cost[3*p +: 3] == 3'(k);
      end
      pool_spend[k] = |(pick_grant & pick_from_pool & cost_is);
    end
    pool_spend[0] = ~(|pool_spend[4:1]);
  end

  // Weighted round-robin update, with the reload condition computed from
  // registers and only selected by the pick
  logic [3:0]        turn_weight [GROUPS];
  logic [GROUPS-1:0] keep_idle;
  logic [GROUPS-1:0] keep_next;
  logic [P-1:0]      weight_over_one;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      weight_over_one[p] = cfg_path_weight[4*p +: 4] > 4'd1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      turn_weight[g] = '0;
      for (int p = 0; p < P; p++) begin
        turn_weight[g] = turn_weight[g] | ({4{turn[g][p]}} & cfg_path_weight[4*p +: 4]);
      end
      if (turn_weight[g] == 4'd0) begin
        turn_weight[g] = 4'd1;
      end
      keep_idle[g] = rr_used[g] < turn_weight[g];
      keep_next[g] = rr_used[g] + 4'd1 < turn_weight[g];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int g = 0; g < GROUPS; g++) begin
        rr_from[g] <= P'(1) << (P - 1);
        rr_used[g] <= '0;
      end
      rr_keep <= '1;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_any[g] && win == 2'(g)) begin
          logic holder;
          holder = rr_keep[g] & (|(pick_grant & turn[g]));
          rr_from[g] <= group_from[g];
          rr_used[g] <= holder ? rr_used[g] + 4'd1 : 4'd1;
          rr_keep[g] <= holder ? keep_next[g] : |(pick_grant & weight_over_one);
        end else begin
          rr_keep[g] <= keep_idle[g];
        end
      end
    end
  end

  // Pool reservation, for the first backlogged path in pick order when it
  // lacks only pool credit
  paths_t            first_pick [GROUPS];
  logic [GROUPS-1:0] first_any;
  logic [1:0]        first_group;
  paths_t            first;
  paths_t            lacks;
  logic              first_lacks;
  logic [1:0]        owner_group;
  logic              holds;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      paths_t request;
      paths_t upper;
      request = ready & in_group[g];
      upper = request & rr_start[g];
      first_pick[g] = (|upper) ? lowest(upper) : lowest(request);
      first_any[g] = |request;
    end
    first_group = 2'd0;
    for (int g = 1; g < GROUPS; g++) begin
      if (first_any[g]) begin
        first_group = 2'(g);
      end
    end
    first = first_any[first_group] ? first_pick[first_group] : '0;
    for (int p = 0; p < P; p++) begin
      lacks[p] = ~ded_ok[p] & ~(pool_ok[p] & pool_open[p])
               & (POOL_CREDIT_W'(head_cost[3*p +: 3]) <= cfg_pool_alloc);
    end
    first_lacks = |(first & lacks);
    owner_group = '0;
    for (int p = 0; p < P; p++) begin
      owner_group = owner_group | ({2{res_owner[p]}} & cfg_path_prio[2*p +: 2]);
    end
    holds = res_valid & ~(|(pick_grant & res_owner)) & (|(res_owner & cfg_path_enable));
  end

  // In the cycle after the reserved path is picked, the next reservation is
  // not yet in force, so nobody spends the pool. Otherwise a path that lost
  // its place in pick order with that same pick could take the pool again.
  always_ff @(posedge gclk) begin
    if (rst) begin
      res_spent <= 1'b0;
    end else begin
      res_spent <= res_valid & (|(pick_grant & res_owner));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_owner <= '0;
    end else if (holds) begin
      if (first_lacks && !(|(first & res_owner)) && first_group > owner_group) begin
        res_owner <= first;
      end
    end else begin
      res_valid <= first_lacks;
      res_owner <= first_lacks ? first : '0;
    end
  end

  assign res_path = encode(res_owner);

  // Pick outputs and the outcome kept for the next cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      picked_last <= '0;
      last_from_pool <= 1'b0;
      spend_last <= 5'b00001;
      flushed_last <= '0;
    end else begin
      pick_valid <= |pick_grant;
      picked_last <= pick_grant;
      last_from_pool <= |(pick_grant & pick_from_pool);
      spend_last <= pool_spend;
      flushed_last <= flush_take;
    end
  end

  logic [BLOCK_W-1:0] picked_block;

  always_comb begin
    picked_block = '0;
    for (int p = 0; p < P; p++) begin
      picked_block = picked_block | ({BLOCK_W{pick_grant[p]}} & head_block[BLOCK_W*p +: BLOCK_W]);
    end
  end

  always_ff @(posedge gclk) begin
    if (|pick_grant) begin
      pick_path <= encode(pick_grant);
      pick_block <= picked_block;
    end
  end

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
      assert ($onehot0(pick_grant));
      assert ($onehot0(res_owner));
      assert (!res_valid || res_owner != '0);
      assert ((pick_grant & ~ready) == '0);
    end
  end
`endif

endmodule
