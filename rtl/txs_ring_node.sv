// Register ring node. Every transaction is registered on arrival and leaves
// from the output register two ring_clk cycles later, with HOPS counted down.
// The transaction addressed to this node is held instead and handed to the
// core through a four-phase request and acknowledge handshake, then sent on
// with DONE set. While the core is in reset it is answered at once with status 2.
module txs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_HOLD,
    NODE_REQ,
    NODE_SEND
  } node_state_t;

  node_state_t state;
  logic        rx_valid;
  logic [63:0] rx_data;
  logic [1:0]  hold_status;
  logic        core_rst_n_seen;
  logic        ack_seen;
  logic        core_in_reset;

  // Crossings
  txs_sync u_core_rst_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_seen)
  );

  txs_sync u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (reg_ack),
    .q   (ack_seen)
  );

  assign core_in_reset = ~core_rst_n_seen;

  // Input register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      rx_data <= ring_in_data;
    end
  end

  // Decode
  logic [7:0]  rx_hops;
  logic        rx_done;
  logic        rx_target;
  logic        capture;
  logic        answer;
  logic        send_resp;
  logic [63:0] rx_forward;
  logic [63:0] resp_word;

  assign rx_hops = rx_data[63:56];
  assign rx_done = rx_data[54];
  assign rx_target = ~rx_done & (rx_hops == 8'd0);
  assign capture = rx_valid & rx_target & (state == NODE_IDLE) & ~core_in_reset;
  assign answer = (state == NODE_REQ) & (ack_seen | core_in_reset);
  assign send_resp = (state == NODE_SEND) & ~rx_valid;

  // A second transaction for this node while one is held can only come from a
  // faulty master. It is sent on as done but not performed (status 0).
  always_comb begin
    rx_forward = rx_data;
    if (!rx_target) begin
      if (!rx_done) begin
        rx_forward[63:56] = rx_hops - 8'd1;
      end
    end else begin
      rx_forward[54] = 1'b1;
      rx_forward[53:52] = core_in_reset ? STATUS_RESET : STATUS_NONE;
    end
  end

  assign resp_word = {8'd0, reg_write, 1'b1, hold_status, 4'd0, reg_addr, reg_wdata};

  // Output register. The synchronized reset also masks the valid at once, so
  // the port is idle from the edge after the reset takes effect.
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (rx_valid & ~capture) | send_resp;
    end
  end

  assign ring_out_valid = out_valid & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (rx_valid) begin
      ring_out_data <= rx_forward;
    end else if (send_resp) begin
      ring_out_data <= resp_word;
    end
  end

  // Handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= NODE_IDLE;
      reg_req <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (capture) begin
            state <= NODE_HOLD;
          end
        end
        NODE_HOLD: begin
          if (core_in_reset) begin
            state <= NODE_SEND;
          end else if (!ack_seen) begin
            state <= NODE_REQ;
            reg_req <= 1'b1;
          end
        end
        NODE_REQ: begin
          if (answer) begin
            state <= NODE_SEND;
            reg_req <= 1'b0;
          end
        end
        default: begin
          if (send_resp) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // Held transaction and its answer. These have no reset because the core may
  // still sample them for a short while after a ring reset drops the request.
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      reg_write <= rx_data[55];
      reg_addr <= rx_data[47:32];
      reg_wdata <= rx_data[31:0];
    end else if (answer && !core_in_reset && !reg_write) begin
      reg_wdata <= reg_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == NODE_HOLD && core_in_reset) begin
      hold_status <= STATUS_RESET;
    end else if (answer) begin
      hold_status <= core_in_reset ? STATUS_RESET : reg_status;
    end
  end

endmodule
