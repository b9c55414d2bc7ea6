// Classifies the four adapters' packets and admits them against the path ceilings.
// Each request's adapter and HopID are compared with every enabled path at once, and
// the lowest matching path wins. A match is admitted while its path is below the
// ceiling and fewer than four admitted packets of the path are missing from its block
// count, so a path holds at most its ceiling plus three blocks. An admission is
// counted out in the cycle of its enq_valid, since path_full includes that enqueue from
// the next cycle, or when its packet is dropped.
module txs_classifier
  import txs_pkg::*;
(
  input  logic                                  gclk_ingress,
  input  logic                                  rst,

  input  logic [NUM_PATHS-1:0]                  cfg_path_enable,
  input  logic [NUM_PATHS-1:0][1:0]             cfg_path_adapter,
  input  logic [NUM_PATHS-1:0][10:0]            cfg_path_in_hopid,
  input  logic [NUM_PATHS-1:0][10:0]            cfg_path_out_hopid,
  input  logic [NUM_PATHS-1:0]                  path_full,

  input  logic [NUM_ADAPTERS-1:0]               cls_req,
  input  logic [NUM_ADAPTERS-1:0][10:0]         cls_hopid,
  output logic [NUM_ADAPTERS-1:0]               cls_match,
  output logic [NUM_ADAPTERS-1:0]               cls_admit,
  output logic [NUM_ADAPTERS-1:0][PATH_W-1:0]   cls_path,
  output logic [NUM_ADAPTERS-1:0][10:0]         cls_out_hopid,

  input  logic [NUM_ADAPTERS-1:0]               cls_cancel,
  input  logic [NUM_ADAPTERS-1:0][PATH_W-1:0]   cls_cancel_path,
  input  logic                                  enq_valid,
  input  logic [PATH_W-1:0]                     enq_path
);

  localparam int ADMIT_LIMIT = 4;

  // Admissions are added to the count a cycle late, so the update does not follow the
  // HopID compare. Admission reads the sum of the settled count and the last cycle's.
  logic [NUM_PATHS-1:0][2:0] settled;
  logic [NUM_PATHS-1:0][2:0] admitted;
  logic [NUM_PATHS-1:0][2:0] outstanding;

  always_comb begin
    for (int index = 0; index < NUM_PATHS; index++)
      outstanding[index] = settled[index] + admitted[index];
  end

  // match every request against every path
  logic [NUM_ADAPTERS-1:0][NUM_PATHS-1:0] hit;
  logic [NUM_ADAPTERS-1:0][NUM_PATHS-1:0] first_hit;
  logic [NUM_ADAPTERS-1:0]                match;
  logic [NUM_ADAPTERS-1:0][PATH_W-1:0]    path;
  logic [NUM_ADAPTERS-1:0][10:0]          out_hopid;
  logic [NUM_ADAPTERS-1:0]                full;
  logic [NUM_ADAPTERS-1:0][2:0]           path_outstanding;

  always_comb begin
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      logic lower_hit;
      lower_hit = 1'b0;
      path[adapter] = '0;
      out_hopid[adapter] = '0;
      full[adapter] = 1'b0;
      path_outstanding[adapter] = '0;
      for (int index = 0; index < NUM_PATHS; index++) begin
        hit[adapter][index] = cfg_path_enable[index]
                           && cfg_path_adapter[index] == 2'(adapter)
                           && cfg_path_in_hopid[index] == cls_hopid[adapter];
        first_hit[adapter][index] = hit[adapter][index] && !lower_hit;
        lower_hit = lower_hit || hit[adapter][index];
        if (first_hit[adapter][index]) begin
          path[adapter] = PATH_W'(index);
          out_hopid[adapter] = cfg_path_out_hopid[index];
          full[adapter] = path_full[index];
          path_outstanding[adapter] = outstanding[index];
        end
      end
      match[adapter] = lower_hit;
    end
  end

  // admission, lowest adapter first
  logic [NUM_ADAPTERS-1:0] admit;

  always_comb begin
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      logic [2:0] ahead;
      ahead = path_outstanding[adapter];
      for (int other = 0; other < adapter; other++)
        if (cls_req[other] && match[other] && path[other] == path[adapter])
          ahead = ahead + 3'd1;
      admit[adapter] = cls_req[adapter] && match[adapter] && !full[adapter]
                    && ahead < 3'(ADMIT_LIMIT);
    end
  end

  always_ff @(posedge gclk_ingress) begin
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      if (rst) begin
        cls_match[adapter] <= 1'b0;
        cls_admit[adapter] <= 1'b0;
      end else if (cls_req[adapter]) begin
        cls_match[adapter] <= match[adapter];
        cls_admit[adapter] <= admit[adapter];
      end
      if (cls_req[adapter]) begin
        cls_path[adapter] <= path[adapter];
        cls_out_hopid[adapter] <= out_hopid[adapter];
      end
    end
  end

  // admissions not yet counted
  always_ff @(posedge gclk_ingress) begin
    if (rst) begin
      settled <= '0;
      admitted <= '0;
    end else begin
      for (int index = 0; index < NUM_PATHS; index++) begin
        logic [2:0] count;
        logic [2:0] fresh;
        count = outstanding[index];
        fresh = '0;
        for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
          if (admit[adapter] && path[adapter] == PATH_W'(index))
            fresh = fresh + 3'd1;
          if (cls_cancel[adapter] && cls_cancel_path[adapter] == PATH_W'(index))
            count = count - 3'd1;
        end
        if (enq_valid && enq_path == PATH_W'(index))
          count = count - 3'd1;
        settled[index] <= count;
        admitted[index] <= fresh;
      end
    end
  end

endmodule
