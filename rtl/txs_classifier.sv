// Classifies the four adapters' packets and admits them against the path ceilings.
// Each request's adapter and HopID are compared with every enabled path at once, and
// the lowest matching path wins. A match is admitted while its path is below the
// ceiling and fewer than four admitted packets of the path are missing from its block
// count. An admission is counted out in the cycle of its enq_valid, or when its
// packet is dropped, and path_full shows that enqueue a cycle later, so for one cycle
// a packet is in neither count and a path holds at most its ceiling plus four blocks.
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

  // The last cycle's admissions are held as one bit for each adapter and path and are
  // counted a cycle later, so nothing but an AND follows the HopID compare. Admission
  // reads the settled count plus those bits.
  logic [NUM_PATHS-1:0][2:0]              settled;
  logic [NUM_ADAPTERS-1:0][NUM_PATHS-1:0] admitted;
  logic [NUM_PATHS-1:0][2:0]              outstanding;

  always_comb begin
    for (int index = 0; index < NUM_PATHS; index++) begin
      outstanding[index] = settled[index];
      for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++)
        outstanding[index] = outstanding[index] + 3'(admitted[adapter][index]);
    end
  end

  // match every request against every path
  logic [NUM_ADAPTERS-1:0][NUM_PATHS-1:0] hit;
  logic [NUM_ADAPTERS-1:0][NUM_PATHS-1:0] first_hit;
  logic [NUM_ADAPTERS-1:0]                match;
  logic [NUM_ADAPTERS-1:0][PATH_W-1:0]    path;
  logic [NUM_ADAPTERS-1:0][10:0]          out_hopid;
  logic [NUM_ADAPTERS-1:0]                full;
  logic [NUM_ADAPTERS-1:0][2:0]           path_outstanding;

  // The first hit is a one-hot word, so the fields of the hit path are ORed together
  // rather than chosen through a chain of sixteen priority muxes.
  always_comb begin
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      for (int index = 0; index < NUM_PATHS; index++)
        hit[adapter][index] = cfg_path_enable[index]
                           && cfg_path_adapter[index] == 2'(adapter)
                           && cfg_path_in_hopid[index] == cls_hopid[adapter];
      path[adapter] = '0;
      out_hopid[adapter] = '0;
      full[adapter] = 1'b0;
      path_outstanding[adapter] = '0;
      for (int index = 0; index < NUM_PATHS; index++) begin
        logic [NUM_PATHS-1:0] lower;
        lower = hit[adapter] & ((NUM_PATHS'(1) << index) - NUM_PATHS'(1));
        first_hit[adapter][index] = hit[adapter][index] && lower == '0;
        path[adapter] = path[adapter] | (first_hit[adapter][index] ? PATH_W'(index) : '0);
        out_hopid[adapter] = out_hopid[adapter]
                           | (first_hit[adapter][index] ? cfg_path_out_hopid[index] : '0);
        full[adapter] = full[adapter] | (first_hit[adapter][index] && path_full[index]);
        path_outstanding[adapter] = path_outstanding[adapter]
                                  | (first_hit[adapter][index] ? outstanding[index] : '0);
      end
      match[adapter] = hit[adapter] != '0;
    end
  end

  // admission, lowest adapter first
  // Paths are compared as one-hot first hits rather than as encoded numbers, so no
  // encoder sits between the compare and the counts.
  logic [NUM_ADAPTERS-1:0] admit;

  always_comb begin
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      logic [2:0] ahead;
      ahead = path_outstanding[adapter];
      for (int other = 0; other < adapter; other++)
        if (cls_req[other] && (first_hit[other] & first_hit[adapter]) != '0)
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
        count = outstanding[index];
        for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++)
          if (cls_cancel[adapter] && cls_cancel_path[adapter] == PATH_W'(index))
            count = count - 3'd1;
        if (enq_valid && enq_path == PATH_W'(index))
          count = count - 3'd1;
        settled[index] <= count;
      end
      for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++)
        admitted[adapter] <= admit[adapter] ? first_hit[adapter] : '0;
    end
  end

endmodule
