// Enqueues completed packets one a cycle, oldest first, and writes their DESC entries.
// An age matrix keeps the adapters' offers in the order they appeared, with offers that
// appear together in adapter order. The descriptor is written in the cycle a packet is
// chosen and enq_valid follows in the next, and the unit also holds the ingress clock
// enable.
module txs_enqueue
  import txs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  gclk_ingress,
  input  logic                                  rst,

  input  logic [NUM_ADAPTERS-1:0]               cmp_req,
  input  logic [NUM_ADAPTERS-1:0]               cmp_waiting_next,
  input  logic [NUM_ADAPTERS-1:0][PATH_W-1:0]   cmp_path,
  input  logic [NUM_ADAPTERS-1:0][BLOCK_W-1:0]  cmp_block,
  input  logic [NUM_ADAPTERS-1:0][2:0]          cmp_cost,
  input  logic [NUM_ADAPTERS-1:0][8:0]          cmp_len,
  input  logic [NUM_ADAPTERS-1:0][10:0]         cmp_hopid,
  input  logic [NUM_ADAPTERS-1:0][3:0]          cmp_pdf,
  output logic [NUM_ADAPTERS-1:0]               cmp_ack,

  output logic                                  enq_valid,
  output logic [PATH_W-1:0]                     enq_path,
  output logic [BLOCK_W-1:0]                    enq_block,
  output logic [2:0]                            enq_cost,

  output logic                                  desc_we,
  output logic [6:0]                            desc_waddr,
  output logic [63:0]                           desc_wdata,
  output logic                                  desc_write_next,

  input  logic [NUM_ADAPTERS-1:0]               ingress_active_next,
  input  logic [NUM_ADAPTERS-1:0]               alloc_valid_next,
  output logic                                  ingress_clk_en
);

  // age matrix, row older than column
  // An offer enters the matrix in the cycle after it appears, and until then it counts
  // as younger than every offer already there.
  logic [NUM_ADAPTERS-1:0][NUM_ADAPTERS-1:0] older;
  logic [NUM_ADAPTERS-1:0]                   seen;
  logic [NUM_ADAPTERS-1:0]                   fresh;

  assign fresh = cmp_req & ~seen;

  always_ff @(posedge gclk_ingress) begin
    if (rst)
      seen <= '0;
    else
      seen <= cmp_req & ~cmp_ack;
    for (int i = 0; i < NUM_ADAPTERS; i++)
      for (int j = 0; j < NUM_ADAPTERS; j++)
        if (i != j && (fresh[i] || fresh[j]))
          older[i][j] <= fresh[j] && (seen[i] || (fresh[i] && i < j));
  end

  always_comb begin
    for (int j = 0; j < NUM_ADAPTERS; j++) begin
      logic blocked;
      blocked = 1'b0;
      for (int i = 0; i < NUM_ADAPTERS; i++) begin
        if (i != j && cmp_req[i]) begin
          if (seen[i] && seen[j])
            blocked = blocked || older[i][j];
          else
            blocked = blocked || seen[i] || (fresh[i] && fresh[j] && i < j);
        end
      end
      cmp_ack[j] = cmp_req[j] && !blocked;
    end
  end

  // chosen packet
  logic [PATH_W-1:0]  chosen_path;
  logic [BLOCK_W-1:0] chosen_block;
  logic [2:0]         chosen_cost;
  logic [8:0]         chosen_len;
  logic [10:0]        chosen_hopid;
  logic [3:0]         chosen_pdf;

  always_comb begin
    chosen_path = '0;
    chosen_block = '0;
    chosen_cost = '0;
    chosen_len = '0;
    chosen_hopid = '0;
    chosen_pdf = '0;
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      if (cmp_ack[adapter]) begin
        chosen_path = cmp_path[adapter];
        chosen_block = cmp_block[adapter];
        chosen_cost = cmp_cost[adapter];
        chosen_len = cmp_len[adapter];
        chosen_hopid = cmp_hopid[adapter];
        chosen_pdf = cmp_pdf[adapter];
      end
    end
  end

  assign desc_we = cmp_ack != '0;
  assign desc_waddr = chosen_block;
  assign desc_wdata = {40'd0, chosen_pdf, chosen_hopid, chosen_len};
  assign desc_write_next = cmp_waiting_next != '0;

  always_ff @(posedge gclk_ingress) begin
    if (rst)
      enq_valid <= 1'b0;
    else
      enq_valid <= desc_we;
    if (desc_we) begin
      enq_path <= chosen_path;
      enq_block <= chosen_block;
      enq_cost <= chosen_cost;
    end
  end

  always_ff @(posedge clk) begin
    ingress_clk_en <= rst
                   || ingress_active_next != '0
                   || alloc_valid_next != '0
                   || desc_we;
  end

endmodule
