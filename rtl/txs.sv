// Murmanite-TXS top: clock roots, regional gates and the units of the datapath and scheduling core
module txs
  import txs_pkg::*;
(
  // clocks, resets and test
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // PCIe adapter ingress
  input  logic                   in_pcie_valid,
  output logic                   in_pcie_ready,
  input  logic [63:0]            in_pcie_data,
  input  logic                   in_pcie_last,
  input  logic [8:0]             in_pcie_len,
  input  logic [10:0]            in_pcie_hopid,
  input  logic [3:0]             in_pcie_pdf,

  // USB3 adapter ingress
  input  logic                   in_usb3_valid,
  output logic                   in_usb3_ready,
  input  logic [63:0]            in_usb3_data,
  input  logic                   in_usb3_last,
  input  logic [8:0]             in_usb3_len,
  input  logic [10:0]            in_usb3_hopid,
  input  logic [3:0]             in_usb3_pdf,

  // DisplayPort adapter ingress
  input  logic                   in_dp_valid,
  output logic                   in_dp_ready,
  input  logic [63:0]            in_dp_data,
  input  logic                   in_dp_last,
  input  logic [8:0]             in_dp_len,
  input  logic [10:0]            in_dp_hopid,
  input  logic [3:0]             in_dp_pdf,

  // host-interface DMA ingress
  input  logic                   in_dma_valid,
  output logic                   in_dma_ready,
  input  logic [63:0]            in_dma_data,
  input  logic                   in_dma_last,
  input  logic [8:0]             in_dma_len,
  input  logic [10:0]            in_dma_hopid,
  input  logic [3:0]             in_dma_pdf,

  // path room
  output logic [NUM_PATHS-1:0]   in_path_full,

  // egress to the logical layer
  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [127:0]           eg_data,
  output logic                   eg_sop,
  output logic                   eg_eop,
  output logic [3:0]             eg_bytes,

  // credit grants from the link partner
  input  logic                   cr_valid,
  input  logic                   cr_pool,
  input  logic [10:0]            cr_hopid,
  input  logic [7:0]             cr_count,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [63:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [63:0]            ring_out_data
);

  // clock roots and resets
  logic clk;
  logic clk_ring;
  logic rst;
  logic ring_rst;

  txs_clk_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  txs_clk_mux u_ring_clk_mux (
    .clk_func  (ring_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ring)
  );

  txs_rst_sync u_core_rst_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .rst         (rst)
  );

  txs_rst_sync u_ring_rst_sync (
    .clk         (clk_ring),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // regional clock gates
  logic gclk_ingress;
  logic gclk_bank0;
  logic gclk_bank1;
  logic gclk_sched;
  logic gclk_framer;
  logic ingress_clk_en;
  logic bank0_clk_en;
  logic bank1_clk_en;
  logic sched_clk_en;
  logic sched_region_req;
  logic framer_clk_en;

  txs_icg u_icg_ingress (
    .clk     (clk),
    .en      (ingress_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_ingress)
  );

  txs_icg u_icg_bank0 (
    .clk     (clk),
    .en      (bank0_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_bank0)
  );

  txs_icg u_icg_bank1 (
    .clk     (clk),
    .en      (bank1_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_bank1)
  );

  txs_icg u_icg_sched (
    .clk     (clk),
    .en      (sched_clk_en | sched_region_req),
    .scan_en (scan_en),
    .gclk    (gclk_sched)
  );

  txs_icg u_icg_framer (
    .clk     (clk),
    .en      (framer_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_framer)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // adapter ports as arrays, pcie first
  logic [NUM_ADAPTERS-1:0]         in_valid;
  logic [NUM_ADAPTERS-1:0]         in_ready;
  logic [NUM_ADAPTERS-1:0][63:0]   in_data;
  logic [NUM_ADAPTERS-1:0]         in_last;
  logic [NUM_ADAPTERS-1:0][8:0]    in_len;
  logic [NUM_ADAPTERS-1:0][10:0]   in_hopid;
  logic [NUM_ADAPTERS-1:0][3:0]    in_pdf;

  assign in_valid = {in_dma_valid, in_dp_valid, in_usb3_valid, in_pcie_valid};
  assign in_data = {in_dma_data, in_dp_data, in_usb3_data, in_pcie_data};
  assign in_last = {in_dma_last, in_dp_last, in_usb3_last, in_pcie_last};
  assign in_len = {in_dma_len, in_dp_len, in_usb3_len, in_pcie_len};
  assign in_hopid = {in_dma_hopid, in_dp_hopid, in_usb3_hopid, in_pcie_hopid};
  assign in_pdf = {in_dma_pdf, in_dp_pdf, in_usb3_pdf, in_pcie_pdf};
  assign in_pcie_ready = in_ready[0];
  assign in_usb3_ready = in_ready[1];
  assign in_dp_ready = in_ready[2];
  assign in_dma_ready = in_ready[3];

  // configuration
  logic [NUM_PATHS-1:0]            cfg_path_enable;
  logic [NUM_PATHS-1:0]            cfg_path_flush;
  logic [NUM_PATHS-1:0][1:0]       cfg_path_adapter;
  logic [NUM_PATHS-1:0][1:0]       cfg_path_prio;
  logic [NUM_PATHS-1:0][3:0]       cfg_path_weight;
  logic [NUM_PATHS-1:0][6:0]       cfg_path_ceiling;
  logic [NUM_PATHS-1:0][10:0]      cfg_path_in_hopid;
  logic [NUM_PATHS-1:0][10:0]      cfg_path_out_hopid;
  logic [POOL_CREDIT_W-1:0]        cfg_pool_alloc;

  // ingress to classifier, free list, banks and enqueue
  logic [NUM_ADAPTERS-1:0]              cls_req;
  logic [NUM_ADAPTERS-1:0]              cls_match;
  logic [NUM_ADAPTERS-1:0]              cls_admit;
  logic [NUM_ADAPTERS-1:0]              cls_cancel;
  logic [NUM_ADAPTERS-1:0][10:0]        cls_hopid;
  logic [NUM_ADAPTERS-1:0][10:0]        cls_out_hopid;
  logic [NUM_ADAPTERS-1:0][PATH_W-1:0]  cls_path;
  logic [NUM_ADAPTERS-1:0][PATH_W-1:0]  cls_cancel_path;
  logic [NUM_ADAPTERS-1:0]              alloc_valid;
  logic [NUM_ADAPTERS-1:0]              alloc_valid_next;
  logic [NUM_ADAPTERS-1:0][1:0]         spare_room;
  logic [NUM_ADAPTERS-1:0][1:0]         spare_room_next;
  logic [BLOCK_W-1:0]                   alloc_block;
  logic [NUM_ADAPTERS-1:0][2:0]         held_blocks;
  logic [NUM_ADAPTERS-1:0]              wr_req;
  logic [NUM_ADAPTERS-1:0]              wr_grant;
  logic [NUM_ADAPTERS-1:0][2:0]         wr_bank;
  logic [NUM_ADAPTERS-1:0][7:0]         wr_row;
  logic [NUM_ADAPTERS-1:0][127:0]       wr_data;
  logic [NUM_ADAPTERS-1:0][1:0]         wr_group_next;
  logic [NUM_ADAPTERS-1:0]              cmp_req;
  logic [NUM_ADAPTERS-1:0]              cmp_waiting_next;
  logic [NUM_ADAPTERS-1:0]              cmp_ack;
  logic [NUM_ADAPTERS-1:0]              active_next;
  logic [NUM_ADAPTERS-1:0][PATH_W-1:0]  cmp_path;
  logic [NUM_ADAPTERS-1:0][BLOCK_W-1:0] cmp_block;
  logic [NUM_ADAPTERS-1:0][2:0]         cmp_cost;
  logic [NUM_ADAPTERS-1:0][8:0]         cmp_len;
  logic [NUM_ADAPTERS-1:0][10:0]        cmp_hopid;
  logic [NUM_ADAPTERS-1:0][3:0]         cmp_pdf;
  logic [NUM_ADAPTERS-1:0]              drop_inc;
  logic [NUM_ADAPTERS-1:0]              len_err_inc;

  // enqueue, pick and release
  logic                 enq_valid;
  logic [PATH_W-1:0]    enq_path;
  logic [BLOCK_W-1:0]   enq_block;
  logic [2:0]           enq_cost;
  logic                 pick_valid;
  logic [PATH_W-1:0]    pick_path;
  logic [BLOCK_W-1:0]   pick_block;
  logic                 framer_ready;
  logic [NUM_PATHS-1:0] path_full;
  logic                 flush_rel_valid;
  logic [BLOCK_W-1:0]   flush_rel_block;
  logic                 rel_valid;
  logic                 rel_next;
  logic [BLOCK_W-1:0]   rel_block;
  logic [7:0]           free_blocks;

  // link memories
  logic        next_we;
  logic [6:0]  next_waddr;
  logic [63:0] next_wdata;
  logic        next_re;
  logic [6:0]  next_raddr;
  logic [63:0] next_rdata;
  logic        desc_we;
  logic [6:0]  desc_waddr;
  logic [63:0] desc_wdata;
  logic        desc_write_next;
  logic        desc_re;
  logic [6:0]  desc_raddr;
  logic [63:0] desc_rdata;

  // bank reads
  logic         rd_valid;
  logic [2:0]   rd_bank;
  logic [7:0]   rd_row;
  logic [1:0]   rd_group_next;
  logic [2:0]   rd_sel;
  logic [127:0] rd_data;

  assign in_path_full = path_full;

  // ingress, one per adapter
  for (genvar a = 0; a < NUM_ADAPTERS; a++) begin : g_ingress
    txs_ingress u_ingress (
      .clk              (clk),
      .gclk_ingress     (gclk_ingress),
      .rst              (rst),
      .in_valid         (in_valid[a]),
      .in_ready         (in_ready[a]),
      .in_data          (in_data[a]),
      .in_last          (in_last[a]),
      .in_len           (in_len[a]),
      .in_hopid         (in_hopid[a]),
      .in_pdf           (in_pdf[a]),
      .cls_req          (cls_req[a]),
      .cls_hopid        (cls_hopid[a]),
      .cls_match        (cls_match[a]),
      .cls_admit        (cls_admit[a]),
      .cls_path         (cls_path[a]),
      .cls_out_hopid    (cls_out_hopid[a]),
      .cls_cancel       (cls_cancel[a]),
      .cls_cancel_path  (cls_cancel_path[a]),
      .spare_room       (spare_room[a]),
      .spare_room_next  (spare_room_next[a]),
      .alloc_valid      (alloc_valid[a]),
      .alloc_block      (alloc_block),
      .held_blocks      (held_blocks[a]),
      .wr_req           (wr_req[a]),
      .wr_bank          (wr_bank[a]),
      .wr_row           (wr_row[a]),
      .wr_data          (wr_data[a]),
      .wr_group_next    (wr_group_next[a]),
      .wr_grant         (wr_grant[a]),
      .cmp_req          (cmp_req[a]),
      .cmp_waiting_next (cmp_waiting_next[a]),
      .cmp_path         (cmp_path[a]),
      .cmp_block        (cmp_block[a]),
      .cmp_cost         (cmp_cost[a]),
      .cmp_len          (cmp_len[a]),
      .cmp_hopid        (cmp_hopid[a]),
      .cmp_pdf          (cmp_pdf[a]),
      .cmp_ack          (cmp_ack[a]),
      .drop_inc         (drop_inc[a]),
      .len_err_inc      (len_err_inc[a]),
      .active_next      (active_next[a])
    );
  end

  txs_classifier u_classifier (
    .gclk_ingress       (gclk_ingress),
    .rst                (rst),
    .cfg_path_enable    (cfg_path_enable),
    .cfg_path_adapter   (cfg_path_adapter),
    .cfg_path_in_hopid  (cfg_path_in_hopid),
    .cfg_path_out_hopid (cfg_path_out_hopid),
    .path_full          (path_full),
    .cls_req            (cls_req),
    .cls_hopid          (cls_hopid),
    .cls_match          (cls_match),
    .cls_admit          (cls_admit),
    .cls_path           (cls_path),
    .cls_out_hopid      (cls_out_hopid),
    .cls_cancel         (cls_cancel),
    .cls_cancel_path    (cls_cancel_path),
    .enq_valid          (enq_valid),
    .enq_path           (enq_path)
  );

  txs_enqueue u_enqueue (
    .clk                 (clk),
    .gclk_ingress        (gclk_ingress),
    .rst                 (rst),
    .cmp_req             (cmp_req),
    .cmp_waiting_next    (cmp_waiting_next),
    .cmp_path            (cmp_path),
    .cmp_block           (cmp_block),
    .cmp_cost            (cmp_cost),
    .cmp_len             (cmp_len),
    .cmp_hopid           (cmp_hopid),
    .cmp_pdf             (cmp_pdf),
    .cmp_ack             (cmp_ack),
    .enq_valid           (enq_valid),
    .enq_path            (enq_path),
    .enq_block           (enq_block),
    .enq_cost            (enq_cost),
    .desc_we             (desc_we),
    .desc_waddr          (desc_waddr),
    .desc_wdata          (desc_wdata),
    .desc_write_next     (desc_write_next),
    .ingress_active_next (active_next),
    .alloc_valid_next    (alloc_valid_next),
    .ingress_clk_en      (ingress_clk_en)
  );

  txs_freelist u_freelist (
    .clk              (clk),
    .gclk_sched       (gclk_sched),
    .rst              (rst),
    .spare_room       (spare_room),
    .spare_room_next  (spare_room_next),
    .alloc_valid      (alloc_valid),
    .alloc_valid_next (alloc_valid_next),
    .alloc_block      (alloc_block),
    .held_blocks      (held_blocks),
    .rel_valid        (rel_valid),
    .rel_block        (rel_block),
    .rel_next         (rel_next),
    .flush_rel_valid  (flush_rel_valid),
    .flush_rel_block  (flush_rel_block),
    .desc_write_next  (desc_write_next),
    .free_blocks      (free_blocks),
    .sched_region_req (sched_region_req)
  );

  txs_bufmgr u_bufmgr (
    .clk           (clk),
    .gclk_bank0    (gclk_bank0),
    .gclk_bank1    (gclk_bank1),
    .rst           (rst),
    .wr_req        (wr_req),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_group_next (wr_group_next),
    .wr_grant      (wr_grant),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_group_next (rd_group_next),
    .rd_sel        (rd_sel),
    .rd_data       (rd_data),
    .bank0_clk_en  (bank0_clk_en),
    .bank1_clk_en  (bank1_clk_en)
  );

  txs_linkmem u_linkmem (
    .gclk_sched (gclk_sched),
    .next_we    (next_we),
    .next_waddr (next_waddr),
    .next_wdata (next_wdata),
    .next_re    (next_re),
    .next_raddr (next_raddr),
    .next_rdata (next_rdata),
    .desc_we    (desc_we),
    .desc_waddr (desc_waddr),
    .desc_wdata (desc_wdata),
    .desc_re    (desc_re),
    .desc_raddr (desc_raddr),
    .desc_rdata (desc_rdata)
  );

  txs_framer u_framer (
    .clk           (clk),
    .gclk_framer   (gclk_framer),
    .rst           (rst),
    .pick_valid    (pick_valid),
    .pick_block    (pick_block),
    .framer_ready  (framer_ready),
    .desc_re       (desc_re),
    .desc_raddr    (desc_raddr),
    .desc_rdata    (desc_rdata[23:0]),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_group_next (rd_group_next),
    .rd_sel        (rd_sel),
    .rd_data       (rd_data),
    .rel_valid     (rel_valid),
    .rel_block     (rel_block),
    .rel_next      (rel_next),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_bytes      (eg_bytes),
    .framer_clk_en (framer_clk_en)
  );

  // scheduling core
  logic [NUM_PATHS-1:0]                   pick_grant;
  logic [NUM_PATHS-1:0]                   pick_from_pool;
  logic [4:0]                             pool_spend;
  logic [NUM_PATHS-1:0]                   picked_last;
  logic [BLOCK_W*NUM_PATHS-1:0]           head_block;
  logic [3*NUM_PATHS-1:0]                 head_cost;
  logic [NUM_PATHS-1:0]                   next0_valid;
  logic [3*NUM_PATHS-1:0]                 next0_cost;
  logic [NUM_PATHS-1:0]                   next1_valid;
  logic [3*NUM_PATHS-1:0]                 next1_cost;
  logic [8*NUM_PATHS-1:0]                 path_blocks;
  logic [NUM_PATHS-1:0]                   flush_take;
  logic [DED_CREDIT_W*NUM_PATHS-1:0]      ded_count;
  logic [POOL_CREDIT_W*NUM_PATHS-1:0]     pool_debt;
  logic [POOL_CREDIT_W-1:0]               pool_count;
  logic                                   pool_loaded;
  logic                                   credit_ovf;
  logic                                   grant_drop;
  logic [NUM_PATHS-1:0]                   ded_load;
  logic [DED_CREDIT_W-1:0]                ded_load_value;
  logic                                   pool_load;
  logic [POOL_CREDIT_W-1:0]               pool_load_value;
  logic                                   res_valid;
  logic [PATH_W-1:0]                      res_path;
  logic [NUM_PATHS-1:0]                   res_owner;
  logic                                   pathq_wake;
  logic                                   credit_wake;
  logic                                   regs_wake;

  txs_pathq u_pathq (
    .clk              (clk),
    .gclk             (gclk_sched),
    .rst              (rst),
    .enq_valid        (enq_valid),
    .enq_path         (enq_path),
    .enq_block        (enq_block),
    .enq_cost         (enq_cost),
    .cfg_path_enable  (cfg_path_enable),
    .cfg_path_flush   (cfg_path_flush),
    .cfg_path_ceiling (cfg_path_ceiling),
    .pick_grant       (pick_grant),
    .picked_last      (picked_last),
    .next_we          (next_we),
    .next_waddr       (next_waddr),
    .next_wdata       (next_wdata),
    .next_re          (next_re),
    .next_raddr       (next_raddr),
    .next_rdata       (next_rdata),
    .head_block       (head_block),
    .head_cost        (head_cost),
    .next0_valid      (next0_valid),
    .next0_cost       (next0_cost),
    .next1_valid      (next1_valid),
    .next1_cost       (next1_cost),
    .path_full        (path_full),
    .path_blocks      (path_blocks),
    .flush_take       (flush_take),
    .flush_rel_valid  (flush_rel_valid),
    .flush_rel_block  (flush_rel_block),
    .pathq_wake       (pathq_wake)
  );

  txs_credit u_credit (
    .clk                (clk),
    .gclk               (gclk_sched),
    .rst                (rst),
    .cr_valid           (cr_valid),
    .cr_pool            (cr_pool),
    .cr_hopid           (cr_hopid),
    .cr_count           (cr_count),
    .cfg_path_out_hopid (cfg_path_out_hopid),
    .pick_grant         (pick_grant),
    .pick_from_pool     (pick_from_pool),
    .pool_spend         (pool_spend),
    .head_cost          (head_cost),
    .ded_load           (ded_load),
    .ded_load_value     (ded_load_value),
    .pool_load          (pool_load),
    .pool_load_value    (pool_load_value),
    .ded_count          (ded_count),
    .pool_debt          (pool_debt),
    .pool_count         (pool_count),
    .pool_loaded        (pool_loaded),
    .credit_ovf         (credit_ovf),
    .grant_drop         (grant_drop),
    .credit_wake        (credit_wake)
  );

  txs_sched u_sched (
    .clk             (clk),
    .gclk            (gclk_sched),
    .rst             (rst),
    .cfg_path_enable (cfg_path_enable),
    .cfg_path_prio   (cfg_path_prio),
    .cfg_path_weight (cfg_path_weight),
    .cfg_pool_alloc  (cfg_pool_alloc),
    .framer_ready    (framer_ready),
    .next0_valid     (next0_valid),
    .next0_cost      (next0_cost),
    .next1_valid     (next1_valid),
    .next1_cost      (next1_cost),
    .head_cost       (head_cost),
    .head_block      (head_block),
    .flush_take      (flush_take),
    .ded_count       (ded_count),
    .pool_count      (pool_count),
    .pool_loaded     (pool_loaded),
    .pathq_wake      (pathq_wake),
    .credit_wake     (credit_wake),
    .regs_wake       (regs_wake),
    .pick_grant      (pick_grant),
    .pick_from_pool  (pick_from_pool),
    .pool_spend      (pool_spend),
    .picked_last     (picked_last),
    .pick_valid      (pick_valid),
    .pick_path       (pick_path),
    .pick_block      (pick_block),
    .res_valid       (res_valid),
    .res_path        (res_path),
    .res_owner       (res_owner),
    .sched_clk_en    (sched_clk_en)
  );

  // register ring
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  txs_ring_node u_ring_node (
    .ring_clk       (clk_ring),
    .ring_rst       (ring_rst),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  txs_regs u_regs (
    .clk                (clk),
    .gclk               (gclk_sched),
    .rst                (rst),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_status         (reg_status),
    .cfg_path_enable    (cfg_path_enable),
    .cfg_path_flush     (cfg_path_flush),
    .cfg_path_adapter   (cfg_path_adapter),
    .cfg_path_prio      (cfg_path_prio),
    .cfg_path_weight    (cfg_path_weight),
    .cfg_path_ceiling   (cfg_path_ceiling),
    .cfg_path_in_hopid  (cfg_path_in_hopid),
    .cfg_path_out_hopid (cfg_path_out_hopid),
    .cfg_pool_alloc     (cfg_pool_alloc),
    .drop_inc           (drop_inc),
    .len_err_inc        (len_err_inc),
    .free_blocks        (free_blocks),
    .path_blocks        (path_blocks),
    .ded_count          (ded_count),
    .pool_debt          (pool_debt),
    .pool_count         (pool_count),
    .credit_ovf         (credit_ovf),
    .grant_drop         (grant_drop),
    .res_valid          (res_valid),
    .res_path           (res_path),
    .res_owner          (res_owner),
    .ded_load           (ded_load),
    .ded_load_value     (ded_load_value),
    .pool_load          (pool_load),
    .pool_load_value    (pool_load_value),
    .regs_wake          (regs_wake)
  );

  // Regional gate enables while idle
  // An enable must be low in a cycle whose region has no cause of work in the 32 cycles
  // before it and the 8 after it. The enable is read at each wrapper's en pin, so a fault
  // in any term of it shows, and it is judged 8 cycles late to see the cycles after it.
  // Scan shift counts as a cause, which keeps the check off for 40 cycles after it.
`ifndef SYNTHESIS
  localparam int GATES = 5;
  localparam int IDLE_BEFORE = 32;
  localparam int IDLE_AFTER = 8;

  logic gate_reset_held = 1'b0;
  logic gate_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    gate_reset_held <= rst;
    if (rst && gate_reset_held)
      gate_reset_seen <= 1'b1;
  end

  // causes of work
  logic cause_always;
  logic cause_beat;
  logic cause_egress;
  logic cause_grant;
  logic cause_ring;
  logic cause_queued;

  assign cause_always = !core_rst_n || rst || scan_en;
  assign cause_beat = in_valid != '0;
  assign cause_egress = eg_valid;
  assign cause_grant = cr_valid;
  assign cause_ring = ring_in_valid || ring_out_valid || reg_req || reg_ack;
  assign cause_queued = path_blocks != '0 || cmp_req != '0;

  // ingress, bank0, bank1, sched, framer
  logic [GATES-1:0] gate_cause;
  logic [GATES-1:0] gate_enable;

  assign gate_cause[0] = cause_always || cause_beat || cause_egress || cause_ring;
  assign gate_cause[1] = cause_always || cause_beat || cause_egress;
  assign gate_cause[2] = cause_always || cause_beat || cause_egress;
  assign gate_cause[3] = cause_always || cause_beat || cause_egress || cause_grant || cause_ring || cause_queued;
  assign gate_cause[4] = cause_always || cause_egress;

  assign gate_enable[0] = u_icg_ingress.en;
  assign gate_enable[1] = u_icg_bank0.en;
  assign gate_enable[2] = u_icg_bank1.en;
  assign gate_enable[3] = u_icg_sched.en;
  assign gate_enable[4] = u_icg_framer.en;

  int unsigned idle_cycles [GATES];
  logic [GATES-1:0] enable_history [IDLE_AFTER];
  logic [GATES-1:0] gate_judged;
  logic [GATES-1:0] enable_judged;

  always_comb
    for (int g = 0; g < GATES; g++)
      gate_judged[g] = gate_reset_seen && !gate_cause[g] && idle_cycles[g] >= IDLE_BEFORE + IDLE_AFTER;

  assign enable_judged = enable_history[IDLE_AFTER-1];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GATES; g++)
      if (gate_cause[g])
        idle_cycles[g] <= 0;
      else if (idle_cycles[g] < IDLE_BEFORE + IDLE_AFTER)
        idle_cycles[g] <= idle_cycles[g] + 1;
    enable_history[0] <= gate_enable;
    for (int i = 1; i < IDLE_AFTER; i++)
      enable_history[i] <= enable_history[i-1];

    if (gate_judged[0])
      ingress_gate_idle: assert (enable_judged[0] == 1'b0);
    if (gate_judged[1])
      bank0_gate_idle: assert (enable_judged[1] == 1'b0);
    if (gate_judged[2])
      bank1_gate_idle: assert (enable_judged[2] == 1'b0);
    if (gate_judged[3])
      sched_gate_idle: assert (enable_judged[3] == 1'b0);
    if (gate_judged[4])
      framer_gate_idle: assert (enable_judged[4] == 1'b0);
  end
`endif

endmodule
