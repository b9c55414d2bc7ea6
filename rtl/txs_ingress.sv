// Ingress of one adapter. Beats are registered on the ungated clock, pass a two-entry
// skid buffer that is bypassed when empty, and are packed two to a 128-bit word for a
// four-word write FIFO. A packet's first beat is written into a prefetched block while
// the classifier answers, so one adapter can start a packet every cycle, and the packet
// is held if its path is full or read out and dropped if it is unmatched or malformed.
// A stored packet is offered for enqueue once its last word has won its bank.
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

  output logic [1:0]            spare_room,
  output logic [1:0]            spare_room_next,
  input  logic                  alloc_valid,
  input  logic [BLOCK_W-1:0]    alloc_block,
  output logic [2:0]            held_blocks,

  output logic                  wr_req,
  output logic [2:0]            wr_bank,
  output logic [7:0]            wr_row,
  output logic [127:0]          wr_data,
  output logic [1:0]            wr_group_next,
  input  logic                  wr_grant,

  output logic                  cmp_req,
  output logic                  cmp_waiting_next,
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

  // Three spare blocks cover the three cycles from taking a spare to its replacement
  // being usable. Up to four packets are past their first beat and not yet enqueued.
  localparam int SPARES = 3;
  localparam int REUSE = 2;
  localparam int RECORDS = 4;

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

  typedef struct packed {
    logic [PATH_W-1:0]  path;
    logic [BLOCK_W-1:0] block;
    logic [8:0]         length;
    logic [10:0]        hopid;
    logic [3:0]         pdf;
  } record_t;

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
  // The beat is captured in every cycle and counts only with input_valid, so the port's
  // valid drives no enable of the 89 data flops.
  always_ff @(posedge clk) begin
    input_valid <= accept;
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

  // spare and reused blocks
  logic [SPARES-1:0]  spare_valid;
  logic [BLOCK_W-1:0] spare_block [SPARES];
  logic [REUSE-1:0]   reuse_valid;
  logic [BLOCK_W-1:0] reuse_block [REUSE];
  logic               block_ready;
  logic               from_reuse;
  logic               reuse_pick;
  logic [1:0]         spare_pick;
  logic [BLOCK_W-1:0] block_choice;

  always_comb begin
    spare_pick = '0;
    for (int slot = SPARES - 1; slot >= 0; slot--)
      if (spare_valid[slot])
        spare_pick = 2'(slot);
    from_reuse = reuse_valid != '0;
    reuse_pick = !reuse_valid[0];
    block_ready = from_reuse || spare_valid != '0;
    block_choice = from_reuse ? reuse_block[reuse_pick] : spare_block[spare_pick];
  end

  // write FIFO
  word_t      fifo [4];
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;
  logic [2:0] fifo_count;
  logic       fifo_room;

  assign fifo_room = fifo_count != 3'd4;

  // completed packets waiting for enqueue
  record_t    records [RECORDS];
  logic [2:0] record_pending [RECORDS];
  logic [1:0] record_read;
  logic [1:0] record_write;
  logic [2:0] record_count;

  // packet being received
  logic               in_packet;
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
  logic [63:0]        low_half;

  // one-beat packet waiting for its classifier answer
  logic               waiting_valid;
  logic               waiting_length_bad;
  logic [BLOCK_W-1:0] waiting_block;
  logic [8:0]         waiting_length;
  logic [10:0]        waiting_hopid;
  logic [3:0]         waiting_pdf;
  logic [2:0]         waiting_pending;

  // first beat classified before it is taken, when no block is at hand
  logic head_pending;
  logic head_admitted;

  // classifier answer
  // Only one request is out at a time, and its answer belongs to the waiting packet,
  // the packet being received, or the head beat.
  logic result_admit;
  logic result_full;
  logic result_unmatched;

  assign result_admit = cls_match && cls_admit;
  assign result_full = cls_match && !cls_admit;
  assign result_unmatched = !cls_match;

  // waiting packet
  logic waiting_poll;
  logic waiting_stored;
  logic waiting_dropped;

  assign waiting_poll = waiting_valid && result_full && !waiting_length_bad;
  assign waiting_stored = waiting_valid && result_admit && !waiting_length_bad;
  assign waiting_dropped = waiting_valid && (result_unmatched || waiting_length_bad);

  // packet being received
  logic rx_due;
  logic rx_admitted;
  logic rx_unmatched;
  logic rx_hold;
  logic rx_writes;

  assign rx_due = in_packet && cls_pending;
  assign rx_admitted = admitted || (rx_due && result_admit);
  assign rx_unmatched = unmatched || (rx_due && result_unmatched);
  assign rx_hold = rx_due && result_full && !length_bad;
  assign rx_writes = !(rx_unmatched || length_bad || beat_index[5]);

  // first beat of a packet
  logic head_due;
  logic head_admitted_now;
  logic head_length_bad;
  logic record_room;
  logic start_malformed;
  logic start_unmatched;
  logic start_admitted;
  logic start_fresh;
  logic head_request;
  logic start;

  assign head_due = !in_packet && head_pending;
  assign head_admitted_now = head_admitted || (head_due && result_admit);
  assign head_length_bad = head.length == 9'd0 || head.length > 9'd256;
  assign record_room = record_count + 3'(waiting_valid) < 3'(RECORDS);

  assign start_malformed = !in_packet && head_valid && head_length_bad && !waiting_valid;
  assign start_unmatched = head_due && result_unmatched;
  assign start_admitted = !in_packet && head_valid && !head_length_bad && head_admitted_now
                       && block_ready && record_room && (!head.last || fifo_room);
  assign start_fresh = !in_packet && head_valid && !head_length_bad && !head_due && !head_admitted
                    && !waiting_poll && block_ready && record_room && (!head.last || fifo_room);
  assign head_request = !in_packet && head_valid && !head_length_bad
                     && ((head_due && result_full) || (!head_due && !head_admitted && !waiting_poll && !block_ready));
  assign start = start_malformed || start_unmatched || start_admitted || start_fresh;

  assign cls_req = waiting_poll || rx_hold || start_fresh || head_request;
  assign cls_hopid = waiting_poll ? waiting_hopid : (in_packet ? packet_hopid : head.hopid);

  // beat taken
  logic               body_take;
  logic [5:0]         index_now;
  logic [8:0]         length_now;
  logic [BLOCK_W-1:0] block_now;
  logic [5:0]         expected_beats;
  logic               writes_now;
  logic               completes_word;
  logic               push;
  logic               length_wrong;
  logic               uses_block;

  assign index_now = in_packet ? beat_index : 6'd0;
  assign length_now = in_packet ? packet_length : head.length;
  assign block_now = in_packet ? current_block : block_choice;
  assign expected_beats = 6'((10'(length_now) + 10'd7) >> 3);
  assign completes_word = index_now[0] || head.last;
  assign body_take = in_packet && head_valid && !rx_hold && (!(rx_writes && completes_word) || fifo_room);
  assign take = start || body_take;
  assign uses_block = start_admitted || start_fresh;
  assign writes_now = in_packet ? rx_writes : uses_block;
  assign push = take && writes_now && completes_word;

  // length check
  assign length_wrong = take && (head.last ? index_now != expected_beats - 6'd1
                                           : index_now == expected_beats - 6'd1);

  // packet outcome at its last beat
  // A one-beat packet started on a guess waits a cycle for its answer. Any other
  // packet is settled by the time its last beat is taken.
  logic finish_rx;
  logic finish_head;
  logic to_waiting;
  logic finishing;
  logic final_admitted;
  logic final_unmatched;
  logic final_length_bad;
  logic final_holds;
  logic final_drop;
  logic final_stored;

  assign finish_rx = body_take && head.last;
  assign to_waiting = start_fresh && head.last;
  assign finish_head = start && head.last && !start_fresh;
  assign finishing = finish_rx || finish_head;
  assign final_admitted = finish_rx ? rx_admitted : start_admitted;
  assign final_unmatched = finish_rx ? rx_unmatched : start_unmatched;
  assign final_length_bad = (finish_rx ? length_bad : start_malformed) || length_wrong;
  assign final_holds = finish_rx ? holds_block : start_admitted;
  assign final_drop = final_unmatched || final_length_bad;
  assign final_stored = finishing && !final_drop;

  // packed word for the write FIFO
  word_t      push_word;
  logic [3:0] word_index;

  assign word_index = index_now[4:1];
  assign push_word.data = index_now[0] ? {head.data, low_half} : {64'd0, head.data};
  assign push_word.bank = block_now[2:0] + word_index[2:0];
  assign push_word.row = {block_now, word_index[3]};

  // next state
  logic               record_push;
  record_t            record_new;
  logic [2:0]         pending_new;
  logic [2:0]         fifo_count_next;
  logic [2:0]         record_count_next;
  logic               in_packet_next;
  logic               waiting_valid_next;
  logic               drop_inc_next;
  logic               len_err_inc_next;
  logic               cancel_next;
  logic               reuse_push;
  logic [BLOCK_W-1:0] reuse_push_block;
  logic [SPARES-1:0]  spare_valid_next;
  logic [REUSE-1:0]   reuse_valid_next;
  logic [SPARES-1:0]  spare_free;
  logic [REUSE-1:0]   reuse_free;
  logic [1:0]         spare_slot;
  logic               reuse_slot;

  assign fifo_count_next = fifo_count + 3'(push) - 3'(wr_grant);
  assign record_push = final_stored || waiting_stored;
  assign record_count_next = record_count + 3'(record_push) - 3'(cmp_ack);
  assign in_packet_next = (in_packet && !finish_rx) || (start && !head.last);
  assign waiting_valid_next = to_waiting || waiting_poll;
  assign drop_inc_next = (finishing && final_unmatched && !final_length_bad)
                      || (waiting_dropped && !waiting_length_bad);
  assign len_err_inc_next = (finishing && final_length_bad) || (waiting_dropped && waiting_length_bad);
  assign cancel_next = (finishing && final_length_bad && final_admitted)
                    || (waiting_valid && result_admit && waiting_length_bad);
  assign reuse_push = (finishing && final_drop && final_holds) || waiting_dropped;
  assign reuse_push_block = waiting_dropped ? waiting_block : block_now;

  always_comb begin
    if (waiting_stored) begin
      record_new = '{path: cls_path, block: waiting_block, length: waiting_length,
                     hopid: cls_out_hopid, pdf: waiting_pdf};
      pending_new = waiting_pending - 3'(wr_grant && waiting_pending != 3'd0);
    end else begin
      record_new = '{path: cls_path, block: block_now, length: length_now,
                     hopid: cls_out_hopid, pdf: in_packet ? packet_pdf : head.pdf};
      pending_new = fifo_count_next;
    end
  end

  // Blocks taken now are free for the arrival or the return of this cycle.
  always_comb begin
    spare_free = ~spare_valid;
    reuse_free = ~reuse_valid;
    if (uses_block && !from_reuse)
      spare_free[spare_pick] = 1'b1;
    if (uses_block && from_reuse)
      reuse_free[reuse_pick] = 1'b1;
    spare_slot = '0;
    for (int slot = SPARES - 1; slot >= 0; slot--)
      if (spare_free[slot])
        spare_slot = 2'(slot);
    reuse_slot = !reuse_free[0];
    spare_valid_next = ~spare_free;
    if (alloc_valid)
      spare_valid_next[spare_slot] = 1'b1;
    reuse_valid_next = ~reuse_free;
    if (reuse_push)
      reuse_valid_next[reuse_slot] = 1'b1;
  end

  always_ff @(posedge gclk_ingress) begin
    if (rst) begin
      in_packet <= 1'b0;
      cls_pending <= 1'b0;
      admitted <= 1'b0;
      unmatched <= 1'b0;
      length_bad <= 1'b0;
      holds_block <= 1'b0;
      head_pending <= 1'b0;
      head_admitted <= 1'b0;
      waiting_valid <= 1'b0;
      spare_valid <= '0;
      reuse_valid <= '0;
      drop_inc <= 1'b0;
      len_err_inc <= 1'b0;
      cls_cancel <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (in_packet) begin
        cls_pending <= rx_hold;
        admitted <= rx_admitted;
        unmatched <= rx_unmatched;
        length_bad <= length_bad || length_wrong;
      end else begin
        cls_pending <= start_fresh;
        admitted <= start_admitted;
        unmatched <= start_unmatched;
        length_bad <= start_malformed || length_wrong;
        holds_block <= uses_block;
      end
      head_pending <= head_request;
      head_admitted <= !in_packet && !start && head_admitted_now;
      waiting_valid <= waiting_valid_next;
      spare_valid <= spare_valid_next;
      reuse_valid <= reuse_valid_next;
      drop_inc <= drop_inc_next;
      len_err_inc <= len_err_inc_next;
      cls_cancel <= cancel_next;
    end
  end

  always_ff @(posedge gclk_ingress) begin
    if (take)
      beat_index <= index_now + 6'd1;
    if (start) begin
      packet_length <= head.length;
      packet_hopid <= head.hopid;
      packet_pdf <= head.pdf;
    end
    if (uses_block)
      current_block <= block_choice;
    if (take && writes_now && !index_now[0])
      low_half <= head.data;
    if (alloc_valid)
      spare_block[spare_slot] <= alloc_block;
    if (reuse_push)
      reuse_block[reuse_slot] <= reuse_push_block;
    if (cancel_next)
      cls_cancel_path <= cls_path;
    if (to_waiting) begin
      waiting_length_bad <= length_wrong;
      waiting_block <= block_choice;
      waiting_length <= head.length;
      waiting_hopid <= head.hopid;
      waiting_pdf <= head.pdf;
      waiting_pending <= fifo_count_next;
    end else if (waiting_pending != 3'd0 && wr_grant) begin
      waiting_pending <= waiting_pending - 3'd1;
    end
  end

  // Protocol checks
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

  always_ff @(posedge gclk_ingress) begin
    if (reset_seen && !rst && skid_push)
      assert (skid_count != 2'd2);
    if (reset_seen && !rst && alloc_valid)
      assert (spare_free != '0);
    if (reset_seen && !rst && reuse_push)
      assert (reuse_free != '0);
    if (reset_seen && !rst && record_push)
      assert (record_count != 3'(RECORDS) || cmp_ack);
    if (reset_seen && !rst && finish_rx)
      assert (rx_admitted || rx_unmatched || length_bad || length_wrong);
  end
`endif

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

  // The head word's bank and row are also held in their own register, so the bank
  // arbitration starts from flops and not from the FIFO's read mux.
  logic [2:0] head_bank;
  logic [7:0] head_row;
  logic [1:0] fifo_next_read;
  logic       fifo_keeps_head;

  assign fifo_next_read = fifo_read + 2'd1;
  assign fifo_keeps_head = wr_grant ? fifo_count > 3'd1 : fifo_count != 3'd0;

  always_ff @(posedge gclk_ingress) begin
    if (fifo_keeps_head) begin
      head_bank <= wr_grant ? fifo[fifo_next_read].bank : fifo[fifo_read].bank;
      head_row <= wr_grant ? fifo[fifo_next_read].row : fifo[fifo_read].row;
    end else begin
      head_bank <= push_word.bank;
      head_row <= push_word.row;
    end
  end

  assign wr_req = fifo_count != 3'd0;
  assign wr_bank = head_bank;
  assign wr_row = head_row;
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

  // record queue
  // Each record counts the FIFO words up to its own last word, and every grant takes
  // one off all of them.
  always_ff @(posedge gclk_ingress) begin
    if (rst) begin
      record_read <= 2'd0;
      record_write <= 2'd0;
      record_count <= 3'd0;
    end else begin
      record_count <= record_count_next;
      if (record_push)
        record_write <= record_write + 2'd1;
      if (cmp_ack)
        record_read <= record_read + 2'd1;
    end
    for (int entry = 0; entry < RECORDS; entry++)
      if (wr_grant && record_pending[entry] != 3'd0)
        record_pending[entry] <= record_pending[entry] - 3'd1;
    // The free entry at record_write is written in every cycle, pushed or not, so the
    // write does not wait for the packet's outcome. A full queue has no free entry
    // unless its head leaves in this cycle.
    if (record_count != 3'(RECORDS) || cmp_ack) begin
      records[record_write] <= record_new;
      record_pending[record_write] <= pending_new;
    end
  end

  // outputs
  assign cmp_req = record_count != 3'd0 && record_pending[record_read] == 3'd0;
  assign cmp_waiting_next = record_count_next != 3'd0;
  assign cmp_path = records[record_read].path;
  assign cmp_block = records[record_read].block;
  assign cmp_cost = 3'((10'(records[record_read].length) + 10'd63) >> 6);
  assign cmp_len = records[record_read].length;
  assign cmp_hopid = records[record_read].hopid;
  assign cmp_pdf = records[record_read].pdf;

  always_comb begin
    spare_room = 2'(SPARES);
    spare_room_next = 2'(SPARES);
    for (int slot = 0; slot < SPARES; slot++) begin
      spare_room = spare_room - 2'(spare_valid[slot]);
      spare_room_next = spare_room_next - 2'(spare_valid_next[slot]);
    end
  end

  always_comb begin
    held_blocks = '0;
    for (int slot = 0; slot < SPARES; slot++)
      held_blocks = held_blocks + 3'(spare_valid[slot]);
    for (int slot = 0; slot < REUSE; slot++)
      held_blocks = held_blocks + 3'(reuse_valid[slot]);
  end

  // A classification in flight or an admission waiting for a block always has its beat
  // in the skid buffer, its packet open or a packet waiting, so it needs no term here.
  // The port's term comes last, because it arrives late in the cycle.
  logic active_held;

  assign active_held = skid_count_next != 2'd0
                    || in_packet_next
                    || waiting_valid_next
                    || fifo_count_next != 3'd0
                    || record_count_next != 3'd0
                    || drop_inc_next
                    || len_err_inc_next
                    || cancel_next;
  assign active_next = active_held || accept;

endmodule
