// Eight payload banks with the write crossbar, the read mux and the bank group clock
// enables. Word w of block b lives in bank (b + w) mod 8 at row {b, w div 8}, with banks
// 0 to 3 on gclk_bank0 and banks 4 to 7 on gclk_bank1. Each group's enable is registered
// a cycle ahead from the writers' FIFO contents and the framer's next read, and stays up
// for the cycle after a request so that the SRAM sees the access and its input register
// clears.
module txs_bufmgr
  import txs_pkg::*;
(
  input  logic                               clk,
  input  logic                               gclk_bank0,
  input  logic                               gclk_bank1,
  input  logic                               rst,

  input  logic [NUM_ADAPTERS-1:0]            wr_req,
  input  logic [NUM_ADAPTERS-1:0][2:0]       wr_bank,
  input  logic [NUM_ADAPTERS-1:0][7:0]       wr_row,
  input  logic [NUM_ADAPTERS-1:0][127:0]     wr_data,
  input  logic [NUM_ADAPTERS-1:0][1:0]       wr_group_next,
  output logic [NUM_ADAPTERS-1:0]            wr_grant,

  input  logic                               rd_valid,
  input  logic [2:0]                         rd_bank,
  input  logic [7:0]                         rd_row,
  input  logic [1:0]                         rd_group_next,
  input  logic [2:0]                         rd_sel,
  output logic [127:0]                       rd_data,

  output logic                               bank0_clk_en,
  output logic                               bank1_clk_en
);

  logic [NUM_BANKS-1:0][NUM_ADAPTERS-1:0] bank_request;
  logic [NUM_BANKS-1:0][NUM_ADAPTERS-1:0] bank_grant;
  logic [NUM_BANKS-1:0][127:0]            bank_read_data;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++)
        bank_request[bank][adapter] = wr_req[adapter] && wr_bank[adapter] == 3'(bank);
  end

  always_comb begin
    wr_grant = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      wr_grant = wr_grant | bank_grant[bank];
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic bank_clock;

    if (bank < NUM_BANKS / 2) begin : g_group0
      assign bank_clock = gclk_bank0;
    end else begin : g_group1
      assign bank_clock = gclk_bank1;
    end

    txs_bank u_bank (
      .gclk          (bank_clock),
      .rst           (rst),
      .write_request (bank_request[bank]),
      .write_row     (wr_row),
      .write_data    (wr_data),
      .write_grant   (bank_grant[bank]),
      .read_request  (rd_valid && rd_bank == 3'(bank)),
      .read_row      (rd_row),
      .read_data     (bank_read_data[bank])
    );
  end

  assign rd_data = bank_read_data[rd_sel];

  // bank group clock enables
  logic [1:0] group_next;

  always_comb begin
    group_next = rd_group_next;
    group_next[rd_bank[2]] = group_next[rd_bank[2]] | rd_valid;
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++)
      group_next = group_next | wr_group_next[adapter];
  end

  always_ff @(posedge clk) begin
    bank0_clk_en <= rst || group_next[0];
    bank1_clk_en <= rst || group_next[1];
  end

endmodule
