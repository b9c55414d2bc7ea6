// Reset synchronizer, asynchronous active-low pin to synchronous active-high reset
module txs_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The kit's scan flops have no asynchronous clear, so the pin is sampled like
  // any other asynchronous input and the reset asserts two edges after it falls.
  logic sync_meta;

  always_ff @(posedge clk) begin
    sync_meta <= ~rst_n_async;
    rst <= sync_meta;
  end

endmodule
