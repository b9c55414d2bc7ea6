// Reference model, scoreboard and link partner of the txs testbench
package txs_ref_pkg;

  localparam int NUM_PATHS = txs_pkg::NUM_PATHS;
  localparam int NUM_ADAPTERS = 4;

  // outcomes of a packet at ingress
  localparam int UNMATCHED = -1;
  localparam int LENGTH_ERROR = -2;

  // xorshift64*, so that both simulators draw the same stimulus from one seed
  class txs_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic int pad4(int length);
    return (length + 3) / 4 * 4;
  endfunction

  function automatic int cost_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int words_of(int length);
    return (4 + pad4(length) + 15) / 16;
  endfunction

  function automatic int beats_of(int length);
    return (length + 7) / 8;
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, initial 0, most significant bit first
  function automatic bit [7:0] crc8_byte(bit [7:0] crc, bit [7:0] data);
    bit [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++)
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    return value;
  endfunction

  function automatic bit [31:0] make_header(bit [3:0] pdf, bit [10:0] hopid, int length);
    bit [23:0] upper;
    bit [7:0] crc;
    upper = {pdf, 1'b0, hopid, 8'(length)};
    crc = crc8_byte(8'h00, upper[23:16]);
    crc = crc8_byte(crc, upper[15:8]);
    crc = crc8_byte(crc, upper[7:0]);
    return {upper, crc};
  endfunction

  class txs_packet;
    int serial;
    int adapter;
    int length;            // driven on in_a_len, 9 bits
    bit [10:0] hopid;
    bit [3:0] pdf;
    int beats;             // in_a_last on beat beats-1
    bit [7:0] data[$];     // 8 bytes a beat, bytes past the length are filler
    int path;              // classified path, UNMATCHED or LENGTH_ERROR
    bit [10:0] out_hopid;
    longint first_cycle;
    longint last_cycle;    // cycle in which the last beat was accepted
    longint header_cycle;  // cycle in which its header was first valid on eg_data
    bit sent;

    function new(int serial_number, int adapter_number, int payload_length, bit [10:0] ingress_hopid,
                 bit [3:0] field, int beat_count, txs_rng rng);
      serial = serial_number;
      adapter = adapter_number;
      length = payload_length;
      hopid = ingress_hopid;
      pdf = field;
      beats = beat_count;
      path = UNMATCHED;
      for (int i = 0; i < 8 * beats; i++)
        data.push_back(8'(rng.next()));
    endfunction

    function bit [63:0] beat(int index);
      bit [63:0] word;
      for (int k = 0; k < 8; k++)
        word[8*k +: 8] = data[8*index + k];
      return word;
    endfunction

    // packet bytes on the east edge, padded to whole words
    function void egress_bytes(ref bit [7:0] bytes[$]);
      bit [31:0] header;
      header = make_header(pdf, out_hopid, length);
      bytes.delete();
      for (int k = 3; k >= 0; k--)
        bytes.push_back(header[8*k +: 8]);
      for (int i = 0; i < length; i++)
        bytes.push_back(data[i]);
      while (bytes.size() < 16 * words_of(length))
        bytes.push_back(8'h00);
    endfunction
  endclass

  // Register ring fields
  function automatic bit [63:0] ring_word(bit [7:0] hops, bit write, bit [15:0] address, bit [31:0] data);
    return {hops, write, 1'b0, 2'b00, 4'h0, address, data};
  endfunction

  // Configuration mirror and per-path scoreboard
  class txs_ref;
    bit enable[NUM_PATHS];
    int adapter[NUM_PATHS];
    int priority_group[NUM_PATHS];
    bit [10:0] in_hopid[NUM_PATHS];
    bit [10:0] out_hopid[NUM_PATHS];
    txs_packet expected[NUM_PATHS][$];
    int drops[NUM_ADAPTERS];
    int length_errors[NUM_ADAPTERS];
    int delivered[NUM_PATHS];
    int serial;
    string error;

    function new();
      clear();
    endfunction

    // core reset: configuration, queues and counters
    function void clear();
      for (int p = 0; p < NUM_PATHS; p++) begin
        enable[p] = 0;
        adapter[p] = 0;
        priority_group[p] = 0;
        in_hopid[p] = 0;
        out_hopid[p] = 0;
        expected[p].delete();
        delivered[p] = 0;
      end
      for (int a = 0; a < NUM_ADAPTERS; a++) begin
        drops[a] = 0;
        length_errors[a] = 0;
      end
    endfunction

    function int classify(txs_packet packet);
      if (packet.length == 0 || packet.length > 256 || packet.beats != beats_of(packet.length))
        return LENGTH_ERROR;
      for (int p = 0; p < NUM_PATHS; p++)
        if (enable[p] && adapter[p] == packet.adapter && in_hopid[p] == packet.hopid)
          return p;
      return UNMATCHED;
    endfunction

    // last beat accepted; the path was fixed at the first beat
    function void accept(txs_packet packet);
      if (packet.path >= 0) begin
        packet.out_hopid = out_hopid[packet.path];
        expected[packet.path].push_back(packet);
      end else if (packet.path == UNMATCHED)
        drops[packet.adapter]++;
      else
        length_errors[packet.adapter]++;
    endfunction

    function int path_of_hopid(bit [10:0] hopid);
      for (int p = 0; p < NUM_PATHS; p++)
        if (expected[p].size() > 0 && expected[p][0].out_hopid == hopid)
          return p;
      return -1;
    endfunction

    function int outstanding();
      int total = 0;
      for (int p = 0; p < NUM_PATHS; p++)
        total += expected[p].size();
      return total;
    endfunction

    // Compare a packet from the east edge with the head of its path.
    // Returns the packet, or null with error set.
    function txs_packet check(bit [7:0] bytes[$], int last_bytes);
      bit [31:0] header;
      bit [10:0] hopid;
      int path;
      int length;
      txs_packet head;
      bit [7:0] want[$];

      error = "";
      header = {bytes[0], bytes[1], bytes[2], bytes[3]};
      hopid = header[26:16];
      path = path_of_hopid(hopid);
      if (path < 0) begin
        error = $sformatf("packet with header %08h (HopID %0d) matches no queued packet", header, hopid);
        return null;
      end
      head = expected[path][0];
      head.egress_bytes(want);
      length = head.length;

      if (bytes.size() != want.size()) begin
        for (int i = 1; i < expected[path].size(); i++)
          if (expected[path][i].length == (header[15:8] == 0 ? 256 : int'(header[15:8]))) begin
            error = $sformatf("path %0d: packet %0d expected, a later packet (%0d?) arrived: %0d words for %0d",
                              path, head.serial, expected[path][i].serial, bytes.size() / 16, want.size() / 16);
            return null;
          end
        error = $sformatf("path %0d packet %0d (length %0d): %0d words, expected %0d, header %08h",
                          path, head.serial, length, bytes.size() / 16, want.size() / 16, header);
        return null;
      end
      for (int i = 0; i < want.size(); i++)
        if (bytes[i] !== want[i]) begin
          error = $sformatf("path %0d packet %0d (length %0d, adapter %0d): byte %0d is %02h, expected %02h (header %08h, expected %08h)",
                            path, head.serial, length, head.adapter, i, bytes[i], want[i], header,
                            {want[0], want[1], want[2], want[3]});
          return null;
        end
      if (last_bytes != (4 + pad4(length)) % 16) begin
        error = $sformatf("path %0d packet %0d (length %0d): eg_bytes %0d on the last word, expected %0d",
                          path, head.serial, length, last_bytes, (4 + pad4(length)) % 16);
        return null;
      end
      void'(expected[path].pop_front());
      delivered[path]++;
      return head;
    endfunction
  endclass

  // Link partner: receive buffers per path above a shared pool, returned as per-path grants
  typedef struct {
    bit pool;
    bit [10:0] hopid;
    int count;
    longint due;
    int tag;
  } txs_grant;

  typedef struct {
    int cost;
    longint due;
  } txs_held;

  class txs_partner;
    int dedicated[NUM_PATHS];
    int pool;
    int occupancy[NUM_PATHS];
    bit hold[NUM_PATHS];
    bit [10:0] hopid[NUM_PATHS];
    txs_held held[NUM_PATHS][$];
    txs_grant grants[$];
    int delay_low;
    int delay_high;
    bit per_credit;
    int received_credits;
    int granted_credits;
    int peak_pool_use;
    bit check_enable;
    string error;
    txs_rng draw;

    function new(txs_rng generator);
      draw = generator;
      delay_low = 8;
      delay_high = 24;
      check_enable = 1;
      clear();
    endfunction

    // credit re-initialization of the link
    function void clear();
      for (int p = 0; p < NUM_PATHS; p++) begin
        dedicated[p] = 0;
        occupancy[p] = 0;
        hold[p] = 0;
        hopid[p] = 0;
        held[p].delete();
      end
      pool = 0;
      grants.delete();
      received_credits = 0;
      granted_credits = 0;
      peak_pool_use = 0;
    endfunction

    function int pool_use();
      int total = 0;
      for (int p = 0; p < NUM_PATHS; p++)
        if (occupancy[p] > dedicated[p])
          total += occupancy[p] - dedicated[p];
      return total;
    endfunction

    function bit idle();
      for (int p = 0; p < NUM_PATHS; p++)
        if (held[p].size() > 0)
          return 0;
      return grants.size() == 0;
    endfunction

    // a packet of the path arrives; its buffer is freed after a delay
    function bit receive(int path, int cost, longint now);
      txs_held entry;
      error = "";
      occupancy[path] += cost;
      received_credits += cost;
      entry.cost = cost;
      entry.due = now + longint'(draw.range(delay_low, delay_high));
      held[path].push_back(entry);
      if (pool_use() > peak_pool_use)
        peak_pool_use = pool_use();
      if (check_enable && pool_use() > pool) begin
        error = $sformatf("path %0d overran the partner's buffer: %0d credits held against %0d dedicated, pool use %0d of %0d",
                          path, occupancy[path], dedicated[path], pool_use(), pool);
        return 0;
      end
      if (check_enable && received_credits > granted_credits) begin
        error = $sformatf("credit spent (%0d) exceeds credit granted (%0d)", received_credits, granted_credits);
        return 0;
      end
      return 1;
    endfunction

    function void grant(bit to_pool, bit [10:0] grant_hopid, int count, longint due, int tag);
      txs_grant entry;
      entry.pool = to_pool;
      entry.hopid = grant_hopid;
      entry.count = count;
      entry.due = due;
      entry.tag = tag;
      grants.push_back(entry);
    endfunction

    // advertise credit that the block did not get by a ring load
    function void advertise(int path, int count);
      granted_credits += count;
    endfunction

    // free the buffers that are due and queue their grants
    function void tick(longint now);
      for (int p = 0; p < NUM_PATHS; p++)
        while (!hold[p] && held[p].size() > 0 && held[p][0].due <= now) begin
          txs_held entry = held[p].pop_front();
          occupancy[p] -= entry.cost;
          if (per_credit)
            for (int k = 0; k < entry.cost; k++)
              grant(0, hopid[p], 1, now, 0);
          else
            grant(0, hopid[p], entry.cost, now, 0);
        end
    endfunction

    // release held buffers at once
    function void release_path(int path, longint now);
      hold[path] = 0;
      for (int i = 0; i < held[path].size(); i++)
        held[path][i].due = now;
    endfunction
  endclass

endpackage

// Regional clock gate enables, written by the gate probe when it is compiled in
package txs_gate_pkg;

  localparam int GATES = 5;

  // regions by the gate instance name that follows "u_icg_"
  const string region[GATES] = '{"ingress", "bank0", "bank1", "sched", "framer"};

  int found[GATES];
  int strays;

  // enable of the cycle that ends with the next core_clk edge; X counts as open
  bit open[GATES];

endpackage
