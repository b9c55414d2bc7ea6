// Ingress of one adapter. Beats are registered on the ungated clock, pass a two-entry
// skid buffer that is bypassed when empty, and are packed two to a 128-bit word for a
// four-word write FIFO. A packet's first beat is written into the prefetched block
// while the classifier answers, and the packet is then held if its path is full, or
// read out and dropped if it is unmatched or malformed. A stored packet is offered for
// enqueue once its last word has won its bank.
module txs_ingress
  import txs_pkg::*;
(
  input  logic                  clk,
  input  logic                  gclk_ingress,
  input  logic                  rst,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [63:0]           in_data,
  input  logic                  in_last,
  input  logic [8:0]            in_len,
  input  logic [10:0]           in_hopid,
  input  logic [3:0]            in_pdf,

  output logic                  cls_req,
  output logic [10:0]           cls_hopid,
  input  logic                  cls_match,
  input  logic                  cls_admit,
  input  logic [PATH_W-1:0]     cls_path,
  input  logic [10:0]           cls_out_hopid,
  output logic                  cls_cancel,
  output logic [PATH_W-1:0]     cls_cancel_path,

  output logic                  alloc_req,
  output logic                  alloc_req_next,
  input  logic                  alloc_valid,
  input  logic [BLOCK_W-1:0]    alloc_block,
  output logic [1:0]            held_blocks,

  output logic                  wr_req,
  output logic [2:0]            wr_bank,
  output logic [7:0]            wr_row,
  output logic [127:0]          wr_data,
  output logic [1:0]            wr_group_next,
  input  logic                  wr_grant,

  output logic                  cmp_req,
  output logic                  cmp_req_next,
  output logic [PATH_W-1:0]     cmp_path,
  output logic [BLOCK_W-1:0]    cmp_block,
  output logic [2:0]            cmp_cost,
  output logic [8:0]            cmp_len,
  output logic [10:0]           cmp_hopid,
  output logic [3:0]            cmp_pdf,
  input  logic                  cmp_ack,

  output logic                  drop_inc,
  output logic                  len_err_inc,
  output logic                  active_next
);

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [8:0]  length;
    logic [10:0] hopid;
    logic [3:0]  pdf;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   bank;
    logic [7:0]   row;
  } word_t;

  // input register
  beat_t      input_beat;
  logic       input_valid;
  logic       ready_q;
  logic       accept;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;

  assign in_ready = ready_q && !rst;
  assign accept = in_valid && in_ready;

  // Ready is registered, so it drops one cycle late: it stays high only while the skid
  // buffer can still take the beat in the input register and one more.
  always_ff @(posedge clk) begin
    input_valid <= accept;
    if (accept)
      input_beat <= '{data: in_data, last: in_last, length: in_len, hopid: in_hopid, pdf: in_pdf};
    ready_q <= !rst && ({1'b0, skid_count_next} + {2'b0, accept} <= 3'd1);
  end

  // skid buffer
  beat_t skid [2];
  beat_t head;
  logic  head_valid;
  logic  take;
  logic  skid_push;
  logic  skid_pop;

  assign head_valid = skid_count != 2'd0 || input_valid;
  assign head = skid_count != 2'd0 ? skid[0] : input_beat;
  assign skid_push = input_valid && !(take && skid_count == 2'd0);
  assign skid_pop = take && skid_count != 2'd0;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge gclk_ingress) begin
    if (rst)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
    if (skid_pop)
      skid[0] <= skid[1];
    if (skid_push) begin
      if (skid_count == 2'd0 || skid_pop)
        skid[0] <= input_beat;
      else
        skid[1] <= input_beat;
    end
  end

  // packet state
  logic               in_packet;
  logic               done;
  logic               cls_pending;
  logic               admitted;
  logic               unmatched;
  logic               length_bad;
  logic               holds_block;
  logic [5:0]         beat_index;
  logic [8:0]         packet_length;
  logic [10:0]        packet_hopid;
  logic [3:0]         packet_pdf;
  logic [BLOCK_W-1:0] current_block;
  logic               reuse_valid;
  logic               spare_valid;
  logic [BLOCK_W-1:0] spare_block;
  logic [63:0]        low_half;

  // write FIFO
  word_t      fifo [4];
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;
  logic [2:0] fifo_count;
  logic       fifo_room;

  assign fifo_room = fifo_count != 3'd4;

  // completed packet waiting for enqueue
  logic               record_valid;
  logic [2:0]         record_pending;
  logic [PATH_W-1:0]  record_path;
  logic [BLOCK_W-1:0] record_block;
  logic [8:0]         record_length;
  logic [10:0]        record_hopid;
  logic [3:0]         record_pdf;

  // classifier answer arriving this cycle
  logic result_admit;
  logic result_full;
  logic result_unmatched;
  logic admitted_now;
  logic unmatched_now;

  assign result_admit = cls_pending && cls_match && cls_admit;
  assign result_full = cls_pending && cls_match && !cls_admit;
  assign result_unmatched = cls_pending && !cls_match;
  assign admitted_now = admitted || result_admit;
  assign unmatched_now = unmatched || result_unmatched;

  // block for the next packet
  // An allocation always goes into the spare register first, because it comes from the
  // far side of the block.
  logic               block_ready;
  logic [BLOCK_W-1:0] block_choice;

  assign block_ready = reuse_valid || spare_valid;
  assign block_choice = reuse_valid ? current_block : spare_block;

  // the beat at the head
  logic               starting;
  logic               head_length_bad;
  logic               fresh;
  logic               start_drop;
  logic               start_store;
  logic               body_take;
  logic [5:0]         index_now;
  logic [8:0]         length_now;
  logic [BLOCK_W-1:0] block_now;
  logic [5:0]         expected_beats;
  logic               writes_now;
  logic               completes_word;
  logic               push;
  logic               last_taken;
  logic               length_wrong;

  assign starting = !in_packet;
  assign head_length_bad = head.length == 9'd0 || head.length > 9'd256;
  assign fresh = !cls_pending && !admitted;
  assign index_now = starting ? 6'd0 : beat_index;
  assign length_now = starting ? head.length : packet_length;
  assign block_now = starting ? block_choice : current_block;
  assign expected_beats = 6'((10'(length_now) + 10'd7) >> 3);

  assign start_drop = starting && head_valid && (head_length_bad || result_unmatched);
  assign start_store = starting && head_valid && !head_length_bad && (fresh || admitted_now)
                    && block_ready && (!head.last || fifo_room);

  assign writes_now = starting ? start_store : !(unmatched_now || length_bad || beat_index[5]);
  assign completes_word = index_now[0] || head.last;
  assign body_take = in_packet && !done && head_valid && !result_full
                  && (!(writes_now && completes_word) || fifo_room);
  assign take = start_drop || start_store || body_take;
  assign push = take && writes_now && completes_word;
  assign last_taken = take && head.last;

  // length check
  assign length_wrong = take && (head.last ? index_now != expected_beats - 6'd1
                                           : index_now == expected_beats - 6'd1);

  // classifier requests and polls
  logic idle_request;
  logic poll_request;

  assign idle_request = starting && head_valid && !head_length_bad && (fresh || result_full);
  assign poll_request = in_packet && result_full && !length_bad;
  assign cls_req = idle_request || poll_request;
  assign cls_hopid = starting ? head.hopid : packet_hopid;

  // packet outcome
  logic packet_live;
  logic final_admitted;
  logic final_unmatched;
  logic final_length_bad;
  logic final_done;
  logic final_drop;
  logic finish;
  logic handover;
  logic holds_block_now;

  assign packet_live = in_packet || start_drop || start_store;
  assign final_admitted = starting ? start_store && admitted_now : admitted_now;
  assign final_unmatched = starting ? start_drop && result_unmatched : unmatched_now;
  assign final_length_bad = (starting ? start_drop && head_length_bad : length_bad) || length_wrong;
  assign final_done = (in_packet && done) || last_taken;
  assign final_drop = final_unmatched || final_length_bad;
  assign holds_block_now = starting ? start_store : holds_block;

  // A packet with a classification still outstanding is not finished, so an admission
  // is never left behind.
  assign finish = packet_live && final_done && !cls_req
               && (final_drop || (final_admitted && !record_valid));
  assign handover = finish && !final_drop;

  // packed word for the write FIFO
  word_t      push_word;
  logic [3:0] word_index;

  assign word_index = index_now[4:1];
  assign push_word.data = index_now[0] ? {head.data, low_half} : {64'd0, head.data};
  assign push_word.bank = block_now[2:0] + word_index[2:0];
  assign push_word.row = {block_now, word_index[3]};

  // next state
  logic               in_packet_next;
  logic               admitted_next;
  logic               spare_valid_next;
  logic               reuse_valid_next;
  logic [2:0]         fifo_count_next;
  logic               record_valid_next;
  logic [2:0]         record_pending_next;
  logic               drop_inc_next;
  logic               len_err_inc_next;
  logic               cancel_next;
  logic               use_spare;

  assign use_spare = start_store && !reuse_valid;

  always_comb begin
    in_packet_next = packet_live && !finish;
    admitted_next = finish ? 1'b0 : (packet_live ? final_admitted : admitted_now);
    spare_valid_next = (spare_valid && !use_spare) || alloc_valid;
    reuse_valid_next = reuse_valid;
    if (start_store)
      reuse_valid_next = 1'b0;
    if (finish && final_drop && holds_block_now)
      reuse_valid_next = 1'b1;
    fifo_count_next = fifo_count + 3'(push) - 3'(wr_grant);
    record_valid_next = handover || (record_valid && !cmp_ack);
    if (handover)
      record_pending_next = fifo_count + 3'(push) - 3'(wr_grant);
    else if (record_pending != 3'd0 && wr_grant)
      record_pending_next = record_pending - 3'd1;
    else
      record_pending_next = record_pending;
    drop_inc_next = finish && final_unmatched && !final_length_bad;
    len_err_inc_next = finish && final_length_bad;
    cancel_next = finish && final_length_bad && final_admitted;
  end

  always_ff @(posedge gclk_ingress) begin
    if (rst) begin
      in_packet <= 1'b0;
      done <= 1'b0;
      cls_pending <= 1'b0;
      admitted <= 1'b0;
      unmatched <= 1'b0;
      length_bad <= 1'b0;
      holds_block <= 1'b0;
      spare_valid <= 1'b0;
      reuse_valid <= 1'b0;
      record_valid <= 1'b0;
      record_pending <= 3'd0;
      drop_inc <= 1'b0;
      len_err_inc <= 1'b0;
      cls_cancel <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      done <= final_done && !finish;
      cls_pending <= cls_req;
      admitted <= admitted_next;
      unmatched <= final_unmatched && !finish;
      length_bad <= final_length_bad && !finish;
      holds_block <= holds_block_now && !finish;
      spare_valid <= spare_valid_next;
      reuse_valid <= reuse_valid_next;
      record_valid <= record_valid_next;
      record_pending <= record_pending_next;
      drop_inc <= drop_inc_next;
      len_err_inc <= len_err_inc_next;
      cls_cancel <= cancel_next;
    end
  end

  always_ff @(posedge gclk_ingress) begin
    if (take)
      beat_index <= index_now + 6'd1;
    if (starting && take) begin
      packet_length <= head.length;
      packet_hopid <= head.hopid;
      packet_pdf <= head.pdf;
    end
    if (start_store)
      current_block <= block_choice;
    if (alloc_valid)
      spare_block <= alloc_block;
    if (take && writes_now && !index_now[0])
      low_half <= head.data;
    if (cancel_next)
      cls_cancel_path <= cls_path;
    if (handover) begin
      record_path <= cls_path;
      record_block <= block_now;
      record_length <= length_now;
      record_hopid <= cls_out_hopid;
      record_pdf <= starting ? head.pdf : packet_pdf;
    end
  end

  // protocol checks
  always_ff @(posedge gclk_ingress) begin
    if (!rst && alloc_valid)
      assert (!spare_valid);
    if (!rst && skid_push)
      assert (skid_count != 2'd2);
  end

  // write FIFO
  always_ff @(posedge gclk_ingress) begin
    if (rst) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count_next;
      if (push)
        fifo_write <= fifo_write + 2'd1;
      if (wr_grant)
        fifo_read <= fifo_read + 2'd1;
    end
    if (push)
      fifo[fifo_write] <= push_word;
  end

  assign wr_req = fifo_count != 3'd0;
  assign wr_bank = fifo[fifo_read].bank;
  assign wr_row = fifo[fifo_read].row;
  assign wr_data = fifo[fifo_read].data;

  // bank groups wanted next cycle
  always_comb begin
    wr_group_next = '0;
    if (push)
      wr_group_next[push_word.bank[2]] = 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
      logic [1:0] age;
      age = 2'(entry) - fifo_read;
      if ({1'b0, age} < fifo_count)
        wr_group_next[fifo[entry].bank[2]] = 1'b1;
    end
  end

  // outputs
  assign cmp_req = record_valid && record_pending == 3'd0;
  assign cmp_req_next = record_valid_next && record_pending_next == 3'd0;
  assign cmp_path = record_path;
  assign cmp_block = record_block;
  assign cmp_cost = 3'((10'(record_length) + 10'd63) >> 6);
  assign cmp_len = record_length;
  assign cmp_hopid = record_hopid;
  assign cmp_pdf = record_pdf;

  assign alloc_req = !spare_valid;
  assign alloc_req_next = !spare_valid_next;
  assign held_blocks = 2'(spare_valid) + 2'(reuse_valid);

  // A classification in flight or an admission waiting for a block always has its beat
  // in the skid buffer or its packet open, so it needs no term here.
  assign active_next = accept
                    || skid_count_next != 2'd0
                    || in_packet_next
                    || fifo_count_next != 3'd0
                    || record_valid_next
                    || drop_inc_next
                    || len_err_inc_next
                    || cancel_next;

endmodule
