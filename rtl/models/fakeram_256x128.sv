// Simulation model of the fakeram_256x128 single-port SRAM macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [127:0] wd_in,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [127:0] memory [256];

  // A write cycle also reads, so rd_out gets the word as it was before the write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
