// Reads picked packets from the banks and sends them east behind their header. A pick
// starts at once when the framer is idle, and otherwise waits with its descriptor in a
// four-entry queue. Each egress word takes one read slot, which is a bank read for
// every payload word and an empty slot when the last word holds only the payload's
// tail. The slots pass a fixed pipeline to the realignment stage, which puts the header
// in front, shifts the payload by four bytes and zeroes the bytes past the end.
module txs_framer
  import txs_pkg::*;
(
  input  logic                  clk,
  input  logic                  gclk_framer,
  input  logic                  rst,

  input  logic                  pick_valid,
  input  logic [BLOCK_W-1:0]    pick_block,
  output logic                  framer_ready,

  output logic                  desc_re,
  output logic [6:0]            desc_raddr,
  input  logic [23:0]           desc_rdata,

  output logic                  rd_valid,
  output logic [2:0]            rd_bank,
  output logic [7:0]            rd_row,
  output logic [1:0]            rd_group_next,
  output logic [2:0]            rd_sel,
  input  logic [127:0]          rd_data,

  output logic                  rel_valid,
  output logic [BLOCK_W-1:0]    rel_block,
  output logic                  rel_next,

  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic [127:0]          eg_data,
  output logic                  eg_sop,
  output logic                  eg_eop,
  output logic [3:0]            eg_bytes,

  output logic                  framer_clk_en
);

  localparam int QUEUE_DEPTH = 4;
  localparam int EGRESS_DEPTH = 6;

  typedef struct packed {
    logic [3:0]  pdf;
    logic [10:0] hopid;
    logic [8:0]  length;
  } desc_t;

  // DESC read at the pick
  assign desc_re = pick_valid;
  assign desc_raddr = pick_block;

  desc_t desc_arriving;

  assign desc_arriving = desc_t'(desc_rdata);

  // pick capture and read slot
  // These run on the ungated clock, so a pick never waits for the framer's clock gate.
  logic               held_valid;
  logic               held_started;
  logic [BLOCK_W-1:0] held_block;
  logic               slot_valid;
  logic               slot_first;
  logic               slot_bypass;
  logic               slot_real;
  logic               slot_last;
  logic               slot_last_real;
  logic [BLOCK_W-1:0] slot_block;
  logic [2:0]         slot_bank;

  // queued picks
  logic [BLOCK_W-1:0] queue_block [QUEUE_DEPTH];
  desc_t              queue_desc [QUEUE_DEPTH];
  logic [1:0]         queue_read;
  logic [1:0]         queue_write;
  logic [2:0]         queue_count;

  // packet being read
  logic               context_valid;
  logic [BLOCK_W-1:0] context_block;
  logic [4:0]         context_next;
  logic [4:0]         context_last;
  logic [4:0]         context_words;
  desc_t              current_desc;

  // words issued and not yet taken by the sink
  logic [2:0]         egress_count;

  // descriptor of the packet in the slot register
  desc_t      slot_desc;
  logic [4:0] slot_words;
  logic [4:0] slot_slots;
  logic [8:0] slot_padded;

  assign slot_desc = (slot_valid && slot_first && slot_bypass) ? desc_arriving : current_desc;
  assign slot_words = 5'((10'(slot_desc.length) + 10'd15) >> 4);
  assign slot_padded = (slot_desc.length + 9'd3) & ~9'd3;
  assign slot_slots = 5'((10'(slot_padded) + 10'd19) >> 4);

  // next slot: continue the packet, or start the oldest pick
  logic               opened;
  logic               more;
  logic [BLOCK_W-1:0] more_block;
  logic [4:0]         more_next;
  logic [4:0]         more_last;
  logic [4:0]         more_words;
  logic               credit;
  logic               held_waiting;
  logic               start;
  logic               start_queue;
  logic               start_held;
  logic               start_pick;
  logic               continue_packet;
  logic [BLOCK_W-1:0] start_block;

  // The length of a packet opened in the last cycle comes straight from DESC, so its
  // second slot is decided by comparing the length rather than through the slot counts.
  logic more_real;
  logic more_is_last;
  logic more_is_last_real;

  assign opened = slot_valid && slot_first;
  assign more = opened ? slot_desc.length > 9'd12 : context_valid;
  assign more_block = opened ? slot_block : context_block;
  assign more_next = opened ? 5'd1 : context_next;
  assign more_last = opened ? slot_slots - 5'd1 : context_last;
  assign more_words = opened ? slot_words : context_words;
  assign more_real = opened ? slot_desc.length > 9'd16 : context_next < context_words;
  assign more_is_last = opened ? slot_desc.length <= 9'd28 : context_next == context_last;
  assign more_is_last_real = opened ? slot_desc.length <= 9'd32 : context_next == context_words - 5'd1;

  assign credit = {1'b0, egress_count} + {3'd0, slot_valid} < 4'(EGRESS_DEPTH);
  assign held_waiting = held_valid && !held_started;
  assign continue_packet = more && credit;
  assign start = !more && credit && (queue_count != 3'd0 || held_waiting || pick_valid);
  assign start_queue = start && queue_count != 3'd0;
  assign start_held = start && queue_count == 3'd0 && held_waiting;
  assign start_pick = start && queue_count == 3'd0 && !held_waiting;
  assign start_block = start_queue ? queue_block[queue_read] : (start_held ? held_block : pick_block);

  logic               slot_valid_next;
  logic               slot_real_next;
  logic [BLOCK_W-1:0] slot_block_next;
  logic [3:0]         slot_index_next;
  logic [2:0]         slot_bank_next;

  always_comb begin
    slot_valid_next = continue_packet || start;
    slot_real_next = continue_packet ? more_real : 1'b1;
    slot_block_next = continue_packet ? more_block : start_block;
    slot_index_next = continue_packet ? more_next[3:0] : 4'd0;
    slot_bank_next = slot_block_next[2:0] + slot_index_next[2:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      held_valid <= pick_valid;
      slot_valid <= slot_valid_next;
    end
    held_block <= pick_block;
    held_started <= start_pick;
    slot_first <= start;
    slot_bypass <= start_pick;
    slot_real <= slot_real_next;
    slot_last <= more_is_last;
    slot_last_real <= more_is_last_real;
    slot_block <= slot_block_next;
    slot_bank <= slot_bank_next;
    rd_row <= {slot_block_next, slot_index_next[3]};
  end

  assign rd_valid = slot_valid && slot_real;
  assign rd_bank = slot_bank;

  always_comb begin
    rd_group_next = '0;
    rd_group_next[slot_bank_next >= 3'd4] = slot_valid_next && slot_real_next;
  end

  // queue and context
  logic       queue_push;
  logic [2:0] queue_count_next;
  logic       context_valid_next;

  assign queue_push = held_waiting && !start_held;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(start_queue);

  always_comb begin
    if (more)
      context_valid_next = !(continue_packet && more_next == more_last);
    else
      context_valid_next = 1'b0;
  end

  always_ff @(posedge gclk_framer) begin
    if (rst) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      context_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (start_queue)
        queue_read <= queue_read + 2'd1;
      context_valid <= context_valid_next;
    end
    // A waiting pick is written at queue_write whether or not it is pushed, so the
    // write does not wait for the start decision. Unpushed, the entry stays free.
    if (held_waiting) begin
      queue_block[queue_write] <= held_block;
      queue_desc[queue_write] <= desc_arriving;
    end
    if (more) begin
      context_block <= more_block;
      context_next <= continue_packet ? more_next + 5'd1 : more_next;
      context_last <= more_last;
      context_words <= more_words;
    end
    if (start_queue)
      current_desc <= queue_desc[queue_read];
    else if (start_held || (opened && slot_bypass))
      current_desc <= desc_arriving;
  end

  // The scheduler may pick in this cycle and the next before it sees framer_ready
  // fall, so room is kept for both besides the pick now being captured.
  always_ff @(posedge clk) begin
    framer_ready <= !rst
                 && {1'b0, queue_count_next} + {3'd0, pick_valid} + {3'd0, framer_ready} + 4'd1
                    <= 4'(QUEUE_DEPTH);
  end

  // tags beside the bank read
  // Stage 2 is the bank input register, stage 3 the SRAM access and stage 4 the
  // crossing register.
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_real;
  logic        stage2_last_real;
  logic [2:0]  stage2_bank;
  desc_t       stage2_desc;

  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_real;
  logic [2:0]  stage3_bank;
  logic [31:0] stage3_header;
  logic [15:0] stage3_mask;
  logic [3:0]  stage3_bytes;

  logic         stage4_valid;
  logic         stage4_first;
  logic         stage4_last;
  logic         stage4_real;
  logic [31:0]  stage4_header;
  logic [15:0]  stage4_mask;
  logic [3:0]   stage4_bytes;
  logic [127:0] stage4_data;

  logic [31:0]  carry;

  function automatic logic [7:0] header_check(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 23; index >= 0; index--) begin
      if (crc[7] ^ bits[index])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  logic        release_next;
  logic [23:0] header_fields;
  logic [4:0]  valid_bytes;
  logic [3:0]  tail_bytes;

  assign release_next = slot_valid && slot_real && (opened ? slot_desc.length <= 9'd16 : slot_last_real);
  assign rel_next = release_next;

  assign header_fields = {stage2_desc.pdf, 1'b0, stage2_desc.hopid, stage2_desc.length[7:0]};
  assign valid_bytes = stage2_last_real && stage2_desc.length[3:0] != 4'd0 ? {1'b0, stage2_desc.length[3:0]} : 5'd16;
  assign tail_bytes = ((stage2_desc.length[3:0] + 4'd3) & 4'b1100) + 4'd4;

  always_ff @(posedge gclk_framer) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      stage2_valid <= slot_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      rel_valid <= release_next;
    end

    stage2_first <= slot_first;
    stage2_last <= opened ? slot_desc.length <= 9'd12 : slot_last;
    stage2_real <= slot_real;
    stage2_last_real <= opened ? slot_desc.length <= 9'd16 : slot_last_real;
    stage2_bank <= slot_bank;
    stage2_desc <= slot_desc;
    if (release_next)
      rel_block <= slot_block;

    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_real <= stage2_real;
    stage3_bank <= stage2_bank;
    stage3_header <= {header_fields, header_check(header_fields)};
    for (int index = 0; index < 16; index++)
      stage3_mask[index] <= 5'(index) < valid_bytes;
    stage3_bytes <= stage2_last ? tail_bytes : 4'd0;

    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
    stage4_real <= stage3_real;
    stage4_header <= stage3_header;
    stage4_mask <= stage3_mask;
    stage4_bytes <= stage3_bytes;
    stage4_data <= rd_data;
  end

  assign rd_sel = stage3_bank;

  // realignment
  logic [127:0] payload;
  logic [31:0]  front;
  logic [127:0] word;

  always_comb begin
    for (int index = 0; index < 16; index++)
      payload[8*index +: 8] = stage4_real && stage4_mask[index] ? stage4_data[8*index +: 8] : 8'd0;
    if (stage4_first)
      front = {stage4_header[7:0], stage4_header[15:8], stage4_header[23:16], stage4_header[31:24]};
    else
      front = carry;
    word = {payload[95:0], front};
  end

  always_ff @(posedge gclk_framer) begin
    if (stage4_valid)
      carry <= payload[127:96];
  end

  // egress FIFO in front of the output stage, passed through when empty
  localparam int FIFO_DEPTH = EGRESS_DEPTH - 2;

  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
  } egress_t;

  egress_t    fifo [FIFO_DEPTH];
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;
  logic [2:0] fifo_count;
  egress_t    arriving;
  egress_t    output_next;
  logic       output_room;
  logic       output_load;
  logic       fifo_pop;
  logic       fifo_push;

  // output stage
  logic [127:0] output_data [2];
  logic [1:0]   output_sop;
  logic [1:0]   output_eop;
  logic [3:0]   output_bytes [2];
  logic [1:0]   output_count;
  logic         output_read;
  logic         output_write;

  // The output stage takes a word whenever it holds fewer than two, without looking at
  // eg_ready, so eg_ready reaches only the stage's count and read pointer and the
  // egress credit count.
  assign arriving = '{data: word, sop: stage4_first, eop: stage4_last, bytes: stage4_bytes};
  assign output_room = output_count != 2'd2;
  assign output_load = output_room && (fifo_count != 3'd0 || stage4_valid);
  assign output_next = fifo_count != 3'd0 ? fifo[fifo_read] : arriving;
  assign fifo_pop = output_room && fifo_count != 3'd0;
  assign fifo_push = stage4_valid && !(output_room && fifo_count == 3'd0);

  logic       taken;
  logic [2:0] egress_count_next;

  assign taken = eg_valid && eg_ready;
  assign egress_count_next = egress_count + 3'(slot_valid) - 3'(taken);

  always_ff @(posedge gclk_framer) begin
    if (rst) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
      egress_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      egress_count <= egress_count_next;
    end
    if (fifo_push)
      fifo[fifo_write] <= arriving;
  end

  // output stage, two registers on the ungated clock that take turns on the port
  always_ff @(posedge clk) begin
    if (rst) begin
      output_count <= 2'd0;
      output_read <= 1'b0;
      output_write <= 1'b0;
      output_sop <= '0;
      output_eop <= '0;
      output_bytes <= '{default: '0};
    end else begin
      output_count <= output_count + 2'(output_load) - 2'(taken);
      if (output_load) begin
        output_write <= !output_write;
        output_sop[output_write] <= output_next.sop;
        output_eop[output_write] <= output_next.eop;
        output_bytes[output_write] <= output_next.bytes;
      end
      if (taken)
        output_read <= !output_read;
    end
    if (output_load)
      output_data[output_write] <= output_next.data;
  end

  // The synchronized reset masks eg_valid at once, so the port is idle from the edge
  // after rst rises rather than one edge later.
  assign eg_valid = output_count != 2'd0 && !rst;
  assign eg_data = output_data[output_read];
  assign eg_sop = output_sop[output_read];
  assign eg_eop = output_eop[output_read];
  assign eg_bytes = output_bytes[output_read];

  // Buffer bounds
  // They wait for a reset that lasts two clk cycles or more, which every gated
  // region sees. A synchronizer that powers up high gives a one-cycle pulse
  // that misses the gated flops. The flags serve the checks alone and stay out
  // of synthesis.
`ifndef SYNTHESIS
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= rst;
    if (rst && reset_held)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge gclk_framer) begin
    if (reset_seen && !rst && queue_push && !start_queue)
      assert (queue_count != 3'(QUEUE_DEPTH));
    if (reset_seen && !rst && fifo_push && !fifo_pop)
      assert (fifo_count != 3'(FIFO_DEPTH));
  end
`endif

  // Every slot counts in egress_count from the cycle after it is issued until its word
  // leaves, and a pick that is not started at once finds a slot issued or the egress
  // full. So these two terms hold the gate open whenever a gated flop can change.
  always_ff @(posedge clk) begin
    framer_clk_en <= rst
                  || slot_valid_next
                  || egress_count_next != 3'd0;
  end

endmodule
