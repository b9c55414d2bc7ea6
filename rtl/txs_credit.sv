// Credit counters. A grant is registered at the port, matched to its path by
// egress HopID in the next cycle, and added in the cycle after that, when the
// part the path owes the pool is taken from the debt register of that same
// cycle. The pick's spend applies in the same cycle as any grant. The pool
// takes its spend through a select among five precomputed values, so the
// pick reaches the pool register through a few gates only.
module txs_credit
  import txs_pkg::*;
(
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst,

  input  logic                                cr_valid,
  input  logic                                cr_pool,
  input  logic [10:0]                         cr_hopid,
  input  logic [7:0]                          cr_count,

  input  logic [11*NUM_PATHS-1:0]             cfg_path_out_hopid,

  input  logic [NUM_PATHS-1:0]                pick_grant,
  input  logic [NUM_PATHS-1:0]                pick_from_pool,
  input  logic [4:0]                          pool_spend,
  input  logic [3*NUM_PATHS-1:0]              head_cost,

  input  logic [NUM_PATHS-1:0]                ded_load,
  input  logic [DED_CREDIT_W-1:0]             ded_load_value,
  input  logic                                pool_load,
  input  logic [POOL_CREDIT_W-1:0]            pool_load_value,

  output logic [DED_CREDIT_W*NUM_PATHS-1:0]   ded_count,
  output logic [POOL_CREDIT_W*NUM_PATHS-1:0]  pool_debt,
  output logic [POOL_CREDIT_W-1:0]            pool_count,
  output logic                                pool_loaded,
  output logic                                credit_ovf,
  output logic                                grant_drop,

  output logic                                credit_wake
);

  localparam int DW = DED_CREDIT_W;
  localparam int PW = POOL_CREDIT_W;
  localparam logic [DW-1:0] DED_MAX = '1;
  localparam logic [PW-1:0] POOL_MAX = '1;

  // Input register, on the ungated clock
  logic        in_valid;
  logic        in_pool;
  logic [10:0] in_hopid;
  logic [7:0]  in_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cr_valid) begin
      in_pool <= cr_pool;
      in_hopid <= cr_hopid;
      in_count <= cr_count;
    end
  end

  // HopID decode: the lowest path with the egress HopID. A disabled path
  // still takes its grants, because it may owe the pool.
  logic [NUM_PATHS-1:0] match;
  logic [NUM_PATHS-1:0] match_first;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      match[p] = cfg_path_out_hopid[11*p +: 11] == in_hopid;
    end
    match_first = match & ~(match - NUM_PATHS'(1));
  end

  assign grant_drop = in_valid & ~in_pool & ~(|match);

  logic                 dec_valid;
  logic                 dec_pool;
  logic [NUM_PATHS-1:0] dec_hit;
  logic [7:0]           dec_count;

  always_ff @(posedge gclk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_pool <= 1'b0;
      dec_hit <= '0;
    end else begin
      dec_valid <= in_valid & (in_pool | (|match));
      dec_pool <= in_valid & in_pool;
      dec_hit <= in_valid & ~in_pool ? match_first : '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      dec_count <= in_count;
    end
  end

  assign credit_wake = cr_valid | in_valid | dec_valid;

  // Counters
  logic [DW-1:0] ded [NUM_PATHS];
  logic [PW-1:0] debt [NUM_PATHS];
  logic [PW-1:0] pool;

  // Granted path: repay its debt first, the rest goes to its dedicated counter
  logic [DW-1:0] ded_sel;
  logic [PW-1:0] debt_sel;
  logic [2:0]    cost_sel;
  logic          debt_short;
  logic [7:0]    repay;
  logic [DW+1:0] grant_ded_keep;
  logic [DW+1:0] grant_ded_spend;
  logic [PW:0]   grant_debt_keep;
  logic [PW:0]   grant_debt_spend;

  always_comb begin
    ded_sel = '0;
    debt_sel = '0;
    cost_sel = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      ded_sel = ded_sel | ({DW{dec_hit[p]}} & ded[p]);
      debt_sel = debt_sel | ({PW{dec_hit[p]}} & debt[p]);
      cost_sel = cost_sel | ({3{dec_hit[p]}} & head_cost[3*p +: 3]);
    end

    debt_short = debt_sel < PW'(dec_count);
    repay = debt_short ? debt_sel[7:0] : dec_count;

    // ded + count - debt when the debt is short of the grant, else ded alone
    if (debt_short) begin
      grant_ded_keep = (DW+2)'(ded_sel) + (DW+2)'(dec_count) - (DW+2)'(debt_sel[7:0]);
      grant_debt_keep = '0;
    end else begin
      grant_ded_keep = (DW+2)'(ded_sel);
      grant_debt_keep = (PW+1)'(debt_sel) - (PW+1)'(dec_count);
    end
    grant_ded_spend = grant_ded_keep - (DW+2)'(cost_sel);
    grant_debt_spend = grant_debt_keep + (PW+1)'(cost_sel);
  end

  // Pool: add the grant or repayment, then take the pick's spend. Each
  // candidate is saturated before the spend selects it.
  logic [7:0]    pool_add;
  logic [PW-1:0] pool_less [5];
  logic [4:0]    pool_over;

  always_comb begin
    pool_add = '0;
    if (dec_pool) begin
      pool_add = dec_count;
    end else if (|dec_hit) begin
      pool_add = repay;
    end
    for (int k = 0; k < 5; k++) begin
      logic [PW:0] sum;
      sum = (PW+1)'(pool) - (PW+1)'(k) + (PW+1)'(pool_add);
      pool_over[k] = sum > (PW+1)'(POOL_MAX);
      pool_less[k] = pool_over[k] ? POOL_MAX : sum[PW-1:0];
    end
  end

  // Next counter values: both outcomes of the pick are formed first, and the
  // pick only selects between them
  logic [DW-1:0] ded_next [NUM_PATHS];
  logic [PW-1:0] debt_next [NUM_PATHS];
  logic [PW-1:0] pool_next;
  logic          overflow;

  always_comb begin
    overflow = 1'b0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      logic [DW+1:0] ded_keep;
      logic [DW+1:0] ded_spend;
      logic [PW-1:0] debt_keep;
      logic [PW:0]   debt_spend;
      logic          ded_keep_over;
      logic          ded_spend_over;
      logic          debt_spend_over;
      logic          spend_ded;
      logic          spend_pool;
      if (dec_hit[p]) begin
        ded_keep = grant_ded_keep;
        ded_spend = grant_ded_spend;
        debt_keep = grant_debt_keep[PW-1:0];
        debt_spend = grant_debt_spend;
      end else begin
        ded_keep = (DW+2)'(ded[p]);
        ded_spend = (DW+2)'(ded[p]) - (DW+2)'(head_cost[3*p +: 3]);
        debt_keep = debt[p];
        debt_spend = (PW+1)'(debt[p]) + (PW+1)'(head_cost[3*p +: 3]);
      end
      ded_keep_over = ded_keep > (DW+2)'(DED_MAX);
      ded_spend_over = ded_spend > (DW+2)'(DED_MAX);
      debt_spend_over = debt_spend > (PW+1)'(POOL_MAX);

      spend_ded = pick_grant[p] & ~pick_from_pool[p];
      spend_pool = pick_grant[p] & pick_from_pool[p];
      if (ded_load[p]) begin
        ded_next[p] = ded_load_value;
      end else if (spend_ded) begin
        ded_next[p] = ded_spend_over ? DED_MAX : ded_spend[DW-1:0];
        overflow = overflow | ded_spend_over;
      end else begin
        ded_next[p] = ded_keep_over ? DED_MAX : ded_keep[DW-1:0];
        overflow = overflow | ded_keep_over;
      end
      if (spend_pool) begin
        debt_next[p] = debt_spend_over ? POOL_MAX : debt_spend[PW-1:0];
        overflow = overflow | debt_spend_over;
      end else begin
        debt_next[p] = debt_keep;
      end
    end

    pool_next = '0;
    for (int k = 0; k < 5; k++) begin
      pool_next = pool_next | ({PW{pool_spend[k]}} & pool_less[k]);
    end
    if (pool_load) begin
      pool_next = pool_load_value;
    end else begin
      overflow = overflow | (|(pool_spend & pool_over));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        ded[p] <= '0;
        debt[p] <= '0;
      end
      pool <= '0;
      pool_loaded <= 1'b0;
      credit_ovf <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        ded[p] <= ded_next[p];
        debt[p] <= debt_next[p];
      end
      pool <= pool_next;
      pool_loaded <= pool_load;
      credit_ovf <= overflow;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      ded_count[DW*p +: DW] = ded[p];
      pool_debt[PW*p +: PW] = debt[p];
    end
  end

  assign pool_count = pool;

  // Checks: no counter goes below zero, so no credit is spent twice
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
      assert ($onehot(pool_spend));
      for (int k = 1; k < 5; k++) begin
        assert (!pool_spend[k] || pool >= PW'(k));
      end
      for (int p = 0; p < NUM_PATHS; p++) begin
        assert (!(pick_grant[p] && !pick_from_pool[p]) || ded[p] >= DW'(head_cost[3*p +: 3]));
      end
    end
  end
`endif

endmodule
