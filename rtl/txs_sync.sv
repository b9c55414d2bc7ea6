// Two-flop synchronizer
module txs_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic sync_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= 1'b0;
      q <= 1'b0;
    end else begin
      sync_meta <= d;
      q <= sync_meta;
    end
  end

endmodule
