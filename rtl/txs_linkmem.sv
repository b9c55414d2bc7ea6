// NEXT and DESC link memories, one entry per block
module txs_linkmem (
  input  logic        gclk_sched,

  input  logic        next_we,
  input  logic [6:0]  next_waddr,
  input  logic [63:0] next_wdata,
  input  logic        next_re,
  input  logic [6:0]  next_raddr,
  output logic [63:0] next_rdata,

  input  logic        desc_we,
  input  logic [6:0]  desc_waddr,
  input  logic [63:0] desc_wdata,
  input  logic        desc_re,
  input  logic [6:0]  desc_raddr,
  output logic [63:0] desc_rdata
);

  txs_sram_tp u_next (
    .read_clk      (gclk_sched),
    .read_enable   (next_re),
    .read_address  (next_raddr),
    .read_data     (next_rdata),
    .write_clk     (gclk_sched),
    .write_enable  (next_we),
    .write_address (next_waddr),
    .write_data    (next_wdata),
    .write_mask    ({64{1'b1}})
  );

  txs_sram_tp u_desc (
    .read_clk      (gclk_sched),
    .read_enable   (desc_re),
    .read_address  (desc_raddr),
    .read_data     (desc_rdata),
    .write_clk     (gclk_sched),
    .write_enable  (desc_we),
    .write_address (desc_waddr),
    .write_data    (desc_wdata),
    .write_mask    ({64{1'b1}})
  );

endmodule
