// One payload bank with its arbitration and registered SRAM inputs. A read always wins,
// so the framer sees a fixed latency, and writers take turns from a rotating pointer.
// The winner's row and word reach the SRAM one cycle later, and read data appears in
// the cycle after that.
module txs_bank
  import txs_pkg::*;
(
  input  logic                               gclk,
  input  logic                               rst,

  input  logic [NUM_ADAPTERS-1:0]            write_request,
  input  logic [NUM_ADAPTERS-1:0][7:0]       write_row,
  input  logic [NUM_ADAPTERS-1:0][127:0]     write_data,
  output logic [NUM_ADAPTERS-1:0]            write_grant,

  input  logic                               read_request,
  input  logic [7:0]                         read_row,
  output logic [127:0]                       read_data
);

  localparam int ADAPTER_W = $clog2(NUM_ADAPTERS);

  logic [ADAPTER_W-1:0] turn;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [127:0]         sram_data;

  // writer arbitration
  logic [NUM_ADAPTERS-1:0] write_choice;

  always_comb begin
    write_choice = '0;
    for (int offset = 0; offset < NUM_ADAPTERS; offset++) begin
      logic [ADAPTER_W-1:0] candidate;
      candidate = turn + ADAPTER_W'(offset);
      if (write_choice == '0 && write_request[candidate])
        write_choice[candidate] = 1'b1;
    end
    write_grant = read_request ? '0 : write_choice;
  end

  logic [ADAPTER_W-1:0] winner;
  logic [7:0]           winner_row;
  logic [127:0]         winner_data;

  always_comb begin
    winner = '0;
    winner_row = '0;
    winner_data = '0;
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      if (write_choice[adapter]) begin
        winner = ADAPTER_W'(adapter);
        winner_row = write_row[adapter];
        winner_data = write_data[adapter];
      end
    end
  end

  // SRAM input registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      turn <= '0;
    end else begin
      sram_enable <= read_request || write_grant != '0;
      sram_write <= write_grant != '0;
      if (write_grant != '0)
        turn <= winner + 1'b1;
    end
  end

  // The data register takes the writers' choice in every cycle, whether or not a read
  // wins the bank, so its 128 muxes wait neither for the read nor for an enable. It is
  // written into the SRAM only after a write grant.
  always_ff @(posedge gclk) begin
    if (read_request)
      sram_address <= read_row;
    else if (write_grant != '0)
      sram_address <= winner_row;
    sram_data <= winner_data;
  end

  txs_sram_sp u_sram (
    .clk          (gclk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_data),
    .read_data    (read_data)
  );

endmodule
