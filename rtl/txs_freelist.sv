// Keeps the free-block bitmap and keeps the four adapters' spare blocks topped up,
// next-fit. The next block is found a cycle ahead and held as a candidate, so an
// allocation only clears one bit and moves the candidate to the next free block above
// it. One adapter with room for a spare is served a cycle in turn, and the framer's
// release and a flush release can both set a bit in the same cycle.
module txs_freelist
  import txs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  gclk_sched,
  input  logic                                  rst,

  input  logic [NUM_ADAPTERS-1:0][1:0]          spare_room,
  input  logic [NUM_ADAPTERS-1:0][1:0]          spare_room_next,
  output logic [NUM_ADAPTERS-1:0]               alloc_valid,
  output logic [NUM_ADAPTERS-1:0]               alloc_valid_next,
  output logic [BLOCK_W-1:0]                    alloc_block,
  input  logic [NUM_ADAPTERS-1:0][2:0]          held_blocks,

  input  logic                                  rel_valid,
  input  logic [BLOCK_W-1:0]                    rel_block,
  input  logic                                  rel_next,
  input  logic                                  flush_rel_valid,
  input  logic [BLOCK_W-1:0]                    flush_rel_block,
  input  logic                                  desc_write_next,

  output logic [7:0]                            free_blocks,
  output logic                                  sched_region_req
);

  localparam int ADAPTER_W = $clog2(NUM_ADAPTERS);

  logic [NUM_BLOCKS-1:0] free_map;
  logic [7:0]            free_count;
  logic                  candidate_valid;
  logic [BLOCK_W-1:0]    candidate;
  logic [ADAPTER_W-1:0]  turn;

  // next free block above the candidate, wrapping round
  logic [NUM_BLOCKS-1:0] searchable;
  logic [NUM_BLOCKS-1:0] above;
  logic                  found;
  logic                  found_above;
  logic [BLOCK_W-1:0]    first_above;
  logic [BLOCK_W-1:0]    first_any;
  logic [BLOCK_W-1:0]    found_block;

  localparam int GROUP = 8;
  localparam int GROUPS = NUM_BLOCKS / GROUP;
  localparam int GROUP_W = $clog2(GROUP);

  function automatic logic [GROUP_W-1:0] lowest_in_group(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] first;
    for (int index = 0; index < GROUP; index++)
      first[index] = bits[index] && (bits & ((GROUP'(1) << index) - GROUP'(1))) == '0;
    for (int bit_index = 0; bit_index < GROUP_W; bit_index++) begin
      logic [GROUP-1:0] terms;
      for (int index = 0; index < GROUP; index++)
        terms[index] = first[index] && ((index >> bit_index) & 1) == 1;
      lowest_in_group[bit_index] = |terms;
    end
  endfunction

  // The lowest set bit is found in each group of eight and then the lowest group is
  // taken, each as a one-hot first bit and an OR for each output bit. A plain priority
  // loop over the 128 bits synthesizes as a ripple chain that misses the cycle.
  function automatic logic [BLOCK_W-1:0] lowest_set(input logic [NUM_BLOCKS-1:0] bits);
    logic [GROUPS-1:0]              group_any;
    logic [GROUPS-1:0]              group_first;
    logic [GROUPS-1:0][GROUP_W-1:0] group_low;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |bits[GROUP*group +: GROUP];
      group_low[group] = lowest_in_group(bits[GROUP*group +: GROUP]);
    end
    for (int group = 0; group < GROUPS; group++)
      group_first[group] = group_any[group]
                        && (group_any & ((GROUPS'(1) << group) - GROUPS'(1))) == '0;
    for (int bit_index = 0; bit_index < BLOCK_W; bit_index++) begin
      logic [GROUPS-1:0] terms;
      for (int group = 0; group < GROUPS; group++) begin
        logic [BLOCK_W-1:0] block;
        block = {(BLOCK_W - GROUP_W)'(group), group_low[group]};
        terms[group] = group_first[group] && block[bit_index];
      end
      lowest_set[bit_index] = |terms;
    end
  endfunction

  always_comb begin
    searchable = free_map;
    if (candidate_valid)
      searchable[candidate] = 1'b0;
    if (alloc_valid != '0)
      searchable[alloc_block] = 1'b0;
    for (int index = 0; index < NUM_BLOCKS; index++)
      above[index] = index > int'(candidate);
    found = searchable != '0;
    found_above = (searchable & above) != '0;
    first_above = lowest_set(searchable & above);
    first_any = lowest_set(searchable);
    found_block = found_above ? first_above : first_any;
  end

  // one adapter served per cycle, in turn
  // A block still in alloc_valid is not yet in the adapter's spare count, so it is
  // taken off the room.
  logic [NUM_ADAPTERS-1:0] waiting;
  logic [NUM_ADAPTERS-1:0] waiting_next;
  logic [NUM_ADAPTERS-1:0] grant;
  logic [ADAPTER_W-1:0]    granted;

  always_comb begin
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      waiting[adapter] = spare_room[adapter] > {1'b0, alloc_valid[adapter]};
      waiting_next[adapter] = spare_room_next[adapter] > {1'b0, alloc_valid_next[adapter]};
    end
  end

  always_comb begin
    grant = '0;
    granted = '0;
    for (int offset = 0; offset < NUM_ADAPTERS; offset++) begin
      logic [ADAPTER_W-1:0] adapter;
      adapter = turn + ADAPTER_W'(offset);
      if (candidate_valid && grant == '0 && waiting[adapter]) begin
        grant[adapter] = 1'b1;
        granted = adapter;
      end
    end
  end

  assign alloc_valid_next = grant;

  // bitmap and candidate
  logic [NUM_BLOCKS-1:0] free_map_next;
  logic [7:0]            free_count_next;
  logic                  candidate_valid_next;
  logic                  allocating;

  assign allocating = grant != '0;

  // A block leaves the bitmap a cycle after its allocation, from alloc_block, and the
  // search passes over it in that cycle. So the grant does not reach all 128 bits.
  always_comb begin
    free_map_next = free_map;
    if (alloc_valid != '0)
      free_map_next[alloc_block] = 1'b0;
    if (rel_valid)
      free_map_next[rel_block] = 1'b1;
    if (flush_rel_valid)
      free_map_next[flush_rel_block] = 1'b1;
    free_count_next = free_count - 8'(alloc_valid != '0) + 8'(rel_valid) + 8'(flush_rel_valid);
    candidate_valid_next = candidate_valid;
    if (allocating || !candidate_valid)
      candidate_valid_next = found;
  end

  always_ff @(posedge gclk_sched) begin
    if (rst) begin
      free_map <= '1;
      free_count <= 8'(NUM_BLOCKS);
      candidate_valid <= 1'b1;
      candidate <= '0;
      turn <= '0;
      alloc_valid <= '0;
    end else begin
      free_map <= free_map_next;
      free_count <= free_count_next;
      candidate_valid <= candidate_valid_next;
      if ((allocating || !candidate_valid) && found)
        candidate <= found_block;
      if (allocating)
        turn <= granted + 1'b1;
      alloc_valid <= grant;
    end
  end

  always_ff @(posedge gclk_sched) begin
    if (allocating)
      alloc_block <= candidate;
  end

  // Release checks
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

  always_ff @(posedge gclk_sched) begin
    if (reset_seen && !rst && rel_valid)
      assert (!free_map[rel_block]);
    if (reset_seen && !rst && flush_rel_valid)
      assert (!free_map[flush_rel_block]);
    if (reset_seen && !rst && rel_valid && flush_rel_valid)
      assert (rel_block != flush_rel_block);
  end
`endif

  // Prefetched blocks still count as free. The bitmap count drops one cycle after an
  // allocation, when the block reaches its adapter, to keep the request path short.
  logic [7:0] held_total;

  always_comb begin
    held_total = '0;
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++)
      held_total = held_total + 8'(held_blocks[adapter]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_blocks <= '0;
    else
      free_blocks <= free_count + held_total;
  end

  // The flush release needs no request here: it comes from a gclk_sched flop, which
  // has the clock in every cycle it is high.
  always_ff @(posedge clk) begin
    sched_region_req <= rst
                     || desc_write_next
                     || rel_next
                     || allocating
                     || ((waiting_next != '0 || !candidate_valid_next) && free_count_next != '0);
  end

endmodule
