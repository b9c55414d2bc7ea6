// Core side of the ring register map. A request from the ring node is
// performed in the cycle after its synchronized request is seen with the
// acknowledge low: a write is applied whole in that one cycle, and the read
// data and status are loaded into response registers that have no reset.
// The acknowledge then stays high until the request falls.
module txs_regs
  import txs_pkg::*;
(
  input  logic                            clk,
  input  logic                            gclk,
  input  logic                            rst,

  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [15:0]                     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                     reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            reg_ack,
  output logic [31:0]                     reg_rdata,
  output logic [1:0]                      reg_status,

  output logic [NUM_PATHS-1:0]            cfg_path_enable,
  output logic [NUM_PATHS-1:0]            cfg_path_flush,
  output logic [2*NUM_PATHS-1:0]          cfg_path_adapter,
  output logic [2*NUM_PATHS-1:0]          cfg_path_prio,
  output logic [4*NUM_PATHS-1:0]          cfg_path_weight,
  output logic [7*NUM_PATHS-1:0]          cfg_path_ceiling,
  output logic [11*NUM_PATHS-1:0]         cfg_path_in_hopid,
  output logic [11*NUM_PATHS-1:0]         cfg_path_out_hopid,
  output logic [POOL_CREDIT_W-1:0]        cfg_pool_alloc,

  input  logic [3:0]                      drop_inc,
  input  logic [3:0]                      len_err_inc,
  input  logic [7:0]                      free_blocks,

  input  logic [8*NUM_PATHS-1:0]          path_blocks,
  input  logic [DED_CREDIT_W*NUM_PATHS-1:0] ded_count,
  input  logic [POOL_CREDIT_W*NUM_PATHS-1:0] pool_debt,
  input  logic [POOL_CREDIT_W-1:0]        pool_count,
  input  logic                            credit_ovf,
  input  logic                            grant_drop,
  input  logic                            res_valid,
  input  logic [PATH_W-1:0]               res_path,
  input  logic [NUM_PATHS-1:0]            res_owner,

  output logic [NUM_PATHS-1:0]            ded_load,
  output logic [DED_CREDIT_W-1:0]         ded_load_value,
  output logic                            pool_load,
  output logic [POOL_CREDIT_W-1:0]        pool_load_value,

  output logic                            regs_wake
);

  localparam logic [1:0] STATUS_OK = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;
  localparam logic [23:0] ID_CODE = 24'h545853;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_POOL_ALLOC = 12'h001;
  localparam logic [11:0] ADDR_POOL_COUNT = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_FREE_BLOCKS = 12'h004;
  localparam logic [11:0] ADDR_GRANT_DROP = 12'h005;

  // Request crossing
  logic req_seen;
  logic perform;

  txs_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (reg_req),
    .q   (req_seen)
  );

  assign perform = req_seen & ~reg_ack;

  // Counter pulses, registered on the ungated clock
  logic [3:0] drop_hit;
  logic [3:0] len_err_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_hit <= '0;
      len_err_hit <= '0;
    end else begin
      drop_hit <= drop_inc;
      len_err_hit <= len_err_inc;
    end
  end

  assign regs_wake = (req_seen ^ reg_ack) | (|drop_inc) | (|len_err_inc);

  // Address decode
  logic                 global_space;
  logic                 path_space;
  logic [7:0]           path_index;
  logic [1:0]           path_offset;
  logic [NUM_PATHS-1:0] path_hit;

  assign global_space = reg_addr[15:12] == 4'h0;
  assign path_space = (reg_addr[15:12] == 4'h1) & (reg_addr[3:2] == 2'b00);
  assign path_index = reg_addr[11:4];
  assign path_offset = reg_addr[1:0];

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      path_hit[p] = path_space & (path_index == 8'(p));
    end
  end

  // Configuration and status registers
  logic [15:0] drop_count [4];
  logic [15:0] len_err_count [4];
  logic [15:0] grant_drop_count;
  logic        credit_ovf_flag;

  logic [NUM_PATHS-1:0] path_empty;
  logic [NUM_PATHS-1:0] path_locked;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      path_empty[p] = path_blocks[8*p +: 8] == 8'd0;
      path_locked[p] = cfg_path_enable[p] | ~path_empty[p];
    end
  end

  // Read data and acceptance
  logic [31:0] read_word;
  logic        accepted;
  logic        read_clear_grant;
  logic [3:0]  read_clear_drop;
  logic [3:0]  read_clear_len;

  always_comb begin
    read_word = 32'd0;
    accepted = 1'b0;
    if (global_space) begin
      case (reg_addr[11:0])
        ADDR_ID: begin
          read_word = {ID_CODE, 8'(NUM_PATHS)};
          accepted = ~reg_write;
        end
        ADDR_POOL_ALLOC: begin
          read_word = 32'(cfg_pool_alloc);
          accepted = 1'b1;
        end
        ADDR_POOL_COUNT: begin
          read_word = 32'(pool_count);
          accepted = 1'b1;
        end
        ADDR_STATUS: begin
          read_word[0] = credit_ovf_flag;
          read_word[1] = res_valid;
          read_word[14:8] = 7'(res_path);
          accepted = 1'b1;
        end
        ADDR_FREE_BLOCKS: begin
          read_word = 32'(free_blocks);
          accepted = ~reg_write;
        end
        ADDR_GRANT_DROP: begin
          read_word = 32'(grant_drop_count);
          accepted = ~reg_write;
        end
        12'h008, 12'h009, 12'h00A, 12'h00B: begin
          read_word = 32'(drop_count[reg_addr[1:0]]);
          accepted = ~reg_write;
        end
        12'h00C, 12'h00D, 12'h00E, 12'h00F: begin
          read_word = 32'(len_err_count[reg_addr[1:0]]);
          accepted = ~reg_write;
        end
        default: begin
          read_word = 32'd0;
          accepted = 1'b0;
        end
      endcase
    end
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (path_hit[p]) begin
        case (path_offset)
          2'd0: begin
            read_word[0] = cfg_path_enable[p];
            read_word[1] = cfg_path_flush[p];
            read_word[3:2] = cfg_path_adapter[2*p +: 2];
            read_word[5:4] = cfg_path_prio[2*p +: 2];
            read_word[11:8] = cfg_path_weight[4*p +: 4];
            read_word[22:16] = cfg_path_ceiling[7*p +: 7];
            accepted = ~reg_write;
            if (reg_write) begin
              accepted = ~(reg_wdata[0] & reg_wdata[1]);
              if (path_locked[p] && reg_wdata[3:2] != cfg_path_adapter[2*p +: 2]) begin
                accepted = 1'b0;
              end
            end
          end
          2'd1: begin
            read_word[10:0] = cfg_path_in_hopid[11*p +: 11];
            read_word[26:16] = cfg_path_out_hopid[11*p +: 11];
            accepted = ~reg_write | ~path_locked[p];
          end
          2'd2: begin
            read_word[DED_CREDIT_W-1:0] = ded_count[DED_CREDIT_W*p +: DED_CREDIT_W];
            accepted = ~reg_write | ~path_locked[p];
          end
          default: begin
            read_word[7:0] = path_blocks[8*p +: 8];
            read_word[8] = path_empty[p];
            read_word[9] = res_owner[p];
            read_word[27:16] = pool_debt[POOL_CREDIT_W*p +: POOL_CREDIT_W];
            accepted = ~reg_write;
          end
        endcase
      end
    end
  end

  // Write strobes
  logic write_now;
  logic read_now;

  assign write_now = perform & reg_write & accepted;
  assign read_now = perform & ~reg_write & accepted;

  assign read_clear_grant = read_now & global_space & (reg_addr[11:0] == ADDR_GRANT_DROP);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      read_clear_drop[a] = read_now & global_space & (reg_addr[11:0] == 12'h008 + 12'(a));
      read_clear_len[a] = read_now & global_space & (reg_addr[11:0] == 12'h00C + 12'(a));
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      ded_load[p] = write_now & path_hit[p] & (path_offset == 2'd2);
    end
  end

  assign ded_load_value = reg_wdata[DED_CREDIT_W-1:0];
  assign pool_load = write_now & global_space & (reg_addr[11:0] == ADDR_POOL_COUNT);
  assign pool_load_value = reg_wdata[POOL_CREDIT_W-1:0];

  // Handshake and response
  always_ff @(posedge gclk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else if (perform) begin
      reg_ack <= 1'b1;
    end else if (!req_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // No reset here, so a core reset never turns a finished read into zero data
  // with an OK status.
  always_ff @(posedge gclk) begin
    if (perform) begin
      reg_rdata <= reg_write ? 32'd0 : read_word;
      reg_status <= accepted ? STATUS_OK : STATUS_REFUSED;
    end
  end

  // Global configuration
  always_ff @(posedge gclk) begin
    if (rst) begin
      cfg_pool_alloc <= '0;
      credit_ovf_flag <= 1'b0;
    end else begin
      if (write_now && global_space && reg_addr[11:0] == ADDR_POOL_ALLOC) begin
        cfg_pool_alloc <= reg_wdata[POOL_CREDIT_W-1:0];
      end
      if (credit_ovf) begin
        credit_ovf_flag <= 1'b1;
      end else if (write_now && global_space && reg_addr[11:0] == ADDR_STATUS && reg_wdata[0]) begin
        credit_ovf_flag <= 1'b0;
      end
    end
  end

  // Path configuration
  always_ff @(posedge gclk) begin
    if (rst) begin
      cfg_path_enable <= '0;
      cfg_path_flush <= '0;
      cfg_path_adapter <= '0;
      cfg_path_prio <= '0;
      cfg_path_weight <= '0;
      cfg_path_ceiling <= '0;
      cfg_path_in_hopid <= '0;
      cfg_path_out_hopid <= '0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (write_now && path_hit[p] && path_offset == 2'd0) begin
          cfg_path_enable[p] <= reg_wdata[0];
          cfg_path_flush[p] <= reg_wdata[1];
          cfg_path_adapter[2*p +: 2] <= reg_wdata[3:2];
          cfg_path_prio[2*p +: 2] <= reg_wdata[5:4];
          cfg_path_weight[4*p +: 4] <= reg_wdata[11:8];
          cfg_path_ceiling[7*p +: 7] <= reg_wdata[22:16];
        end
        if (write_now && path_hit[p] && path_offset == 2'd1) begin
          cfg_path_in_hopid[11*p +: 11] <= reg_wdata[10:0];
          cfg_path_out_hopid[11*p +: 11] <= reg_wdata[26:16];
        end
      end
    end
  end

  // Event counters, saturating and cleared when read. An event in the cycle of
  // the read is kept, so no event is lost to the clear.
  always_ff @(posedge gclk) begin
    if (rst) begin
      grant_drop_count <= '0;
      for (int a = 0; a < 4; a++) begin
        drop_count[a] <= '0;
        len_err_count[a] <= '0;
      end
    end else begin
      if (read_clear_grant) begin
        grant_drop_count <= 16'(grant_drop);
      end else if (grant_drop && grant_drop_count != 16'hFFFF) begin
        grant_drop_count <= grant_drop_count + 16'd1;
      end
      for (int a = 0; a < 4; a++) begin
        if (read_clear_drop[a]) begin
          drop_count[a] <= 16'(drop_hit[a]);
        end else if (drop_hit[a] && drop_count[a] != 16'hFFFF) begin
          drop_count[a] <= drop_count[a] + 16'd1;
        end
        if (read_clear_len[a]) begin
          len_err_count[a] <= 16'(len_err_hit[a]);
        end else if (len_err_hit[a] && len_err_count[a] != 16'hFFFF) begin
          len_err_count[a] <= len_err_count[a] + 16'd1;
        end
      end
    end
  end

endmodule
