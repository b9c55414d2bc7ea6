// Top-level testbench of txs
module txs_tb;
  import txs_ref_pkg::*;

  localparam int P = txs_pkg::NUM_PATHS;
  localparam int CHAINS = txs_pkg::SCAN_CHAINS;
  localparam int CORE_RESET_NS = 40;
  localparam int RING_RESET_NS = 40;

  // Run selection
  string test_name;
  int seed;
  real period_ns;
  txs_rng rng;
  txs_ref model;
  txs_partner partner;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    half = period_ns / 2.0;
    #(0.5 * 1ns);
    forever begin
      core_clk = 1'b1;
      #(half * 1ns);
      core_clk = 1'b0;
      #((period_ns - half) * 1ns);
    end
  end

  // ring_clk is asynchronous; its phase is offset so that edges rarely meet core_clk edges
  initial begin
    #(3.141 * 1ns);
    forever begin
      ring_clk = 1'b1;
      #(5.0 * 1ns);
      ring_clk = 1'b0;
      #(5.0 * 1ns);
    end
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [3:0] in_valid = '0;
  logic [3:0] in_ready;
  logic [63:0] in_data [4];
  logic [3:0] in_last = '0;
  logic [8:0] in_len [4];
  logic [10:0] in_hopid [4];
  logic [3:0] in_pdf [4];
  logic [P-1:0] in_path_full;

  logic eg_valid;
  logic eg_ready = 1'b0;
  logic [127:0] eg_data;
  logic eg_sop;
  logic eg_eop;
  logic [3:0] eg_bytes;

  logic cr_valid = 1'b0;
  logic cr_pool = 1'b0;
  logic [10:0] cr_hopid = '0;
  logic [7:0] cr_count = '0;

  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;

  initial
    for (int a = 0; a < 4; a++) begin
      in_data[a] = '0;
      in_len[a] = '0;
      in_hopid[a] = '0;
      in_pdf[a] = '0;
    end

  txs dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_pcie_valid(in_valid[0]),
    .in_pcie_ready(in_ready[0]),
    .in_pcie_data(in_data[0]),
    .in_pcie_last(in_last[0]),
    .in_pcie_len(in_len[0]),
    .in_pcie_hopid(in_hopid[0]),
    .in_pcie_pdf(in_pdf[0]),
    .in_usb3_valid(in_valid[1]),
    .in_usb3_ready(in_ready[1]),
    .in_usb3_data(in_data[1]),
    .in_usb3_last(in_last[1]),
    .in_usb3_len(in_len[1]),
    .in_usb3_hopid(in_hopid[1]),
    .in_usb3_pdf(in_pdf[1]),
    .in_dp_valid(in_valid[2]),
    .in_dp_ready(in_ready[2]),
    .in_dp_data(in_data[2]),
    .in_dp_last(in_last[2]),
    .in_dp_len(in_len[2]),
    .in_dp_hopid(in_hopid[2]),
    .in_dp_pdf(in_pdf[2]),
    .in_dma_valid(in_valid[3]),
    .in_dma_ready(in_ready[3]),
    .in_dma_data(in_data[3]),
    .in_dma_last(in_last[3]),
    .in_dma_len(in_len[3]),
    .in_dma_hopid(in_hopid[3]),
    .in_dma_pdf(in_pdf[3]),
    .in_path_full(in_path_full),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_bytes(eg_bytes),
    .cr_valid(cr_valid),
    .cr_pool(cr_pool),
    .cr_hopid(cr_hopid),
    .cr_count(cr_count),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Regional clock gates, closed while their region is idle
  localparam int GATE_IDLE_CYCLES = 32;
  localparam int GATE_LOOKAHEAD = 8;
  localparam int GATES = txs_gate_pkg::GATES;

  // causes of work
  localparam int CAUSE_RESET = 1;
  localparam int CAUSE_INGRESS = 2;
  localparam int CAUSE_EGRESS = 4;
  localparam int CAUSE_GRANT = 8;
  localparam int CAUSE_RING = 16;
  localparam int CAUSE_BACKLOG = 32;

  // ingress, bank0, bank1, sched, framer
  const int gate_causes[GATES] = '{
    CAUSE_RESET | CAUSE_INGRESS | CAUSE_EGRESS | CAUSE_RING,
    CAUSE_RESET | CAUSE_INGRESS | CAUSE_EGRESS,
    CAUSE_RESET | CAUSE_INGRESS | CAUSE_EGRESS,
    CAUSE_RESET | CAUSE_INGRESS | CAUSE_EGRESS | CAUSE_GRANT | CAUSE_RING | CAUSE_BACKLOG,
    CAUSE_RESET | CAUSE_EGRESS
  };

  longint gate_busy_cycle[GATES] = '{default: 0};
  // enables of the last GATE_LOOKAHEAD cycles, by cycle number modulo GATE_LOOKAHEAD
  bit gate_history[GATES][GATE_LOOKAHEAD] = '{default: '{default: 0}};
  longint gate_idle_judged[GATES] = '{default: 0};
  bit gate_probes_checked = 0;
  bit gate_probes_present = 0;

  // Failures
  int errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d, test %s: %s", $realtime / 1ns, cycle, test_name, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (gate_probes_present)
      $display("clock gates judged in idle cycles: ingress %0d, bank0 %0d, bank1 %0d, sched %0d, framer %0d",
               gate_idle_judged[0], gate_idle_judged[1], gate_idle_judged[2], gate_idle_judged[3], gate_idle_judged[4]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("txs_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Bench state that the scenarios set. It sits in an object, because one simulator dropped
  // stores from a class method to module variables when a later store in the same method followed.
  // ------------------------------------------------------------------
  class txs_control;
    bit checking;
    bit random_inputs;
    bit ring_random;
    int serial;

    // adapters and traffic generator
    int gap_percent[4];
    bit generate_on[4];
    int generate_paths[4][$];
    int generate_low[4];
    int generate_high[4];
    int generate_limit[4];
    int generated[4];
    int generate_error_percent;

    // egress sink: 0 always ready, 1 ready at random, 2 never
    int sink_mode;
    int sink_percent = 50;

    // throughput window, open while the block and each of floor_paths hold a backlog
    bit measure_on;
    int backlog_floor = 16;
    int floor_paths[$];
    int path_floor = 4;
    int window_sequence[$];
    longint window_cycles;
    longint window_words;
    longint window_bits;
    bit window_cut;

    // A lower group may not leave while a packet of a higher group waits that was taken priority_margin
    // cycles before. The margin covers enqueue behind other adapters' packets and the pick-to-header delay.
    bit priority_check;
    int priority_margin = 32;

    // figures
    bit measure_latency;
    longint max_header_latency = -1;
    longint max_credit_latency = -1000;
    real min_words_per_cycle = 2.0;

    // a grant for the first cycle after a core reset
    bit first_cycle_grant;
    txs_grant first_grant;

    // ring master
    bit ring_request;
    bit [63:0] ring_request_word;
    bit ring_pending;
    bit ring_returned;
    bit ring_aborted;
    bit [63:0] ring_answer;
    longint ring_sent_cycle;
    longint ring_answer_cycle;

    // reset pulses
    bit reset_core;
    bit reset_ring;
    real reset_length_ns;
    real reset_phase_ns;
  endclass

  txs_control ctl = new();

  // Hopid plan: distinct ingress and egress HopIDs for every path
  function automatic bit [10:0] hopid_in(int path);
    return 11'(16 + 7 * path);
  endfunction

  function automatic bit [10:0] hopid_out(int path);
    return 11'(1024 + 13 * path);
  endfunction

  function automatic bit [15:0] path_address(int path, int register);
    return 16'(16'h1000 + 16 * path + register);
  endfunction

  // ------------------------------------------------------------------
  // Core clock domain: reset tracking, adapters, egress sink, partner
  // ------------------------------------------------------------------
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;
  bit core_active = 0;
  event sampled;

  // adapters
  txs_packet adapter_queue[4][$];
  txs_packet driving[4];
  int driving_beat[4] = '{default: 0};
  int accepted_packets[4] = '{default: 0};
  longint last_accept_cycle[4];

  // traffic generator

  // egress
  bit [7:0] egress_bytes[$];
  bit in_packet = 0;
  longint header_cycle = 0;
  bit previous_stall = 0;
  logic [127:0] previous_data;
  logic previous_sop;
  logic previous_eop;
  logic [3:0] previous_bytes;
  longint egress_words = 0;
  longint egress_packets = 0;
  longint egress_bits = 0;
  longint last_egress_cycle = 0;
  int path_picks[P] = '{default: 0};
  txs_packet last_delivered;

  // throughput window

  // strict priority check: a lower group may not leave while an older packet of a higher group waits

  // grants
  longint grant_cycle[int];
  longint last_grant_cycle = 0;
  longint grant_log[$];
  int grants_sent = 0;

  function automatic bit core_settled();
    return core_active && in_valid == 0 && eg_valid === 1'b0;
  endfunction

  function automatic int adapter_backlog();
    int total = 0;
    for (int a = 0; a < 4; a++)
      total += adapter_queue[a].size() + (driving[a] != null);
    return total;
  endfunction

  // Arguments go through locals: one simulator resolved a constructor argument to the class member of that name.
  function automatic txs_packet make_packet(int adapter_number, int payload_length, bit [10:0] ingress_hopid,
                                            int beat_count = -1);
    txs_packet packet;
    int count;
    bit [3:0] field;
    count = beat_count < 0 ? beats_of(payload_length) : beat_count;
    field = 4'(rng.next());
    ctl.serial++;
    packet = new(ctl.serial, adapter_number, payload_length, ingress_hopid, field, count, rng);
    return packet;
  endfunction

  task automatic send(int adapter, int length, bit [10:0] hopid, int beats = -1);
    adapter_queue[adapter].push_back(make_packet(adapter, length, hopid, beats));
  endtask

  task automatic send_to_path(int path, int length);
    send(model.adapter[path], length, model.in_hopid[path]);
  endtask

  task automatic adapter_step(int a);
    txs_packet packet;
    bit accepted;
    accepted = in_valid[a] && in_ready[a] === 1'b1;

    // reset of the core: the adapter gives up the packet it was offering, and any taken in the edges before
    // the reset acts
    if (!core_rst_n) begin
      if (driving[a] != null && (core_low_edges == 1 || accepted))
        driving[a] = null;
    end else if (core_active && accepted) begin
      packet = driving[a];
      if (driving_beat[a] == 0) begin
        packet.path = model.classify(packet);
        packet.first_cycle = cycle;
      end
      if (driving_beat[a] == packet.beats - 1) begin
        packet.last_cycle = cycle;
        model.accept(packet);
        accepted_packets[a]++;
        last_accept_cycle[a] = cycle;
        driving[a] = null;
      end else
        driving_beat[a]++;
    end else if (!core_active && accepted)
      driving[a] = null;

    if (ctl.random_inputs) begin
      in_valid[a] <= rng.chance(50);
      in_data[a] <= {rng.next(), rng.next()};
      in_last[a] <= rng.chance(30);
      in_len[a] <= 9'(rng.next());
      in_hopid[a] <= 11'(rng.next());
      in_pdf[a] <= 4'(rng.next());
      return;
    end

    if (driving[a] == null && adapter_queue[a].size() > 0) begin
      driving[a] = adapter_queue[a].pop_front();
      driving_beat[a] = 0;
    end

    if (driving[a] == null || (!(in_valid[a] && !accepted) && rng.chance(ctl.gap_percent[a]))) begin
      in_valid[a] <= 1'b0;
      in_last[a] <= 1'b0;
      in_data[a] <= {rng.next(), rng.next()};
    end else begin
      packet = driving[a];
      in_valid[a] <= 1'b1;
      in_data[a] <= packet.beat(driving_beat[a]);
      in_last[a] <= driving_beat[a] == packet.beats - 1;
      in_len[a] <= 9'(packet.length);
      in_hopid[a] <= packet.hopid;
      in_pdf[a] <= packet.pdf;
    end
  endtask

  task automatic generate_step(int a);
    int path;
    int choices[$];
    int length;
    if (!ctl.generate_on[a] || adapter_queue[a].size() >= 2 || ctl.generate_paths[a].size() == 0)
      return;
    if (ctl.generate_limit[a] > 0 && ctl.generated[a] >= ctl.generate_limit[a])
      return;
    for (int i = 0; i < ctl.generate_paths[a].size(); i++)
      if (in_path_full[ctl.generate_paths[a][i]] !== 1'b1)
        choices.push_back(ctl.generate_paths[a][i]);
    if (choices.size() == 0)
      choices = ctl.generate_paths[a];
    path = choices[rng.range(0, choices.size() - 1)];
    length = rng.range(ctl.generate_low[a], ctl.generate_high[a]);
    ctl.generated[a]++;
    if (ctl.generate_error_percent > 0 && rng.chance(ctl.generate_error_percent)) begin
      case (rng.range(0, 3))
        0: send(a, length, 11'h7FF);
        1: send(a, 0, model.in_hopid[path], 1);
        2: send(a, rng.range(257, 511), model.in_hopid[path], rng.range(1, 40));
        default: send(a, rng.range(9, 256), model.in_hopid[path], 1);
      endcase
    end else
      send(a, length, model.in_hopid[path]);
  endtask

  task automatic egress_step();
    bit stall_now;
    txs_packet packet;

    if (!core_active) begin
      in_packet = 0;
      previous_stall = 0;
      if (core_reset_seen && ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 2)) &&
          eg_valid !== 1'b0)
        fail("eg_valid is not low while the core domain is in reset");
      return;
    end

    if ($isunknown(eg_valid))
      fail("eg_valid is unknown");
    if (previous_stall && (eg_valid !== 1'b1 || eg_data !== previous_data || eg_sop !== previous_sop ||
                           eg_eop !== previous_eop || eg_bytes !== previous_bytes))
      fail("the egress word changed or was withdrawn before eg_ready took it");

    if (eg_valid === 1'b1) begin
      if ($isunknown({eg_sop, eg_eop, eg_bytes}))
        fail("eg_sop, eg_eop or eg_bytes is unknown while eg_valid is high");
      if (eg_sop === 1'b1 && !previous_stall)
        header_cycle = cycle;
    end

    if (eg_valid === 1'b1 && eg_ready) begin
      egress_words++;
      if (ctl.measure_on)
        ctl.window_words++;
      last_egress_cycle = cycle;
      if (eg_sop === 1'b1) begin
        if (in_packet)
          fail("eg_sop inside a packet");
        in_packet = 1;
        egress_bytes.delete();
      end else if (!in_packet)
        fail("egress word without eg_sop");
      for (int k = 0; k < 16; k++)
        egress_bytes.push_back(eg_data[8*k +: 8]);
      if (eg_eop !== 1'b1 && eg_bytes !== 4'd0)
        fail($sformatf("eg_bytes is %0d on a word that is not the last", eg_bytes));
      if (eg_eop === 1'b1 && in_packet) begin
        in_packet = 0;
        packet = model.check(egress_bytes, int'(eg_bytes));
        if (packet == null)
          fail(model.error);
        else
          delivered(packet);
      end
    end

    stall_now = eg_valid === 1'b1 && !eg_ready;
    previous_stall = stall_now;
    previous_data = eg_data;
    previous_sop = eg_sop;
    previous_eop = eg_eop;
    previous_bytes = eg_bytes;
  endtask

  task automatic delivered(txs_packet packet);
    longint latency;
    packet.header_cycle = header_cycle;
    packet.sent = 1;
    egress_packets++;
    egress_bits += 8 * (4 + packet.length);
    if (ctl.measure_on) begin
      ctl.window_bits += 8 * (4 + packet.length);
      ctl.window_sequence.push_back(packet.path);
    end
    path_picks[packet.path]++;
    last_delivered = packet;
    latency = header_cycle - packet.last_cycle;
    if (ctl.measure_latency && latency > ctl.max_header_latency)
      ctl.max_header_latency = latency;
    if (!partner.receive(packet.path, cost_of(packet.length), cycle))
      fail(partner.error);
    if (ctl.priority_check)
      for (int p = 0; p < P; p++)
        if (model.priority_group[p] > model.priority_group[packet.path] && model.expected[p].size() > 0 &&
            model.expected[p][0].last_cycle <= header_cycle - ctl.priority_margin)
          fail($sformatf("path %0d (group %0d) left while packet %0d of path %0d (group %0d) waited since cycle %0d",
                         packet.path, model.priority_group[packet.path], model.expected[p][0].serial, p,
                         model.priority_group[p], model.expected[p][0].last_cycle));
  endtask

  task automatic grant_step();
    txs_grant entry;
    partner.tick(cycle);
    if (ctl.first_cycle_grant && core_rst_n && core_high_edges == 2) begin
      ctl.first_cycle_grant = 0;
      drive_grant(ctl.first_grant);
      return;
    end
    if (partner.grants.size() > 0 && partner.grants[0].due <= cycle) begin
      entry = partner.grants.pop_front();
      drive_grant(entry);
    end else begin
      cr_valid <= 1'b0;
      cr_pool <= 1'(rng.next());
      cr_hopid <= 11'(rng.next());
      cr_count <= 8'(rng.next());
    end
  endtask

  task automatic drive_grant(txs_grant entry);
    cr_valid <= 1'b1;
    cr_pool <= entry.pool;
    cr_hopid <= entry.hopid;
    cr_count <= 8'(entry.count);
    // the block samples it at the next edge
    if (entry.tag != 0)
      grant_cycle[entry.tag] = cycle + 1;
    if (entry.tag >= 0)
      partner.granted_credits += entry.count;
    last_grant_cycle = cycle + 1;
    if (entry.tag >= 0)
      grant_log.push_back(cycle + 1);
    grants_sent++;
  endtask

  // ------------------------------------------------------------------
  // Regional clock gates, closed while their region is idle
  // ------------------------------------------------------------------
  // A gate held open changes no port, so its enable is read through a probe bound into the gate cell.
  // The enable of cycle c is judged at c + GATE_LOOKAHEAD, because picks and bank reads come before the
  // egress word that shows them.

  task automatic gate_step();
    int causes;
    if (!gate_probes_checked) begin
      gate_probes_checked = 1;
      for (int g = 0; g < GATES; g++)
        if (txs_gate_pkg::found[g] > 0)
          gate_probes_present = 1;
      if (!gate_probes_present && $test$plusargs("gate_check"))
        fail("+gate_check: the clock gate probe found no gate");
      else if (!gate_probes_present)
        $display("note: the clock gate probe is not compiled in or found no gate, so gate enables are not checked");
      else
        for (int g = 0; g < GATES; g++)
          if (txs_gate_pkg::found[g] != 1)
            fail($sformatf("%0d probes on the %s clock gate, expected 1", txs_gate_pkg::found[g],
                           txs_gate_pkg::region[g]));
      if (txs_gate_pkg::strays != 0)
        fail($sformatf("%0d clock gate cells outside the five regional gates", txs_gate_pkg::strays));
    end
    if (!gate_probes_present)
      return;

    causes = 0;
    if (!core_active)
      causes |= CAUSE_RESET;
    if (in_valid != 0)
      causes |= CAUSE_INGRESS;
    if (eg_valid !== 1'b0)
      causes |= CAUSE_EGRESS;
    if (cr_valid)
      causes |= CAUSE_GRANT;
    if (ctl.ring_request || ctl.ring_pending || ring_in_valid === 1'b1 || ring_out_valid !== 1'b0)
      causes |= CAUSE_RING;
    if (model.outstanding() > 0 || adapter_backlog() > 0 || in_packet)
      causes |= CAUSE_BACKLOG;

    for (int g = 0; g < GATES; g++) begin
      if ((causes & gate_causes[g]) != 0)
        gate_busy_cycle[g] = cycle;
      if (gate_busy_cycle[g] < cycle - GATE_LOOKAHEAD - GATE_IDLE_CYCLES) begin
        gate_idle_judged[g]++;
        if (gate_history[g][cycle % GATE_LOOKAHEAD])
          fail($sformatf("the %s clock gate is open in cycle %0d, although its region has been idle since cycle %0d",
                         txs_gate_pkg::region[g], cycle - GATE_LOOKAHEAD, gate_busy_cycle[g]));
      end
      gate_history[g][cycle % GATE_LOOKAHEAD] = txs_gate_pkg::open[g];
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    core_active = ctl.checking && core_rst_n && core_high_edges > 2;

    // ports held in reset
    if (core_reset_seen && ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 2)))
      for (int a = 0; a < 4; a++)
        if (in_ready[a] !== 1'b0)
          fail($sformatf("in_ready of adapter %0d is not low while the core domain is in reset", a));
    if (core_active && $isunknown(in_ready))
      fail("in_ready is unknown");
    if (core_active && $isunknown(in_path_full))
      fail("in_path_full is unknown");

    for (int a = 0; a < 4; a++)
      adapter_step(a);
    egress_step();

    // throughput window
    if (ctl.measure_on) begin
      ctl.window_cycles++;
      if (model.outstanding() < ctl.backlog_floor) begin
        ctl.measure_on = 0;
        ctl.window_cut = 1;
      end
      foreach (ctl.floor_paths[i])
        if (model.expected[ctl.floor_paths[i]].size() < ctl.path_floor) begin
          ctl.measure_on = 0;
          ctl.window_cut = 1;
        end
    end

    for (int a = 0; a < 4; a++)
      generate_step(a);

    case (ctl.sink_mode)
      0: eg_ready <= 1'b1;
      1: eg_ready <= rng.chance(ctl.sink_percent);
      default: eg_ready <= 1'b0;
    endcase
    if (ctl.random_inputs)
      eg_ready <= rng.chance(50);

    gate_step();
    grant_step();
    if (ctl.random_inputs)
      cr_valid <= rng.chance(20);
    -> sampled;
  end

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------
  longint ring_cycle = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_reset_seen = 0;
  bit ring_active = 0;
  event ring_sampled;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_reset_seen = 1;
      if (ctl.ring_pending)
        ctl.ring_aborted = 1;
      ctl.ring_pending = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    ring_active = ring_reset_seen && ring_rst_n && ring_high_edges > 2;

    if (ring_reset_seen && ((!ring_rst_n && ring_low_edges >= 4) || (ring_rst_n && ring_high_edges <= 2)) &&
        ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low while the ring is in reset");
    if (ring_active) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid) begin
        if (!ctl.ring_pending)
          fail($sformatf("ring transaction %016h came back with none outstanding", ring_out_data));
        else begin
          ctl.ring_answer = ring_out_data;
          ctl.ring_answer_cycle = ring_cycle;
          ctl.ring_pending = 0;
          ctl.ring_returned = 1;
        end
      end
    end

    // the master sends from the third edge after its reset, so the node sees it at the fourth
    if (ctl.ring_random) begin
      ring_in_valid <= rng.chance(10);
      ring_in_data <= {rng.next(), rng.next()};
    end else if (ctl.ring_request && ring_rst_n && ring_high_edges >= 3 && !ctl.ring_pending) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ctl.ring_request_word;
      ctl.ring_request = 0;
      ctl.ring_pending = 1;
      ctl.ring_returned = 0;
      ctl.ring_aborted = 0;
      ctl.ring_sent_cycle = ring_cycle + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {rng.next(), rng.next()};
    end
    -> ring_sampled;
  end

  // ------------------------------------------------------------------
  // Configuration as software does it
  // ------------------------------------------------------------------
  function automatic bit [31:0] config_word(bit enable, bit flush, int adapter, int group, int weight, int ceiling);
    return {9'd0, 7'(ceiling), 4'd0, 4'(weight), 2'd0, 2'(group), 2'(adapter), flush, enable};
  endfunction

  task automatic grant(bit to_pool, int path, int count, int tag = 0, int delay = 0);
    partner.grant(to_pool, to_pool ? 11'd0 : partner.hopid[path], count, cycle + delay, tag);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  task automatic lose_core_state();
    model.clear();
    partner.clear();
    grant_log.delete();
    for (int a = 0; a < 4; a++) begin
      adapter_queue[a].delete();
      ctl.generate_on[a] = 0;
      ctl.generate_paths[a].delete();
    end
  endtask

  // ------------------------------------------------------------------
  // Reset pins, pulsed at the request of the scenarios
  // ------------------------------------------------------------------
  event reset_request;
  event reset_asserted;
  event reset_released;

  initial
    forever begin
      @(reset_request);
      #(ctl.reset_phase_ns * 1ns);
      if (ctl.reset_core)
        core_rst_n = 1'b0;
      if (ctl.reset_ring)
        ring_rst_n = 1'b0;
      -> reset_asserted;
      #(ctl.reset_length_ns * 1ns);
      if (ctl.reset_core)
        core_rst_n = 1'b1;
      if (ctl.reset_ring)
        ring_rst_n = 1'b1;
      -> reset_released;
    end

  // ------------------------------------------------------------------
  // Scenarios. They live in a class so that the simulator keeps each task as its own routine.
  // ------------------------------------------------------------------
  class txs_scenarios;

  task automatic tick(int count = 1);
    repeat (count) @(sampled);
  endtask

  // One transaction; status -1 when a ring reset ended it. The wait is bounded.
  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output int status,
                             output bit [31:0] read_data, input bit [7:0] hops = 0, input bit done = 0,
                             input bit expect_abort = 0);
    bit [63:0] word;
    int waited;
    status = -1;
    read_data = '0;
    while (ctl.ring_request || ctl.ring_pending)
      @(ring_sampled);
    word = ring_word(hops, write, address, data);
    word[54] = done;
    ctl.ring_request_word = word;
    ctl.ring_request = 1;
    while (ctl.ring_request)
      @(ring_sampled);
    waited = 0;
    while (!ctl.ring_returned && !ctl.ring_aborted) begin
      @(ring_sampled);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring transaction %016h did not come back in 400 ring cycles", word));
        ctl.ring_pending = 0;
        return;
      end
    end
    if (ctl.ring_aborted) begin
      if (!expect_abort)
        fail($sformatf("ring transaction %016h ended by a ring reset", word));
      return;
    end

    // fields that every node keeps
    if (ctl.ring_answer[55] !== write || ctl.ring_answer[47:32] !== address || ctl.ring_answer[51:48] !== 4'h0)
      fail($sformatf("ring transaction %016h came back as %016h", word, ctl.ring_answer));
    if (done || hops != 0) begin
      if (ctl.ring_answer[63:56] !== (done ? hops : hops - 8'd1) || ctl.ring_answer[54] !== done ||
          ctl.ring_answer[53:52] !== 2'd0 || ctl.ring_answer[31:0] !== data)
        fail($sformatf("forwarded transaction %016h came back as %016h", word, ctl.ring_answer));
      if (ctl.ring_answer_cycle - ctl.ring_sent_cycle != 2)
        fail($sformatf("forwarded transaction took %0d ring cycles, not 2", ctl.ring_answer_cycle - ctl.ring_sent_cycle));
    end else if (ctl.ring_answer[63:56] !== 8'd0 || ctl.ring_answer[54] !== 1'b1 || ctl.ring_answer[53:52] == 2'd0)
      fail($sformatf("transaction %016h came back as %016h, not performed", word, ctl.ring_answer));
    status = int'(ctl.ring_answer[53:52]);
    read_data = ctl.ring_answer[31:0];
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data, int expect_status = 1);
    int status;
    bit [31:0] ignored;
    ring_access(1, address, data, status, ignored);
    if (status != expect_status)
      fail($sformatf("write of %08h to %04h: status %0d, expected %0d", data, address, status, expect_status));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data, input int expect_status = 1);
    int status;
    ring_access(0, address, 0, status, data);
    if (status != expect_status)
      fail($sformatf("read of %04h: status %0d, expected %0d", address, status, expect_status));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] value, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("register %04h %s reads %08h, expected %08h", address, what, data, value));
  endtask

  task automatic path_setup(int path, int adapter, int group, int weight, int ceiling, int credit,
                            bit load_credit = 1);
    reg_write(path_address(path, 1), {5'd0, hopid_out(path), 5'd0, hopid_in(path)});
    if (load_credit)
      reg_write(path_address(path, 2), credit);
    reg_write(path_address(path, 0), config_word(1, 0, adapter, group, weight, ceiling));
    model.enable[path] = 1;
    model.adapter[path] = adapter;
    model.priority_group[path] = group;
    model.in_hopid[path] = hopid_in(path);
    model.out_hopid[path] = hopid_out(path);
    partner.hopid[path] = hopid_out(path);
    partner.dedicated[path] = credit;
    if (load_credit)
      partner.advertise(path, credit);
  endtask

  task automatic path_disable(int path, int adapter, int group, int weight, int ceiling);
    reg_write(path_address(path, 0), config_word(0, 0, adapter, group, weight, ceiling));
    model.enable[path] = 0;
  endtask

  task automatic pool_setup(int allocation, int count);
    reg_write(16'h001, allocation);
    reg_write(16'h002, count);
    partner.pool = count;
    partner.advertise(-1, count);
  endtask

  // Assert core_rst_n a little after a core_clk edge and hold it for length_ns.
  // Assert the chosen resets phase_ns after now; the core's state is lost when its pin falls.
  task automatic reset_start(bit core, bit ring, real length_ns, real phase_ns);
    ctl.reset_core = core;
    ctl.reset_ring = ring;
    ctl.reset_length_ns = length_ns;
    ctl.reset_phase_ns = phase_ns;
    -> reset_request;
    @(reset_asserted);
    if (core) begin
      ctl.checking = 1;
      lose_core_state();
    end
  endtask

  task automatic reset_end();
    @(reset_released);
  endtask

  task automatic reset_pulse(bit core, bit ring, real length_ns, real phase_ns);
    reset_start(core, ring, length_ns, phase_ns);
    reset_end();
  endtask

  task automatic core_reset(real length_ns, real phase_ns = 0.3);
    @(posedge core_clk);
    reset_pulse(1, 0, length_ns, phase_ns);
  endtask

  task automatic ring_reset(real length_ns, real phase_ns = 1.7);
    @(posedge ring_clk);
    reset_pulse(0, 1, length_ns, phase_ns);
  endtask

  task automatic wait_core_active();
    int waited = 0;
    while (!core_active) begin
      tick();
      if (++waited > 1000) begin
        fail("the core domain did not leave reset");
        return;
      end
    end
  endtask

  // both resets from time zero, then the start of checking
  task automatic power_on();
    ctl.checking = 1;
    reset_pulse(1, 1, 60.37, 0.0);
    wait_core_active();
  endtask

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------
  task automatic wait_drained(int limit, string what);
    int waited = 0;
    while (adapter_backlog() > 0 || model.outstanding() > 0 || in_packet) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d packets at adapters, %0d queued", what, limit,
                       adapter_backlog(), model.outstanding()));
        for (int p = 0; p < P; p++)
          if (model.expected[p].size() > 0)
            $display("  path %0d: %0d packets waiting, first %0d accepted in cycle %0d", p,
                     model.expected[p].size(), model.expected[p][0].serial, model.expected[p][0].last_cycle);
        return;
      end
    end
  endtask

  task automatic wait_partner_idle(int limit);
    int waited = 0;
    while (!partner.idle()) begin
      tick();
      if (++waited > limit) begin
        fail("the link partner still holds buffers or grants");
        return;
      end
    end
    tick(16);
  endtask

  task automatic wait_packet(txs_packet packet, int limit, string what);
    int waited = 0;
    while (!packet.sent) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s: packet %0d of path %0d not sent after %0d cycles", what, packet.serial, packet.path,
                       limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int adapter, int count, int limit, string what);
    int waited = 0;
    while (accepted_packets[adapter] < count) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s: adapter %0d took %0d packets, not %0d, in %0d cycles", what, adapter,
                       accepted_packets[adapter], count, limit));
        return;
      end
    end
  endtask

  // Credit conservation at rest: every counter back at its allocation, no pool debt and no overflow
  task automatic check_credit_at_rest(int paths[$], int pool);
    bit [31:0] data;
    foreach (paths[i]) begin
      reg_expect(path_address(paths[i], 2), partner.dedicated[paths[i]], $sformatf("(PATH_CREDIT %0d at rest)", paths[i]));
      reg_read(path_address(paths[i], 3), data);
      if (data[27:16] != 0 || data[7:0] != 0 || data[8] != 1)
        fail($sformatf("PATH_STATUS %0d at rest reads %08h: blocks %0d, empty %0d, debt %0d", paths[i], data,
                       data[7:0], data[8], data[27:16]));
    end
    reg_expect(16'h002, pool, "(POOL_COUNT at rest)");
    reg_read(16'h003, data);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS at rest reads %08h: CREDIT_OVF with no counter past its width", data));
  endtask

  task automatic note_credit_latency(int tag, txs_packet packet, string what);
    longint latency;
    if (!grant_cycle.exists(tag)) begin
      fail($sformatf("%s: grant %0d was never driven", what, tag));
      return;
    end
    latency = packet.header_cycle - grant_cycle[tag] - 5;
    $display("credit latency %s: grant in cycle %0d, header in cycle %0d, %0d", what, grant_cycle[tag],
             packet.header_cycle, latency);
    if (latency > ctl.max_credit_latency)
      ctl.max_credit_latency = latency;
  endtask

  // one window of backlogged traffic with the sink always ready
  task automatic measure_window(int length, int shortest, string what, output real words_per_cycle, output real gbps);
    ctl.window_cycles = 0;
    ctl.window_words = 0;
    ctl.window_bits = 0;
    ctl.window_cut = 0;
    ctl.measure_on = 1;
    while (ctl.measure_on && ctl.window_cycles < length)
      tick();
    ctl.measure_on = 0;
    words_per_cycle = ctl.window_cycles > 0 ? real'(ctl.window_words) / real'(ctl.window_cycles) : 0.0;
    gbps = ctl.window_cycles > 0 ? real'(ctl.window_bits) / (real'(ctl.window_cycles) * period_ns) : 0.0;
    $display("window %s: %0d cycles, %0d words, %0.4f words a cycle, %0.2f Gbps", what, ctl.window_cycles,
             ctl.window_words, words_per_cycle, gbps);
    if (ctl.window_cut)
      $display("window %s: closed early, when the backlog fell below its floor", what);
    if (ctl.window_cycles < shortest)
      fail($sformatf("%s: the backlog lasted only %0d cycles, fewer than %0d", what, ctl.window_cycles, shortest));
    if (words_per_cycle < ctl.min_words_per_cycle)
      ctl.min_words_per_cycle = words_per_cycle;
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  // a clean core domain: reset at its minimum length, then wait until the ring node sees it end
  task automatic fresh_start();
    core_reset(CORE_RESET_NS);
    wait_core_active();
    repeat (5)
      @(ring_sampled);
  endtask

  task automatic stop_traffic();
    for (int a = 0; a < 4; a++)
      ctl.generate_on[a] = 0;
  endtask

  task automatic traffic(int adapter, int paths[$], int low, int high, int limit = 0);
    ctl.generate_paths[adapter] = paths;
    ctl.generate_low[adapter] = low;
    ctl.generate_high[adapter] = high;
    ctl.generate_limit[adapter] = limit;
    ctl.generated[adapter] = 0;
    ctl.generate_on[adapter] = 1;
  endtask

  task automatic check_id();
    reg_expect(16'h000, {24'h545853, 8'(P)}, "(ID)");
  endtask

  task automatic check_drop_counters();
    for (int a = 0; a < 4; a++) begin
      reg_expect(16'(16'h008 + a), model.drops[a], $sformatf("(DROP_COUNT %0d)", a));
      reg_expect(16'(16'h00C + a), model.length_errors[a], $sformatf("(LEN_ERR_COUNT %0d)", a));
      model.drops[a] = 0;
      model.length_errors[a] = 0;
    end
    // read clears them
    for (int a = 0; a < 4; a++) begin
      reg_expect(16'(16'h008 + a), 0, "(DROP_COUNT after a read)");
      reg_expect(16'(16'h00C + a), 0, "(LEN_ERR_COUNT after a read)");
    end
  endtask

  task automatic read_free_blocks(output int blocks);
    bit [31:0] data;
    reg_read(16'h004, data);
    blocks = int'(data[7:0]);
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: every path backlogged, 1 to 256 bytes, sink always ready
  // ------------------------------------------------------------------
  task automatic test_workload();
    int paths[$];
    int idle_blocks;
    int waited;
    real words;
    real gbps;

    power_on();
    check_id();
    read_free_blocks(idle_blocks);
    pool_setup(64, 64);
    for (int p = 0; p < P; p++) begin
      path_setup(p, p % 4, (p / 4) % 4, 1 + p % 4, 10, 16);
      paths.push_back(p);
    end
    partner.delay_low = 8;
    partner.delay_high = 32;
    for (int a = 0; a < 4; a++) begin
      int own[$];
      for (int p = a; p < P; p += 4)
        own.push_back(p);
      traffic(a, own, 1, 256);
    end

    waited = 0;
    while (model.outstanding() < 48 && waited < 4000) begin
      tick();
      waited++;
    end
    measure_window(10000, 5000, "sustained workload", words, gbps);
    $display("FIGURE egress_gbps %0.2f", gbps);
    $display("FIGURE egress_words_per_cycle %0.4f", words);

    stop_traffic();
    wait_drained(40000, "workload");
    wait_partner_idle(4000);
    check_credit_at_rest(paths, 64);
    reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS at rest)");
    check_drop_counters();
    $display("workload: %0d packets, %0d words", egress_packets, egress_words);
  endtask

  // ------------------------------------------------------------------
  // Short packets with one, two, three and four active paths
  // ------------------------------------------------------------------
  task automatic check_share(string what, int picks, int total, real expected, real tolerance);
    real share;
    share = total > 0 ? real'(picks) / real'(total) : 0.0;
    $display("  %s: share %0.3f, expected %0.3f", what, share, expected);
    if (share < expected - tolerance || share > expected + tolerance)
      fail($sformatf("%s: share %0.3f of %0d picks, expected %0.3f", what, share, total, expected));
  endtask

  task automatic test_short();
    int picks[4];
    int groups[4];
    int weights[4][3] = '{'{3, 1, 2}, '{5, 2, 1}, '{9, 6, 3}, '{12, 7, 4}};
    int trios[4][3] = '{'{0, 3, 15}, '{1, 3, 8}, '{2, 3, 13}, '{0, 3, 10}};
    int wrap_paths[4][3] = '{'{5, 9, 14}, '{4, 8, 12}, '{6, 10, 15}, '{5, 11, 13}};
    int wrap_weights[4][3] = '{'{2, 1, 3}, '{3, 2, 1}, '{2, 3, 1}, '{2, 1, 3}};
    power_on();

    // One beat a packet where a path must keep up with its weight, since enqueue takes one packet a cycle
    short_window("short, one path", '{0}, '{0}, '{1}, '{8}, '{0}, 4, picks);

    fresh_start();
    short_window("short, two paths", '{0, 1}, '{1, 1}, '{2, 1}, '{8, 8}, '{0, 1}, 24, picks);
    check_share("path 0 of two, weight 2 against 1", picks[0], picks[0] + picks[1], 2.0 / 3.0, 0.02);
    check_order("two paths, weights 2 and 1", '{0, 1}, '{2, 1});

    // one path in the top group, the lower two share what it leaves
    fresh_start();
    short_window("short, three paths", '{0, 1, 2}, '{3, 1, 1}, '{1, 1, 3}, '{12, 8, 8}, '{1, 2}, 8, picks);
    check_share("path 2 of the lower group, weight 3 against 1", picks[2], picks[1] + picks[2], 0.75, 0.02);

    // four adapters at once, 4 to 12 bytes, every packet one word
    fresh_start();
    short_window("short, four paths", '{0, 1, 2, 3}, '{2, 2, 2, 2}, '{1, 1, 1, 1}, '{12, 12, 12, 12}, '{0, 1, 2, 3}, 4,
                 picks);
    for (int p = 0; p < 4; p++)
      check_share($sformatf("path %0d of four equal paths", p), picks[p], picks[0] + picks[1] + picks[2] + picks[3],
                  0.25, 0.02);
    check_order("four equal paths", '{0, 1, 2, 3}, '{1, 1, 1, 1});

    // Weights with every bit set somewhere, three paths in each group. Path 3 sits between a lower and a
    // higher path, so that the turn must wrap from the highest to the lowest.
    for (int g = 0; g < 4; g++) begin
      int total;
      fresh_start();
      total = weights[g][0] + weights[g][1] + weights[g][2];
      short_window($sformatf("short, group %0d, weights %0d, %0d and %0d", g, weights[g][0], weights[g][1], weights[g][2]),
                   '{trios[g][0], trios[g][1], trios[g][2]}, '{g, g, g}, '{weights[g][0], weights[g][1], weights[g][2]},
                   '{8, 8, 8}, '{0, 1, 2}, 16, picks);
      for (int i = 0; i < 3; i++)
        check_share($sformatf("path %0d, weight %0d of %0d", trios[g][i], weights[g][i], total), picks[i],
                    picks[0] + picks[1] + picks[2], real'(weights[g][i]) / real'(total), 0.02);
      check_order($sformatf("group %0d trio", g), '{trios[g][0], trios[g][1], trios[g][2]},
                  '{weights[g][0], weights[g][1], weights[g][2]});
    end

    // round-robin over paths spread across the path numbers
    fresh_start();
    short_window("short, round-robin over 2, 5, 9, 14", '{2, 5, 9, 14}, '{0, 0, 0, 0}, '{1, 1, 1, 1}, '{8, 8, 8, 8},
                 '{0, 1, 2, 3}, 12, picks);
    check_order("round-robin over 2, 5, 9, 14", '{2, 5, 9, 14}, '{1, 1, 1, 1});
    fresh_start();
    short_window("short, round-robin over 1, 3, 8, 12", '{1, 3, 8, 12}, '{1, 1, 1, 1}, '{1, 1, 1, 1}, '{8, 8, 8, 8},
                 '{0, 1, 2, 3}, 12, picks);
    check_order("round-robin over 1, 3, 8, 12", '{1, 3, 8, 12}, '{1, 1, 1, 1});

    // Every active path of the group above path 3, and the lowest with a weight of 2 or 3, so that the turn wraps
    // to a path that must then keep it for exactly that many picks. Paths 3 and 4, disabled in the same group
    // where they are not active, have weights of their own that must lend no picks to the turn holder.
    for (int g = 0; g < 4; g++) begin
      int high[3];
      high = wrap_paths[g];
      fresh_start();
      if (high[0] != 4)
        reg_write(path_address(4, 0), config_word(0, 0, 0, g, 6, 8));
      reg_write(path_address(3, 0), config_word(0, 0, 3, g, 13, 8));
      short_window($sformatf("short, group %0d, round-robin over %0d, %0d, %0d", g, high[0], high[1], high[2]),
                   '{high[0], high[1], high[2]}, '{g, g, g}, '{wrap_weights[g][0], wrap_weights[g][1], wrap_weights[g][2]},
                   '{8, 8, 8}, '{0, 1, 2}, 16, picks);
      for (int i = 0; i < 3; i++)
        check_share($sformatf("path %0d, weight %0d of 6", high[i], wrap_weights[g][i]), picks[i],
                    picks[0] + picks[1] + picks[2], real'(wrap_weights[g][i]) / 6.0, 0.02);
      check_order($sformatf("group %0d above path 3", g), '{high[0], high[1], high[2]},
                  '{wrap_weights[g][0], wrap_weights[g][1], wrap_weights[g][2]});
    end

    $display("FIGURE egress_words_per_cycle %0.4f", ctl.min_words_per_cycle);
  endtask

  // Path paths[i] runs on adapter i. The window stays open while each path listed in floor (by position)
  // has at least depth packets taken and not sent. Some of those sit in the ingress pipeline, so a
  // weighted path needs a deep count to stay eligible in the scheduler.
  task automatic short_window(string what, int paths[$], int groups[$], int weights[$], int highs[$], int floor[$],
                              int depth, output int picks[4]);
    int earlier[4];
    real words;
    real gbps;
    int waited;

    foreach (paths[i]) begin
      path_setup(paths[i], i, groups[i], weights[i], 100 / paths.size(), 0);
      partner.dedicated[paths[i]] = 255;
    end
    partner.delay_low = 8;
    partner.delay_high = 24;
    foreach (paths[i])
      traffic(i, '{paths[i]}, 4, highs[i]);
    waited = 0;
    while (model.outstanding() < 96 && waited < 3000) begin
      tick();
      waited++;
    end
    foreach (paths[i])
      grant(0, paths[i], 255);
    while (egress_words == 0 || last_egress_cycle < cycle - 1)
      tick();
    foreach (paths[i])
      earlier[i] = path_picks[paths[i]];
    ctl.priority_check = 1;
    ctl.floor_paths.delete();
    foreach (floor[i])
      ctl.floor_paths.push_back(paths[floor[i]]);
    ctl.path_floor = depth;
    ctl.window_sequence.delete();
    measure_window(1500, 300, what, words, gbps);
    ctl.floor_paths.delete();
    ctl.priority_check = 0;
    foreach (picks[i])
      picks[i] = 0;
    foreach (paths[i]) begin
      picks[i] = path_picks[paths[i]] - earlier[i];
      $display("  path %0d group %0d weight %0d: %0d picks", paths[i], groups[i], weights[i], picks[i]);
    end
    stop_traffic();
    wait_drained(20000, what);
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 0);
  endtask

  // Picks of one group in the window: a path keeps the turn for WEIGHT picks (0 counts as 1), then the
  // turn goes to the next path in increasing number. The check starts at the first change of turn.
  task automatic check_order(string what, int paths[$], int weights[$]);
    int order[$];
    int weight_of[int];
    int current;
    int run;
    int expected;
    int start;
    int next_index;
    int wrong;

    order = paths;
    order.sort();
    foreach (paths[i])
      weight_of[paths[i]] = weights[i] == 0 ? 1 : weights[i];
    start = -1;
    for (int i = 1; i < ctl.window_sequence.size(); i++)
      if (ctl.window_sequence[i] != ctl.window_sequence[i - 1]) begin
        start = i;
        break;
      end
    if (start < 0) begin
      fail($sformatf("%s: the turn never moved in %0d picks", what, ctl.window_sequence.size()));
      return;
    end
    current = ctl.window_sequence[start];
    run = 1;
    wrong = 0;
    for (int i = start + 1; i < ctl.window_sequence.size(); i++) begin
      if (run < weight_of[current])
        expected = current;
      else begin
        next_index = 0;
        foreach (order[k])
          if (order[k] == current)
            next_index = (k + 1) % order.size();
        expected = order[next_index];
      end
      if (ctl.window_sequence[i] != expected) begin
        if (wrong == 0)
          fail($sformatf("%s: pick %0d of the window went to path %0d, expected path %0d (path %0d had %0d of %0d picks)",
                         what, i, ctl.window_sequence[i], expected, current, run, weight_of[current]));
        wrong++;
      end
      if (ctl.window_sequence[i] == current)
        run++;
      else begin
        current = ctl.window_sequence[i];
        run = 1;
      end
    end
    $display("  %s: %0d picks in turn order, %0d out of it", what, ctl.window_sequence.size() - start - wrong, wrong);
  endtask


  // ------------------------------------------------------------------
  // Latency: header latency on every adapter, credit latency
  // ------------------------------------------------------------------
  task automatic wait_quiet();
    int waited = 0;
    int calm = 0;
    while (calm < 30) begin
      tick();
      calm = (model.outstanding() == 0 && adapter_backlog() == 0 && partner.idle() && eg_valid === 1'b0) ? calm + 1 : 0;
      if (++waited > 5000) begin
        fail("the block did not come to rest");
        return;
      end
    end
  endtask

  // the link partner frees the oldest buffer of a path now, with a tagged grant
  task automatic partner_free(int path, int tag);
    txs_held entry;
    if (partner.held[path].size() == 0) begin
      fail($sformatf("the link partner holds no buffer of path %0d", path));
      return;
    end
    entry = partner.held[path].pop_front();
    partner.occupancy[path] -= entry.cost;
    grant(0, path, entry.cost, tag);
  endtask

  // a packet that waits for credit
  task automatic send_waiting(int path, int length, output txs_packet packet);
    packet = make_packet(model.adapter[path], length, model.in_hopid[path]);
    adapter_queue[model.adapter[path]].push_back(packet);
    while (packet.last_cycle == 0)
      tick();
    tick(60);
    if (packet.sent)
      fail($sformatf("packet %0d of path %0d left without credit", packet.serial, path));
  endtask

  task automatic test_latency();
    int paths[$];
    int lengths[2] = '{8, 256};
    txs_packet packet;
    txs_packet first;
    txs_packet second;
    int waited;

    power_on();
    for (int a = 0; a < 4; a++) begin
      path_setup(a, a, 0, 1, 8, 64);
      paths.push_back(a);
    end

    ctl.measure_latency = 1;
    for (int round = 0; round < 3; round++)
      for (int a = 0; a < 4; a++)
        foreach (lengths[i]) begin
          wait_quiet();
          tick(rng.range(0, 7));
          packet = make_packet(a, lengths[i], hopid_in(a));
          adapter_queue[a].push_back(packet);
          wait_packet(packet, 400, "header latency");
          $display("header latency, adapter %0d, %0d bytes: %0d cycles", a, lengths[i],
                   packet.header_cycle - packet.last_cycle);
          if (packet.sent && packet.header_cycle - packet.last_cycle > 12)
            fail($sformatf("adapter %0d, %0d bytes: header %0d cycles after the last beat, over the budget of 12", a,
                           lengths[i], packet.header_cycle - packet.last_cycle));
        end
    ctl.measure_latency = 0;
    $display("FIGURE header_latency_cycles %0d", ctl.max_header_latency);

    // a dedicated grant of one credit; the partner has room for 4 and advertises it bit by bit
    path_setup(4, 0, 0, 1, 8, 0);
    partner.dedicated[4] = 4;
    paths.push_back(4);
    wait_quiet();
    send_waiting(4, 64, packet);
    grant(0, 4, 1, 1);
    wait_packet(packet, 200, "dedicated grant");
    note_credit_latency(1, packet, "dedicated grant, one credit");

    // the last of four one-credit grants (the first came back with the packet above)
    wait_quiet();
    send_waiting(4, 256, packet);
    for (int k = 0; k < 2; k++)
      grant(0, 4, 1);
    tick(60);
    if (packet.sent)
      fail("a four-credit packet left on three credits");
    grant(0, 4, 1, 2);
    wait_packet(packet, 200, "fourth grant");
    note_credit_latency(2, packet, "fourth one-credit grant");

    // a pool grant
    reg_write(16'h001, 8);
    partner.pool = 5;
    path_setup(5, 1, 0, 1, 8, 0);
    paths.push_back(5);
    partner.hold[5] = 1;
    wait_quiet();
    send_waiting(5, 64, packet);
    grant(1, 0, 1, 3);
    wait_packet(packet, 200, "pool grant");
    note_credit_latency(3, packet, "pool grant");

    // two pool-funded paths and a pool grant that covers one packet
    path_setup(6, 2, 0, 1, 8, 0);
    path_setup(7, 3, 0, 1, 8, 0);
    paths.push_back(6);
    paths.push_back(7);
    partner.hold[6] = 1;
    partner.hold[7] = 1;
    first = make_packet(2, 256, hopid_in(6));
    second = make_packet(3, 256, hopid_in(7));
    adapter_queue[2].push_back(first);
    adapter_queue[3].push_back(second);
    while (first.last_cycle == 0 || second.last_cycle == 0)
      tick();
    tick(60);
    if (first.sent || second.sent)
      fail("a pool-funded packet left with the pool empty");
    grant(1, 0, 4, 4);
    waited = 0;
    while (!first.sent && !second.sent && waited < 200) begin
      tick();
      waited++;
    end
    if (second.sent) begin
      packet = first;
      first = second;
      second = packet;
    end
    if (!first.sent)
      fail("no packet left after a pool grant of 4");
    else
      note_credit_latency(4, first, "pool grant, two paths waiting");
    tick(150);
    if (second.sent)
      fail("both pool-funded packets left on one packet's pool credit");

    // repaying the first path's debt refills the pool for the second
    partner_free(first.path, 5);
    wait_packet(second, 200, "debt repayment");
    note_credit_latency(5, second, "repaid debt unblocks another path");
    $display("FIGURE credit_latency_cycles %0d", ctl.max_credit_latency);

    for (int p = 0; p < P; p++)
      partner.release_path(p, cycle);
    wait_drained(2000, "latency");
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 5);
  endtask

  // ------------------------------------------------------------------
  // Credit cases: pool reservation, double spend, fragmentation, debt, overflow
  // ------------------------------------------------------------------

  // O4: a lower group that returns one credit a packet must not keep the pool below a top-group packet's cost
  task automatic credit_lower_group_starvation();
    txs_packet big_packet;
    txs_packet small_packet;
    bit [31:0] data;
    int lower_before;

    fresh_start();
    pool_setup(4, 4);
    path_setup(0, 0, 3, 1, 20, 0);
    path_setup(1, 1, 0, 1, 60, 0);
    partner.delay_low = 30;
    partner.delay_high = 30;
    partner.hold[1] = 1;
    small_packet = make_packet(1, 16, hopid_in(1));
    adapter_queue[1].push_back(small_packet);
    wait_packet(small_packet, 200, "O4 first lower-group packet");

    big_packet = make_packet(0, 256, hopid_in(0));
    adapter_queue[0].push_back(big_packet);
    while (big_packet.last_cycle == 0)
      tick();
    lower_before = path_picks[1];
    traffic(1, '{1}, 16, 64, 150);
    tick(200);
    if (big_packet.sent)
      fail("O4: the top-group packet left on 3 pool credits");
    if (path_picks[1] != lower_before)
      fail($sformatf("O4: %0d lower-group packets took pool credit reserved for the top group",
                     path_picks[1] - lower_before));
    reg_read(16'h003, data);
    if (data[1] !== 1'b1 || data[14:8] !== 7'd0)
      fail($sformatf("O4: STATUS reads %08h, expected the pool reserved for path 0", data));
    reg_read(path_address(0, 3), data);
    if (data[9] !== 1'b1)
      fail($sformatf("O4: PATH_STATUS 0 reads %08h, expected the reservation bit", data));

    partner.release_path(1, cycle);
    wait_packet(big_packet, 300, "O4 top-group packet");
    if (path_picks[1] != lower_before)
      fail("O4: a lower-group packet left before the top-group packet");
    wait_drained(20000, "O4");
    wait_partner_idle(2000);
    check_credit_at_rest('{0, 1}, 4);
    stop_traffic();
  endtask

  // L1: two pool-funded packets of cost 4 and a pool of 4
  task automatic credit_double_spend();
    txs_packet first;
    txs_packet second;

    fresh_start();
    pool_setup(8, 4);
    path_setup(0, 0, 2, 1, 8, 0);
    path_setup(1, 1, 2, 1, 8, 0);
    partner.hold[0] = 1;
    partner.hold[1] = 1;
    first = make_packet(0, 256, hopid_in(0));
    second = make_packet(1, 256, hopid_in(1));
    adapter_queue[0].push_back(first);
    adapter_queue[1].push_back(second);
    while (first.last_cycle == 0 || second.last_cycle == 0)
      tick();
    tick(150);
    if (first.sent + second.sent != 1)
      fail($sformatf("L1: %0d of two cost-4 packets left on a pool of 4", first.sent + second.sent));
    partner.release_path(first.sent ? 0 : 1, cycle);
    wait_packet(first.sent ? second : first, 300, "L1 second packet");
    partner.release_path(0, cycle);
    partner.release_path(1, cycle);
    wait_drained(2000, "L1");
    wait_partner_idle(2000);
    check_credit_at_rest('{0, 1}, 4);
  endtask

  // L4: a cost-1 path and a cost-4 path of equal weight, the partner returning one credit per 64 bytes
  task automatic credit_fragmentation();
    int earlier[2];
    int picks[2];

    fresh_start();
    pool_setup(4, 4);
    path_setup(0, 0, 1, 1, 30, 0);
    path_setup(1, 1, 1, 1, 30, 0);
    partner.per_credit = 1;
    partner.delay_low = 20;
    partner.delay_high = 40;
    traffic(0, '{0}, 33, 64);
    traffic(1, '{1}, 193, 256);
    tick(500);
    earlier[0] = path_picks[0];
    earlier[1] = path_picks[1];
    tick(10000);
    picks[0] = path_picks[0] - earlier[0];
    picks[1] = path_picks[1] - earlier[1];
    $display("L4: %0d cost-1 and %0d cost-4 picks in 10000 cycles", picks[0], picks[1]);
    if (picks[0] + picks[1] < 50)
      fail($sformatf("L4: only %0d picks in 10000 cycles", picks[0] + picks[1]));
    check_share("L4 cost-4 path against a cost-1 path of equal weight", picks[1], picks[0] + picks[1], 0.5, 0.05);
    stop_traffic();
    wait_drained(20000, "L4");
    wait_partner_idle(4000);
    partner.per_credit = 0;
    check_credit_at_rest('{0, 1}, 4);
  endtask

  // The reservation holds while a third path moves the round-robin past the large packet
  task automatic credit_reservation_third_path();
    txs_packet big_packet;
    txs_packet small_packet;
    bit [31:0] data;
    int before_small;
    int before_third;

    fresh_start();
    pool_setup(4, 4);
    path_setup(0, 0, 1, 1, 10, 0);
    path_setup(1, 1, 1, 1, 40, 0);
    path_setup(2, 2, 1, 1, 40, 200);
    partner.hold[1] = 1;
    small_packet = make_packet(1, 32, hopid_in(1));
    adapter_queue[1].push_back(small_packet);
    wait_packet(small_packet, 200, "reservation: first small_packet packet");

    big_packet = make_packet(0, 256, hopid_in(0));
    adapter_queue[0].push_back(big_packet);
    while (big_packet.last_cycle == 0)
      tick();
    tick(20);
    before_small = path_picks[1];
    before_third = path_picks[2];
    traffic(1, '{1}, 16, 64, 100);
    traffic(2, '{2}, 16, 64, 400);
    tick(300);
    if (big_packet.sent)
      fail("reservation: the cost-4 packet left on 3 pool credits");
    if (path_picks[1] != before_small)
      fail($sformatf("reservation: %0d pool-funded packets took pool credit reserved for path 0",
                     path_picks[1] - before_small));
    if (path_picks[2] - before_third < 50)
      fail($sformatf("reservation: the dedicated-credit path sent only %0d packets", path_picks[2] - before_third));
    reg_read(16'h003, data);
    if (data[1] !== 1'b1 || data[14:8] !== 7'd0)
      fail($sformatf("reservation: STATUS reads %08h, expected the pool reserved for path 0", data));

    partner.release_path(1, cycle);
    wait_packet(big_packet, 300, "reservation: cost-4 packet");
    if (path_picks[1] != before_small)
      fail("reservation: a pool-funded packet left before the reserved one");
    wait_drained(20000, "reservation");
    stop_traffic();
    wait_partner_idle(4000);
    check_credit_at_rest('{0, 1, 2}, 4);
  endtask

  // A grant repays the path's pool debt earlier it adds to the dedicated counter
  task automatic credit_debt_first();
    txs_packet packet;
    bit [31:0] data;

    fresh_start();
    pool_setup(8, 8);
    path_setup(0, 0, 0, 1, 8, 2);
    partner.hold[0] = 1;
    packet = make_packet(0, 256, hopid_in(0));
    adapter_queue[0].push_back(packet);
    wait_packet(packet, 200, "debt: pool-funded packet");
    tick(20);
    reg_expect(path_address(0, 2), 2, "(PATH_CREDIT, dedicated credit untouched by a pool pick)");
    reg_read(path_address(0, 3), data);
    if (data[27:16] != 4)
      fail($sformatf("debt: PATH_STATUS reads %08h, expected a debt of 4", data));
    reg_expect(16'h002, 4, "(POOL_COUNT after a pool pick)");

    // the partner frees the packet and returns its 4 credits as 3 and 1
    void'(partner.held[0].pop_front());
    partner.occupancy[0] -= 4;
    grant(0, 0, 3);
    tick(20);
    reg_read(path_address(0, 3), data);
    if (data[27:16] != 1)
      fail($sformatf("debt: PATH_STATUS reads %08h after a grant of 3, expected a debt of 1", data));
    reg_expect(16'h002, 7, "(POOL_COUNT after a grant of 3 against a debt of 4)");
    reg_expect(path_address(0, 2), 2, "(PATH_CREDIT after a grant of 3 against a debt of 4)");
    grant(0, 0, 1);
    tick(20);
    reg_expect(16'h002, 8, "(POOL_COUNT with the debt repaid)");
    reg_expect(path_address(0, 2), 2, "(PATH_CREDIT with the debt repaid)");

    // dedicated credit covers a cost-2 packet, so no debt
    packet = make_packet(0, 128, hopid_in(0));
    adapter_queue[0].push_back(packet);
    wait_packet(packet, 200, "debt: dedicated packet");
    tick(20);
    reg_expect(path_address(0, 2), 0, "(PATH_CREDIT after a dedicated pick)");
    reg_expect(16'h002, 8, "(POOL_COUNT after a dedicated pick)");
    partner.release_path(0, cycle);
    wait_partner_idle(1000);
    check_credit_at_rest('{0}, 8);
  endtask

  // Counters saturate and set CREDIT_OVF, which only a write of 1 clears
  task automatic credit_overflow();
    txs_packet packet;
    bit [31:0] data;

    fresh_start();
    path_setup(0, 0, 0, 1, 8, 1000);
    grant(0, 0, 23, -1);
    tick(20);
    reg_expect(path_address(0, 2), 1023, "(PATH_CREDIT filled to its width)");
    reg_expect(16'h003, 0, "(STATUS with a counter at 1023 and no overflow)");
    grant(0, 0, 100, -1);
    tick(20);
    reg_expect(path_address(0, 2), 1023, "(PATH_CREDIT saturated)");
    reg_expect(16'h003, 1, "(STATUS with CREDIT_OVF)");
    reg_write(16'h003, 0);
    reg_expect(16'h003, 1, "(STATUS after writing 0)");
    reg_write(16'h003, 1);
    reg_expect(16'h003, 0, "(STATUS after writing 1)");

    reg_write(16'h002, 4000);
    grant(1, 0, 95, -1);
    tick(20);
    reg_expect(16'h002, 4095, "(POOL_COUNT filled to its width)");
    reg_expect(16'h003, 0, "(STATUS with the pool at 4095 and no overflow)");
    grant(1, 0, 100, -1);
    tick(20);
    reg_expect(16'h002, 4095, "(POOL_COUNT saturated)");
    reg_expect(16'h003, 1, "(STATUS with CREDIT_OVF from the pool)");
    reg_write(16'h003, 1);

    // a repayment that would lift the pool past its width
    reg_write(16'h001, 8);
    reg_write(16'h002, 8);
    partner.pool = 8;
    path_setup(1, 1, 0, 1, 8, 0);
    partner.hold[1] = 1;
    packet = make_packet(1, 256, hopid_in(1));
    adapter_queue[1].push_back(packet);
    wait_packet(packet, 200, "overflow: pool-funded packet");
    tick(20);
    reg_write(16'h002, 4094);
    grant(0, 1, 4, -1);
    tick(20);
    reg_expect(16'h002, 4095, "(POOL_COUNT saturated by a repayment)");
    reg_read(path_address(1, 3), data);
    if (data[27:16] != 0)
      fail($sformatf("overflow: PATH_STATUS 1 reads %08h, expected no debt", data));
    reg_expect(16'h003, 1, "(STATUS with CREDIT_OVF from a repayment)");
    reg_write(16'h003, 1);

    // a grant that lifts a counter past its width in a cycle with a pick on it
    path_setup(2, 2, 0, 1, 120, 1000);
    partner.dedicated[2] = 1000;
    partner.hold[2] = 1;
    for (int k = 0; k < 200; k++)
      send(2, 8, hopid_in(2));
    while (path_picks[2] < 60)
      tick();
    grant(0, 2, 255, -1);
    wait_drained(2000, "overflow in a pick cycle");
    tick(20);
    reg_read(path_address(2, 2), data);
    if (data > 1023 || data < 1023 - 200)
      fail($sformatf("overflow: PATH_CREDIT reads %0d after a grant that overflowed during picks", data));
    reg_expect(16'h003, 1, "(STATUS with CREDIT_OVF from a grant in a pick cycle)");
    reg_write(16'h003, 1);

    // A grant to a path that owes the pool: the rest after the repayment fills the counter to 1023 exactly,
    // then past it. PATH_CREDIT is loaded while the path is disabled, which keeps the debt.
    partner.clear();
    pool_setup(8, 8);
    for (int round = 0; round < 2; round++) begin
      path_setup(4, 0, 0, 1, 8, 0);
      partner.hold[4] = 1;
      packet = make_packet(0, 256, hopid_in(4));
      adapter_queue[0].push_back(packet);
      wait_packet(packet, 200, "overflow: pool-funded packet before a repayment");
      tick(20);
      path_disable(4, 0, 0, 1, 8);
      reg_write(path_address(4, 2), 1019 + round);
      grant(0, 4, 8, -1);
      tick(20);
      reg_expect(path_address(4, 2), 1023, "(PATH_CREDIT after a repayment and the rest of the grant)");
      reg_expect(16'h002, 8, "(POOL_COUNT after a repayment)");
      reg_read(path_address(4, 3), data);
      if (data[27:16] != 0)
        fail($sformatf("overflow: PATH_STATUS 4 reads %08h after the repayment, expected no debt", data));
      reg_read(16'h003, data);
      if (data[0] !== 1'(round))
        fail($sformatf("overflow: STATUS reads %08h after a repayment whose rest %s the counter", data,
                       round == 0 ? "fills exactly" : "overflows"));
      reg_write(16'h003, 1);
    end
    partner.clear();
  endtask

  // On every path, a grant that overflows the dedicated counter in a cycle in which the path is picked: 1020
  // credits in four grants, then 255 more once picks are under way on a deep queue of one-word packets.
  task automatic credit_overflow_in_pick();
    txs_packet packet;
    bit [31:0] data;

    fresh_start();
    for (int p = 0; p < P; p++) begin
      path_setup(p, p % 4, 0, 1, 60, 0);
      partner.dedicated[p] = 1023;
      partner.hold[p] = 1;
      for (int k = 0; k < 40; k++) begin
        packet = make_packet(p % 4, 8, hopid_in(p));
        adapter_queue[p % 4].push_back(packet);
      end
      while (packet.last_cycle == 0)
        tick();
      tick(30);
      for (int k = 0; k < 4; k++)
        grant(0, p, 255, 0, k);
      while (path_picks[p] < 10)
        tick();
      grant(0, p, 255);
      wait_drained(1000, $sformatf("overflow while path %0d is picked", p));
      tick(20);
      reg_read(path_address(p, 2), data);
      if (data > 1023 || data < 1023 - 40)
        fail($sformatf("overflow: PATH_CREDIT %0d reads %0d after a grant that overflowed in a pick cycle", p, data));
      reg_read(16'h003, data);
      if (data[0] !== 1'b1)
        fail($sformatf("overflow: STATUS reads %08h after a grant that overflowed path %0d in a pick cycle", data, p));
      reg_write(16'h003, 1);
    end
    partner.clear();
  endtask

  // A grant goes to the lowest path with its egress HopID, enabled or not; one that matches no path is counted.
  task automatic credit_grant_matching();
    fresh_start();
    path_setup(0, 0, 0, 1, 8, 0);
    reg_write(path_address(5, 1), {5'd0, hopid_out(0), 5'd0, hopid_in(5)});
    reg_write(path_address(5, 0), config_word(1, 0, 1, 0, 1, 8));
    reg_write(path_address(9, 1), {5'd0, hopid_out(9), 5'd0, hopid_in(9)});
    for (int p = 1; p < P; p++)
      if (p != 5 && p != 9)
        reg_write(path_address(p, 1), {5'd0, hopid_out(p), 5'd0, hopid_in(p)});
    grant(0, 0, 7, -1);
    partner.grant(0, 11'h7FE, 3, cycle, -1);
    partner.grant(0, hopid_out(9), 2, cycle, -1);
    partner.grant(0, 11'h7FD, 1, cycle, -1);
    grant(1, 0, 6, -1);
    tick(30);
    reg_expect(path_address(0, 2), 7, "(PATH_CREDIT of the lower of two paths with one egress HopID)");
    reg_expect(path_address(5, 2), 0, "(PATH_CREDIT of the higher of two paths with one egress HopID)");
    reg_expect(path_address(9, 2), 2, "(PATH_CREDIT of a disabled path that a grant names)");
    reg_expect(16'h005, 2, "(GRANT_DROP_COUNT)");
    reg_expect(16'h005, 0, "(GRANT_DROP_COUNT after a read)");
    reg_expect(16'h002, 6, "(POOL_COUNT after a pool grant)");
    partner.clear();
  endtask

  // R1: eight pool-funded packets; the partner returns the credit under the path's HopID, one a cycle
  task automatic credit_pool_repaid();
    txs_packet packet;
    fresh_start();
    pool_setup(8, 8);
    path_setup(0, 0, 0, 1, 16, 0);
    partner.hold[0] = 1;
    partner.per_credit = 1;
    for (int k = 0; k < 8; k++) begin
      packet = make_packet(0, 64, hopid_in(0));
      adapter_queue[0].push_back(packet);
    end
    wait_packet(packet, 400, "R1 eighth pool-funded packet");
    tick(20);
    reg_expect(16'h002, 0, "(POOL_COUNT with eight packets out)");
    partner.release_path(0, cycle);
    wait_partner_idle(1000);
    partner.per_credit = 0;
    check_credit_at_rest('{0}, 8);
  endtask

  // R3: a cost-4 and a cost-1 path of one group on a pool of 3; the cost-4 packet waits for at most 8 returned credits
  task automatic credit_same_group_bound();
    txs_packet big_packet;
    txs_packet small_packet;
    longint start;
    int returned;

    fresh_start();
    pool_setup(4, 4);
    path_setup(0, 0, 1, 1, 20, 0);
    path_setup(1, 1, 1, 1, 60, 0);
    partner.delay_low = 30;
    partner.delay_high = 30;
    partner.hold[1] = 1;
    small_packet = make_packet(1, 16, hopid_in(1));
    adapter_queue[1].push_back(small_packet);
    wait_packet(small_packet, 200, "R3 first cost-1 packet");
    traffic(1, '{1}, 16, 64, 150);
    tick(40);
    big_packet = make_packet(0, 256, hopid_in(0));
    adapter_queue[0].push_back(big_packet);
    while (big_packet.last_cycle == 0)
      tick();
    start = big_packet.last_cycle + 8;
    partner.release_path(1, cycle);
    wait_packet(big_packet, 2000, "R3 cost-4 packet");
    returned = 0;
    foreach (grant_log[i])
      if (grant_log[i] > start && grant_log[i] <= big_packet.header_cycle - 5)
        returned++;
    $display("R3: %0d pool credits came back before the cost-4 packet was picked", returned);
    if (returned > 8)
      fail($sformatf("R3: the cost-4 packet waited for %0d returned pool credits, more than 8", returned));
    wait_drained(20000, "R3");
    stop_traffic();
    wait_partner_idle(4000);
    check_credit_at_rest('{0, 1}, 4);
  endtask

  // S2: a path torn down with pool debt; the partner's grants under its HopID repay the pool
  task automatic credit_teardown_debt();
    txs_packet packet;
    bit [31:0] data;
    fresh_start();
    pool_setup(8, 8);
    path_setup(0, 0, 0, 1, 8, 0);
    partner.hold[0] = 1;
    packet = make_packet(0, 256, hopid_in(0));
    adapter_queue[0].push_back(packet);
    wait_packet(packet, 200, "teardown: pool-funded packet");
    path_disable(0, 0, 0, 1, 8);
    reg_write(path_address(0, 0), config_word(0, 1, 0, 0, 1, 8));
    reg_read(path_address(0, 3), data);
    if (data[27:16] != 4 || data[8] != 1)
      fail($sformatf("teardown: PATH_STATUS reads %08h, expected EMPTY and a debt of 4", data));
    partner.release_path(0, cycle);
    wait_partner_idle(1000);
    reg_expect(16'h002, 8, "(POOL_COUNT after grants to a torn-down path)");
    reg_read(path_address(0, 3), data);
    if (data[27:16] != 0)
      fail($sformatf("teardown: PATH_STATUS reads %08h after the grants, expected no debt", data));
    reg_expect(16'h005, 0, "(GRANT_DROP_COUNT after grants to a torn-down path)");
  endtask

  task automatic test_credit();
    power_on();
    credit_lower_group_starvation();
    credit_double_spend();
    credit_reservation_third_path();
    credit_fragmentation();
    credit_debt_first();
    credit_overflow();
    credit_overflow_in_pick();
    credit_grant_matching();
    credit_pool_repaid();
    credit_same_group_bound();
    credit_teardown_debt();
  endtask

  // ------------------------------------------------------------------
  // Errors: unmatched and malformed packets, ceilings, a full buffer, flush and reuse
  // ------------------------------------------------------------------
  // unmatched and malformed packets, and the lowest of two matching paths
  task automatic errors_classification();
    int paths[$];

    for (int p = 0; p < 4; p++) begin
      path_setup(p, p, 0, 1, 16, 200);
      paths.push_back(p);
    end

    // unmatched: wrong adapter, unknown HopID, disabled path
    reg_write(path_address(8, 1), {5'd0, hopid_out(8), 5'd0, hopid_in(8)});
    reg_write(path_address(8, 0), config_word(0, 0, 2, 0, 1, 8));
    send(1, 64, hopid_in(0));
    send(0, 64, 11'h7FF);
    send(2, 200, hopid_in(8));
    send(3, 1, hopid_in(2));
    for (int a = 0; a < 4; a++)
      send_to_path(a, rng.range(1, 256));
    wait_drained(3000, "unmatched packets");
    check_drop_counters();

    // the lowest of two matching paths takes the packet
    reg_write(path_address(10, 1), {5'd0, hopid_out(10), 5'd0, hopid_in(2)});
    reg_write(path_address(10, 2), 200);
    reg_write(path_address(10, 0), config_word(1, 0, 2, 0, 1, 16));
    model.enable[10] = 1;
    model.adapter[10] = 2;
    model.in_hopid[10] = hopid_in(2);
    model.out_hopid[10] = hopid_out(10);
    partner.hopid[10] = hopid_out(10);
    partner.dedicated[10] = 200;
    partner.advertise(10, 200);
    paths.push_back(10);
    for (int k = 0; k < 4; k++)
      send(2, 40, hopid_in(2));
    wait_drained(3000, "two matching paths");
    if (model.delivered[10] != 0)
      fail("the higher of two matching paths took a packet");
    wait_partner_idle(1000);
    path_disable(2, 2, 0, 1, 16);
    for (int k = 0; k < 4; k++)
      send(2, 40, hopid_in(2));
    wait_drained(3000, "the remaining matching path");
    if (model.delivered[10] != 4)
      fail($sformatf("path 10 sent %0d packets, expected 4 once path 2 was disabled", model.delivered[10]));
    path_setup(2, 2, 0, 1, 16, 200, 0);

    // malformed: length 0, above 256, last too early, last too late
    send(0, 0, hopid_in(0), 1);
    send_to_path(0, 100);
    send(0, 300, hopid_in(0), 38);
    send_to_path(0, 8);
    send(0, 100, hopid_in(0), 5);
    send_to_path(0, 256);
    send(0, 20, hopid_in(0), 5);
    send_to_path(0, 17);
    send(1, 511, hopid_in(1), 2);
    send_to_path(1, 3);
    wait_drained(3000, "malformed packets");
    check_drop_counters();

    // A path admits at most four packets ahead of its block count, so six malformed packets of five beats,
    // each admitted before its error shows, must not hold a well-formed packet behind them on any adapter.
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 6; k++)
        if (k % 2 == 0)
          send(a, 100, hopid_in(a), 5);
        else
          send(a, 20, hopid_in(a), 5);
      send_to_path(a, 64);
      send_to_path(a, 8);
    end
    wait_drained(3000, "well-formed packets behind admitted malformed ones");
    check_drop_counters();
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 0);
  endtask

  // Every path on every adapter in turn, one packet each. The adapter changes while the path is disabled.
  task automatic errors_every_adapter();
    int paths[$];
    for (int p = 0; p < P; p++) begin
      path_setup(p, 0, 0, 1, 8, 8);
      paths.push_back(p);
    end
    for (int a = 0; a < 4; a++) begin
      if (a > 0)
        for (int p = 0; p < P; p++) begin
          path_disable(p, a - 1, 0, 1, 8);
          reg_write(path_address(p, 0), config_word(1, 0, a, 0, 1, 8));
          model.enable[p] = 1;
          model.adapter[p] = a;
        end
      for (int p = 0; p < P; p++)
        send_to_path(p, rng.range(1, 64));
      wait_drained(2000, $sformatf("every path on adapter %0d", a));
    end
    check_drop_counters();
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 0);
  endtask

  // Packets for a path at its ceiling wait at the adapter; the path holds at most its ceiling plus 8 blocks.
  task automatic check_held(int adapter, int path, int taken, int ceiling, string what);
    bit [31:0] data;
    $display("%s: adapter %0d gave %0d packets to path %0d at ceiling %0d", what, adapter, taken, path, ceiling);
    if (taken < ceiling || taken > ceiling + 8)
      fail($sformatf("%s: adapter %0d gave %0d packets to path %0d at ceiling %0d before it stalled", what, adapter,
                     taken, path, ceiling));
    if (in_path_full[path] !== 1'b1)
      fail($sformatf("%s: in_path_full of path %0d at its ceiling is low", what, path));
    if (in_ready[adapter] !== 1'b0 || in_valid[adapter] !== 1'b1)
      fail($sformatf("%s: adapter %0d of a full path is not held", what, adapter));
    reg_read(path_address(path, 3), data);
    if (data[7:0] < ceiling || data[7:0] > ceiling + 8)
      fail($sformatf("%s: PATH_STATUS of path %0d at ceiling %0d reads %08h", what, path, ceiling, data));
  endtask

  task automatic errors_ceiling();
    int paths[$];
    int taken[4];
    int earlier[4];

    // eight-beat packets, with a packet for another path behind them
    path_setup(12, 3, 0, 1, 4, 0);
    path_setup(13, 3, 0, 1, 8, 100);
    partner.dedicated[12] = 40;
    paths = '{12, 13};
    earlier[0] = accepted_packets[3];
    for (int k = 0; k < 16; k++)
      send(3, 64, hopid_in(12));
    for (int k = 0; k < 3; k++)
      send(3, 64, hopid_in(13));
    tick(300);
    check_held(3, 12, accepted_packets[3] - earlier[0], 4, "ceiling, eight-beat packets");
    if (model.delivered[13] != 0)
      fail("a packet behind a full path's packet went past it");
    grant(0, 12, 40);
    wait_drained(3000, "full path");
    tick(5);
    if (in_path_full[12] !== 1'b0)
      fail("in_path_full stays high on an empty path");

    // ceiling 0 stops the path; raising it during traffic lets the packets in
    reg_write(path_address(12, 0), config_word(1, 0, 3, 0, 1, 0));
    earlier[0] = accepted_packets[3];
    send(3, 64, hopid_in(12));
    send(3, 64, hopid_in(12));
    tick(200);
    if (accepted_packets[3] != earlier[0])
      fail("a path with ceiling 0 accepted a packet");
    if (in_path_full[12] !== 1'b1)
      fail("in_path_full of a path with ceiling 0 is low");
    reg_write(path_address(12, 0), config_word(1, 0, 3, 0, 1, 6));
    wait_drained(3000, "ceiling raised");
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 0);

    // one-beat packets back to back, from one adapter and then from all four
    fresh_start();
    paths.delete();
    for (int a = 0; a < 4; a++) begin
      path_setup(a, a, 0, 1, 4, 0);
      partner.dedicated[a] = 40;
      paths.push_back(a);
    end
    for (int a = 0; a < 4; a++)
      earlier[a] = accepted_packets[a];
    for (int k = 0; k < 20; k++)
      send(0, 8, hopid_in(0));
    tick(200);
    check_held(0, 0, accepted_packets[0] - earlier[0], 4, "ceiling, one-beat packets from one adapter");
    for (int a = 1; a < 4; a++)
      for (int k = 0; k < 20; k++)
        send(a, rng.range(1, 8), hopid_in(a));
    tick(200);
    for (int a = 0; a < 4; a++) begin
      taken[a] = accepted_packets[a] - earlier[a];
      check_held(a, a, taken[a], 4, "ceiling, one-beat packets from four adapters");
    end

    // the stall ends once enough packets of the path have left to bring it below its ceiling
    grant(0, 0, taken[0] - 3);
    tick(100);
    if (accepted_packets[0] - earlier[0] <= taken[0])
      fail("the adapter stayed held after its full path fell below the ceiling");
    for (int a = 0; a < 4; a++)
      grant(0, a, a == 0 ? 40 - (taken[0] - 3) : 40);
    wait_drained(5000, "one-beat packets at the ceiling");
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 0);
  endtask

  // A path with 16 to 20 blocks queued drains whole; the partner holds every packet so credit stays out.
  task automatic errors_deep_queues();
    txs_packet packet;
    path_setup(0, 0, 0, 1, 127, 0);
    // the partner advertises its room of 90 credits as the queues need it
    partner.dedicated[0] = 90;
    partner.hold[0] = 1;
    for (int depth = 16; depth <= 20; depth++) begin
      for (int k = 0; k < depth; k++) begin
        packet = make_packet(0, rng.range(1, 8), hopid_in(0));
        adapter_queue[0].push_back(packet);
      end
      while (packet.last_cycle == 0)
        tick();
      tick(30);
      grant(0, 0, depth, depth);
      wait_packet(packet, 500, $sformatf("a queue of %0d blocks", depth));
      // one pick a cycle once the grant is in: the last header at most 5 + depth + 5 cycles after the grant
      if (packet.sent && packet.header_cycle - grant_cycle[depth] > depth + 10)
        fail($sformatf("a queue of %0d one-word packets took %0d cycles from the grant to its last header", depth,
                       packet.header_cycle - grant_cycle[depth]));
      $display("a queue of %0d one-word packets: last header %0d cycles after the grant", depth,
               packet.header_cycle - grant_cycle[depth]);
    end
    partner.release_path(0, cycle);
    wait_partner_idle(2000);
    check_credit_at_rest('{0}, 0);
    path_disable(0, 0, 0, 1, 127);

    // every path with a queue of 18 blocks, four paths at a time, one on each adapter
    for (int first = 0; first < P; first += 4) begin
      int batch[$];
      for (int a = 0; a < 4; a++) begin
        batch.push_back(first + a);
        path_setup(first + a, a, 0, 1, 127, 0);
        partner.dedicated[first + a] = 18;
        partner.hold[first + a] = 1;
        for (int k = 0; k < 18; k++)
          send(a, rng.range(1, 8), hopid_in(first + a));
      end
      while (adapter_backlog() > 0)
        tick();
      tick(30);
      foreach (batch[i])
        grant(0, batch[i], 18);
      wait_drained(2000, $sformatf("queues of 18 blocks on paths %0d to %0d", first, first + 3));
      foreach (batch[i])
        partner.release_path(batch[i], cycle);
      wait_partner_idle(2000);
      check_credit_at_rest(batch, 0);
      foreach (batch[i])
        path_disable(batch[i], i, 0, 1, 127);
    end

    // queues held near 16 blocks on every path while packets are queued and picked in the same cycles
    partner.delay_low = 15;
    partner.delay_high = 25;
    for (int first = 0; first < P; first += 4) begin
      int batch[$];
      for (int a = 0; a < 4; a++) begin
        batch.push_back(first + a);
        path_setup(first + a, a, 0, 1, 15 + a, 4);
        for (int k = 0; k < 50; k++)
          send(a, rng.range(1, 8), hopid_in(first + a));
      end
      wait_drained(5000, $sformatf("queues held at their ceilings on paths %0d to %0d", first, first + 3));
      wait_partner_idle(2000);
      check_credit_at_rest(batch, 0);
      foreach (batch[i])
        path_disable(batch[i], i, 0, 1, 15 + i);
    end
  endtask

  // every block in use: adapters wait for a free block
  task automatic errors_full_buffer(int idle_blocks);
    int paths[$];
    int taken;
    int blocks;
    int earlier;

    for (int a = 0; a < 4; a++) begin
      path_setup(4 + a, a, 0, 1, 127, 0);
      partner.dedicated[4 + a] = 200;
      paths.push_back(4 + a);
    end
    earlier = accepted_packets[0] + accepted_packets[1] + accepted_packets[2] + accepted_packets[3];
    // four beats a packet, so that no packet fits whole in the port's own registers
    for (int k = 0; k < 40; k++)
      for (int a = 0; a < 4; a++)
        send(a, 32, hopid_in(4 + a));
    tick(400);
    taken = accepted_packets[0] + accepted_packets[1] + accepted_packets[2] + accepted_packets[3] - earlier;
    read_free_blocks(blocks);
    $display("full buffer: %0d packets taken, FREE_BLOCKS %0d", taken, blocks);
    if (taken != 128)
      fail($sformatf("with no credit the buffer took %0d one-block packets, not 128", taken));
    if (blocks != 0)
      fail($sformatf("FREE_BLOCKS reads %0d with the buffer full", blocks));
    if (in_ready !== 4'b0000)
      fail("an adapter is not held while no block is free");
    for (int a = 0; a < 4; a++)
      grant(0, 4 + a, 200);
    wait_drained(5000, "full buffer");
    tick(20);
    reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS after the full buffer drained)");
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 0);
  endtask

  // Flush in mid-traffic: disable a backlogged path with one packet still arriving, release it, use it again.
  task automatic errors_flush(int idle_blocks);
    int paths[$];
    int others;
    bit [31:0] data;
    txs_packet slow;
    int flushed;
    int earlier;

    flushed = P - 2;
    path_setup(flushed, 0, 0, 1, 70, 0);
    partner.dedicated[flushed] = 20;
    for (int a = 1; a < 4; a++) begin
      path_setup(a, a, 1, 1, 10, 16);
      paths.push_back(a);
      traffic(a, '{a}, 1, 256);
    end
    earlier = accepted_packets[0];
    // enough blocks that the free list's rotating pointer gives numbers of every range
    for (int k = 0; k < 60; k++)
      send(0, 16, hopid_in(flushed));
    wait_accepted(0, earlier + 60, 2000, "flush");
    ctl.gap_percent[0] = 90;
    slow = make_packet(0, 256, hopid_in(flushed));
    adapter_queue[0].push_back(slow);
    while (!(driving[0] == slow && driving_beat[0] > 2))
      tick();
    others = path_picks[1] + path_picks[2] + path_picks[3];

    path_disable(flushed, 0, 0, 1, 70);
    reg_write(path_address(flushed, 0), config_word(1, 1, 0, 0, 1, 70), 3);
    reg_write(path_address(flushed, 1), {5'd0, 11'h600, 5'd0, 11'h300}, 3);
    reg_write(path_address(flushed, 2), 20, 3);
    reg_write(path_address(flushed, 0), config_word(0, 1, 0, 0, 1, 70));
    for (int k = 0; k < 40; k++) begin
      reg_read(path_address(flushed, 3), data);
      if (data[8])
        break;
    end
    if (!data[8])
      fail($sformatf("PATH_STATUS of a flushed path reads %08h, not EMPTY", data));
    while (slow.last_cycle == 0)
      tick();
    ctl.gap_percent[0] = 0;
    tick(50);
    reg_read(path_address(flushed, 3), data);
    if (data[8] !== 1'b1 || data[7:0] != 0)
      fail($sformatf("PATH_STATUS after the flush reads %08h", data));
    if (model.delivered[flushed] != 0)
      fail($sformatf("%0d packets of a flushed path were sent", model.delivered[flushed]));
    if (path_picks[1] + path_picks[2] + path_picks[3] == others)
      fail("the other paths stopped while a path was flushed");
    model.expected[flushed].delete();
    stop_traffic();
    wait_drained(20000, "traffic beside a flush");
    tick(20);
    reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS after a flush)");
    check_drop_counters();

    // the same entry with new HopIDs and credit
    reg_write(path_address(flushed, 0), config_word(0, 0, 0, 0, 1, 70));
    reg_write(path_address(flushed, 1), {5'd0, 11'h600, 5'd0, 11'h300});
    reg_write(path_address(flushed, 2), 20);
    reg_write(path_address(flushed, 0), config_word(1, 0, 0, 0, 1, 70));
    model.enable[flushed] = 1;
    model.in_hopid[flushed] = 11'h300;
    model.out_hopid[flushed] = 11'h600;
    partner.hopid[flushed] = 11'h600;
    partner.advertise(flushed, 20);
    paths.push_back(flushed);
    for (int k = 0; k < 5; k++)
      send(0, rng.range(1, 256), 11'h300);
    send(0, 64, hopid_in(flushed));
    partner.grant(0, hopid_out(flushed), 1, cycle, -1);
    wait_drained(3000, "reused path");
    if (model.delivered[flushed] != 5)
      fail($sformatf("the reused path sent %0d packets, expected 5", model.delivered[flushed]));
    check_drop_counters();
    reg_expect(16'h005, 1, "(GRANT_DROP_COUNT for the old egress HopID)");
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 0);
    reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS at the end)");

    // A flush on every path, each of 36 queued blocks. Blocks are handed out in rotation, so each path's block
    // numbers cross a multiple of 32, and a release that names the wrong block shows in the full buffer below.
    foreach (paths[i])
      path_disable(paths[i], paths[i] == flushed ? 0 : paths[i], paths[i] == flushed ? 0 : 1, 1, 10);
    for (int p = 0; p < P; p++) begin
      txs_packet last;
      int sent;
      sent = model.delivered[p];
      path_setup(p, p % 4, 0, 1, 40, 0);
      for (int k = 0; k < 36; k++) begin
        last = make_packet(p % 4, 16, hopid_in(p));
        adapter_queue[p % 4].push_back(last);
      end
      while (last.last_cycle == 0)
        tick();
      tick(10);
      path_disable(p, p % 4, 0, 1, 40);
      reg_write(path_address(p, 0), config_word(0, 1, p % 4, 0, 1, 40));
      for (int k = 0; k < 20; k++) begin
        reg_read(path_address(p, 3), data);
        if (data[8])
          break;
      end
      if (!data[8] || data[7:0] != 0)
        fail($sformatf("PATH_STATUS of flushed path %0d reads %08h", p, data));
      if (model.delivered[p] != sent)
        fail($sformatf("flushed path %0d sent %0d packets", p, model.delivered[p] - sent));
      model.expected[p].delete();
      reg_write(path_address(p, 0), config_word(0, 0, p % 4, 0, 1, 40));
    end
    tick(20);
    reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS after a flush of every path)");
  endtask

  // Two backlogged paths of one group while two other paths flush. A flush releases blocks without sending them,
  // and the other paths must keep one word a cycle and their turn order meanwhile. The flush starts with a ring
  // write, whose core cycle the bench cannot see, so the grants that start the picks come at several offsets.
  task automatic test_flush_order();
    real words;
    real gbps;
    bit [31:0] data;
    int kept;

    power_on();
    for (int round = 0; round < 10; round++) begin
      fresh_start();
      path_setup(0, 0, 0, 4, 127, 0);
      path_setup(1, 1, 0, 1, 127, 0);
      path_setup(2, 2, 0, 1, 127, 0);
      path_setup(3, 3, 0, 1, 127, 0);
      for (int p = 0; p < 4; p++) begin
        partner.dedicated[p] = 40;
        partner.hold[p] = 1;
      end
      for (int k = 0; k < 30; k++) begin
        send(0, 8, hopid_in(0));
        send(1, 8, hopid_in(1));
      end
      for (int k = 0; k < 30; k++) begin
        send(2, 8, hopid_in(2));
        send(3, 8, hopid_in(3));
      end
      while (adapter_backlog() > 0)
        tick();
      tick(40);
      path_disable(2, 2, 0, 1, 127);
      path_disable(3, 3, 0, 1, 127);
      fork
        begin
          reg_write(path_address(2, 0), config_word(0, 1, 2, 0, 1, 127));
          reg_write(path_address(3, 0), config_word(0, 1, 3, 0, 1, 127));
        end
        begin
          int earlier;
          earlier = path_picks[0] + path_picks[1];
          tick(10 * round);
          grant(0, 0, 30);
          grant(0, 1, 30);
          while (path_picks[0] + path_picks[1] == earlier)
            tick();
          ctl.backlog_floor = 0;
          ctl.floor_paths = '{0, 1};
          ctl.path_floor = 2;
          ctl.window_sequence.delete();
          measure_window(200, 10, $sformatf("flush, round %0d", round), words, gbps);
          ctl.floor_paths.delete();
          if (words < 0.99)
            fail($sformatf("flush, round %0d: %0.3f words a cycle beside the flush", round, words));
          check_order($sformatf("flush, round %0d", round), '{0, 1}, '{4, 1});
        end
      join
      model.expected[2].delete();
      model.expected[3].delete();
      wait_drained(3000, "flush beside two backlogged paths");
      for (int p = 0; p < 4; p++)
        partner.release_path(p, cycle);
      wait_partner_idle(2000);
    end

    // Aborted flush: path 2 stops flushing and is enabled again while paths 0 and 1 take every
    // NEXT read, so it comes back with one head and 18 blocks behind it. Without credit it must
    // not disturb the turn order of the other two, and its remaining packets leave in order.
    fresh_start();
    path_setup(0, 0, 0, 4, 40, 0);
    path_setup(1, 1, 0, 1, 40, 0);
    path_setup(2, 2, 0, 4, 127, 0);
    for (int p = 0; p < 3; p++) begin
      partner.dedicated[p] = 400;
      partner.hold[p] = 1;
    end
    for (int k = 0; k < 21; k++)
      send(2, 8, hopid_in(2));
    while (adapter_backlog() > 0)
      tick();
    for (int k = 0; k < 220; k++) begin
      send(0, 8, hopid_in(0));
      send(1, 8, hopid_in(1));
    end
    tick(60);
    path_disable(2, 2, 0, 4, 127);
    grant(0, 0, 250);
    grant(0, 1, 250);
    tick(20);
    reg_write(path_address(2, 0), config_word(0, 1, 2, 0, 4, 127));
    reg_write(path_address(2, 0), config_word(1, 0, 2, 0, 4, 127));
    model.enable[2] = 1;

    ctl.backlog_floor = 0;
    ctl.floor_paths = '{0, 1};
    ctl.path_floor = 2;
    ctl.window_sequence.delete();
    measure_window(60, 40, "aborted flush", words, gbps);
    ctl.floor_paths.delete();
    check_order("aborted flush", '{0, 1}, '{4, 1});

    reg_read(path_address(2, 3), data);
    kept = int'(data[7:0]);
    $display("aborted flush: path 2 keeps %0d of %0d blocks", kept, model.expected[2].size());
    if (kept == 0 || kept > model.expected[2].size())
      fail($sformatf("aborted flush: path 2 keeps %0d blocks of %0d", kept, model.expected[2].size()));
    while (model.expected[2].size() > kept)
      void'(model.expected[2].pop_front());
    grant(0, 2, 30);
    wait_drained(4000, "after the aborted flush");
    for (int p = 0; p < 3; p++)
      partner.release_path(p, cycle);
    wait_partner_idle(2000);
  endtask

  task automatic test_errors();
    int idle_blocks;
    power_on();
    read_free_blocks(idle_blocks);
    errors_classification();
    fresh_start();
    errors_every_adapter();
    fresh_start();
    errors_ceiling();
    fresh_start();
    errors_deep_queues();

    // the full buffer follows the flush without a reset, so that a block the flush released wrongly shows
    fresh_start();
    errors_flush(idle_blocks);
    errors_full_buffer(idle_blocks);
  endtask

  // ------------------------------------------------------------------
  // Registers: reset values, fields, addresses, refusals, forwarding, writes during traffic
  // ------------------------------------------------------------------
  task automatic test_regs();
    int checked[4];
    int paths[$];
    bit [15:0] unused[$];
    bit [31:0] data;
    int status;

    power_on();
    check_id();
    foreach (checked[i])
      checked[i] = 0;
    checked[1] = 1;
    checked[2] = P / 2;
    checked[3] = P - 1;
    for (int address = 1; address < 16; address++)
      if (address != 4 && address != 6 && address != 7)
        reg_expect(16'(address), 0, "(reset value)");
    foreach (checked[i]) begin
      for (int r = 0; r < 3; r++)
        reg_expect(path_address(checked[i], r), 0, "(reset value)");
      reg_read(path_address(checked[i], 3), data);
      if (data[7:0] != 0 || data[27:16] != 0 || data[9] != 0)
        fail($sformatf("PATH_STATUS %0d reads %08h after reset", checked[i], data));
    end

    // writable fields
    reg_write(16'h001, 32'hFFFF_FFFF);
    reg_expect(16'h001, 32'h0000_0FFF, "(POOL_ALLOC mask)");
    reg_write(16'h001, 32'h0000_0A5A);
    reg_expect(16'h001, 32'h0000_0A5A, "(POOL_ALLOC)");
    reg_write(16'h002, 32'hFFFF_FFFF);
    reg_expect(16'h002, 32'h0000_0FFF, "(POOL_COUNT mask)");
    reg_write(16'h002, 32'h0000_05A5);
    reg_expect(16'h002, 32'h0000_05A5, "(POOL_COUNT)");
    reg_write(path_address(3, 0), 32'hFFFF_FFFE);
    reg_expect(path_address(3, 0), 32'h007F_0F3E, "(PATH_CONFIG mask)");
    reg_write(path_address(3, 0), 32'hFFFF_FFFF, 3);
    reg_expect(path_address(3, 0), 32'h007F_0F3E, "(PATH_CONFIG after a refused ENABLE with FLUSH)");
    reg_write(path_address(3, 0), 0);
    reg_write(path_address(3, 1), 32'hFFFF_FFFF);
    reg_expect(path_address(3, 1), 32'h07FF_07FF, "(PATH_HOPID mask)");
    reg_write(path_address(3, 2), 32'hFFFF_FFFF);
    reg_expect(path_address(3, 2), 32'h0000_03FF, "(PATH_CREDIT mask)");

    // every path's registers at their own addresses
    for (int p = 0; p < P; p++) begin
      reg_write(path_address(p, 0), config_word(0, 0, p % 4, (p / 4) % 4, p % 16, p + 1));
      reg_write(path_address(p, 1), {5'd0, 11'(2047 - 37 * p), 5'd0, 11'(5 + 61 * p)});
      reg_write(path_address(p, 2), 32'(3 * p + 1));
    end
    for (int p = 0; p < P; p++) begin
      reg_expect(path_address(p, 0), config_word(0, 0, p % 4, (p / 4) % 4, p % 16, p + 1), "(PATH_CONFIG)");
      reg_expect(path_address(p, 1), {5'd0, 11'(2047 - 37 * p), 5'd0, 11'(5 + 61 * p)}, "(PATH_HOPID)");
      reg_expect(path_address(p, 2), 32'(3 * p + 1), "(PATH_CREDIT)");
    end

    // unused addresses read 0 with status 3 and refuse writes
    unused = '{16'h006, 16'h007, 16'h010, 16'h0FFF, 16'hFFFF};
    for (int r = 4; r < 16; r++)
      unused.push_back(path_address(0, r));
    for (int r = 0; r < 4; r++)
      unused.push_back(path_address(P, r));
    foreach (unused[i]) begin
      reg_read(unused[i], data, 3);
      if (data != 0)
        fail($sformatf("unused address %04h reads %08h", unused[i], data));
      reg_write(unused[i], 32'h1234_5678, 3);
    end

    // read-only registers refuse writes
    reg_write(16'h000, 32'h0, 3);
    check_id();
    reg_write(16'h004, 32'h0, 3);
    reg_write(path_address(2, 3), 32'hFFFF_FFFF, 3);
    reg_read(path_address(2, 3), data);
    if (data[7:0] != 0 || data[27:16] != 0)
      fail($sformatf("PATH_STATUS 2 reads %08h after a refused write", data));

    // an enabled path refuses new HopIDs and credit
    reg_write(path_address(2, 0), config_word(1, 0, 2, 0, 1, 8));
    reg_write(path_address(2, 1), 32'h0000_0001, 3);
    reg_write(path_address(2, 2), 32'h0000_0001, 3);
    reg_expect(path_address(2, 1), {5'd0, 11'(2047 - 37 * 2), 5'd0, 11'(5 + 61 * 2)}, "(PATH_HOPID after a refused write)");
    reg_expect(path_address(2, 2), 7, "(PATH_CREDIT after a refused write)");

    // the same refusals on every path, a change of adapter while enabled and a write to PATH_STATUS
    for (int p = 0; p < P; p++) begin
      bit [31:0] enabled_word;
      enabled_word = config_word(1, 0, p % 4, (p / 4) % 4, p % 16, p + 1);
      reg_write(path_address(p, 0), enabled_word);
      reg_write(path_address(p, 1), {5'd0, 11'(p), 5'd0, 11'(p)}, 3);
      reg_write(path_address(p, 2), 32'(1000 - p), 3);
      reg_write(path_address(p, 0), config_word(1, 0, (p + 1) % 4, (p / 4) % 4, p % 16, p + 1), 3);
      reg_write(path_address(p, 3), 32'h0000_0100, 3);
      reg_expect(path_address(p, 1), {5'd0, 11'(2047 - 37 * p), 5'd0, 11'(5 + 61 * p)},
                 $sformatf("(PATH_HOPID %0d after a refused write)", p));
      reg_expect(path_address(p, 2), 32'(3 * p + 1), $sformatf("(PATH_CREDIT %0d after a refused write)", p));
      reg_expect(path_address(p, 0), enabled_word, $sformatf("(PATH_CONFIG %0d after a refused change of adapter)", p));
      reg_write(path_address(p, 0), config_word(0, 0, p % 4, (p / 4) % 4, p % 16, p + 1));
    end

    // transactions for other nodes pass with HOPS decremented; finished ones pass unchanged
    ring_access(1, 16'h001, 32'h0000_0123, status, data, 1);
    ring_access(0, 16'h001, 32'h0000_0000, status, data, 5);
    ring_access(1, 16'h001, 32'h0000_0456, status, data, 0, 1);
    ring_access(1, 16'h001, 32'h0000_0789, status, data, 3, 1);
    reg_expect(16'h001, 32'h0000_0A5A, "(POOL_ALLOC after transactions for other nodes)");

    // ring writes while traffic flows
    fresh_start();
    pool_setup(32, 32);
    for (int p = 0; p < 8; p++) begin
      path_setup(p, p % 4, p % 2, 1 + p % 3, 10, 12);
      paths.push_back(p);
    end
    for (int a = 0; a < 4; a++)
      traffic(a, '{a, a + 4}, 1, 256);
    ctl.sink_mode = 1;
    ctl.sink_percent = 80;
    for (int k = 0; k < 24; k++) begin
      int p = rng.range(0, 7);
      int group = rng.range(0, 3);
      reg_write(path_address(p, 0), config_word(1, 0, p % 4, group, rng.range(0, 15), rng.range(4, 16)));
      model.priority_group[p] = group;
      reg_read(16'h004, data);
      reg_read(path_address(rng.range(0, 7), 3), data);
      reg_read(16'h003, data);
      reg_write(16'h001, rng.range(0, 64));
    end
    stop_traffic();
    ctl.sink_mode = 0;
    wait_drained(20000, "ring writes during traffic");
    wait_partner_idle(2000);
    check_credit_at_rest(paths, 32);
  endtask

  // ------------------------------------------------------------------
  // Random traffic with eg_ready toggled at random
  // ------------------------------------------------------------------
  task automatic test_stall();
    int paths[$];
    int idle_blocks;
    int ready_levels[5] = '{50, 90, 10, 70, 30};

    power_on();
    read_free_blocks(idle_blocks);
    pool_setup(48, 48);
    for (int p = 0; p < 16; p++) begin
      path_setup(p, p % 4, rng.range(0, 3), rng.range(0, 15), rng.range(3, 20), rng.range(0, 12));
      paths.push_back(p);
    end
    partner.per_credit = seed % 2;
    partner.delay_low = 4;
    partner.delay_high = 60;
    ctl.generate_error_percent = 3;
    for (int a = 0; a < 4; a++) begin
      ctl.gap_percent[a] = rng.range(0, 30);
      traffic(a, '{a, a + 4, a + 8, a + 12}, 1, 256);
      if (rng.chance(50)) begin
        ctl.generate_low[a] = 1;
        ctl.generate_high[a] = 16;
      end
    end
    ctl.sink_mode = 1;
    foreach (ready_levels[i]) begin
      ctl.sink_percent = ready_levels[i];
      for (int k = 0; k < 6; k++) begin
        int p = rng.range(0, 15);
        int group = rng.range(0, 3);
        reg_write(path_address(p, 0), config_word(1, 0, p % 4, group, rng.range(0, 15), rng.range(3, 20)));
        model.priority_group[p] = group;
        tick(rng.range(100, 400));
        for (int a = 0; a < 4; a++)
          if (rng.chance(30)) begin
            ctl.generate_low[a] = rng.chance(50) ? 1 : 200;
            ctl.generate_high[a] = ctl.generate_low[a] == 1 ? 16 : 256;
          end
      end
    end
    stop_traffic();
    ctl.generate_error_percent = 0;
    ctl.sink_mode = 0;
    wait_drained(40000, "random stalls");
    wait_partner_idle(4000);
    check_credit_at_rest(paths, 48);
    check_drop_counters();
    reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS at the end)");
    $display("stall: %0d packets, %0d words", egress_packets, egress_words);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  int traffic_paths[$] = '{0, 1, 2, 3, 4, 5, 6, 7};

  // eight paths, with pool and dedicated credit, eg_ready at random
  task automatic reset_traffic_start();
    pool_setup(32, 32);
    foreach (traffic_paths[i])
      path_setup(traffic_paths[i], i % 4, i % 2, 1 + i % 3, 10, 12);
    for (int a = 0; a < 4; a++)
      traffic(a, '{a, a + 4}, 1, 256);
    ctl.sink_mode = 1;
    ctl.sink_percent = 80;
  endtask

  task automatic reset_traffic_end(string what);
    stop_traffic();
    ctl.sink_mode = 0;
    wait_drained(20000, what);
    wait_partner_idle(4000);
    check_credit_at_rest(traffic_paths, 32);
  endtask

  // The ring node may still see the core in reset for a few ring cycles: status 2, or 1 with the right ID
  task automatic ring_first_access(string what);
    int status;
    bit [31:0] data;
    ring_access(0, 16'h000, 0, status, data);
    if (!(status == 2 || (status == 1 && data == {24'h545853, 8'(P)})))
      fail($sformatf("%s: the first ring access answered status %0d with %08h", what, status, data));
  endtask

  // Packets and a grant wait at the ports through a core reset; grants during it are ignored.
  // Without ring_ready (the ring domain not yet reset) the ring side of the check waits for check_after_reset.
  task automatic core_reset_with_access(real length_ns, real phase_ns, bit both, string what, bit ring_ready = 1);
    txs_packet waiting[4];
    longint release_cycle;

    @(posedge core_clk);
    reset_start(1, both, length_ns, phase_ns);
    ctl.random_inputs = 0;
    ctl.ring_random = 0;
    ctl.sink_mode = 1;
    partner.grant(1, 0, 7, cycle + 5, -1);
    partner.grant(0, hopid_out(0), 5, cycle + 6, -1);

    // the waiting packets come once the ports must be held, so that none is taken before the reset acts
    while (core_low_edges < 4)
      tick();
    for (int a = 0; a < 4; a++) begin
      waiting[a] = make_packet(a, rng.range(1, 64), hopid_in(a));
      adapter_queue[a].push_back(waiting[a]);
    end
    ctl.first_grant.pool = 1;
    ctl.first_grant.hopid = 0;
    ctl.first_grant.count = 3;
    ctl.first_grant.tag = -1;
    ctl.first_cycle_grant = 1;
    reset_end();
    wait_core_active();
    release_cycle = cycle;
    if (ring_ready)
      ring_first_access(what);
    wait_drained(2000, what);
    for (int a = 0; a < 4; a++) begin
      if (waiting[a].first_cycle == 0) begin
        fail($sformatf("%s: adapter %0d never gave the packet that waited through the reset", what, a));
        continue;
      end
      $display("%s: adapter %0d took its first beat %0d cycles after the first cycle out of reset", what, a,
               waiting[a].first_cycle - release_cycle);
      if (waiting[a].first_cycle - release_cycle > 16)
        fail($sformatf("%s: adapter %0d waited %0d cycles after the reset", what, a,
                       waiting[a].first_cycle - release_cycle));
    end
    if (ring_ready) begin
      repeat (5)
        @(ring_sampled);
      check_after_reset();
    end
  endtask

  task automatic check_after_reset();
    check_id();
    check_drop_counters();
    reg_expect(16'h002, 3, "(POOL_COUNT: the grant in the first cycle counts, those in reset do not)");
    reg_expect(path_address(0, 2), 0, "(PATH_CREDIT after reset)");
    reg_expect(path_address(0, 0), 0, "(PATH_CONFIG after reset)");
  endtask

  task automatic test_reset_core();
    int idle_blocks;
    int status;
    bit [31:0] data;

    // a random start: every input toggles with neither reset asserted (the pins are set at time 0)
    #(300.0 * 1ns);

    // both resets together at their minimum length
    core_reset_with_access(CORE_RESET_NS, 0.2, 1, "both resets from a random state");
    read_free_blocks(idle_blocks);
    if (idle_blocks < 124)
      fail($sformatf("FREE_BLOCKS reads %0d after reset", idle_blocks));

    // core reset alone in mid-traffic; the partner re-initializes the link credit
    reset_traffic_start();
    tick(3000);

    // the sink stalls first, so that the reset ends a packet while a word waits (no eg_eop)
    ctl.sink_mode = 2;
    tick(20);
    if (eg_valid !== 1'b1)
      fail("no egress word was waiting when the core reset came");
    core_reset_with_access(CORE_RESET_NS, 0.6, 0, "core reset in mid-traffic");
    reg_expect(16'h004, idle_blocks, "(FREE_BLOCKS after a core reset in mid-traffic)");
    reset_traffic_start();
    tick(3000);

    // a long core reset: the ring node answers status 2 and does not reach the core
    @(posedge core_clk);
    reset_start(1, 0, 300.0, 0.5);
    #(150.0 * 1ns);
    ring_access(0, 16'h000, 0, status, data);
    if (status != 2)
      fail($sformatf("a ring read during a core reset answered status %0d", status));
    ring_access(1, 16'h001, 77, status, data);
    if (status != 2)
      fail($sformatf("a ring write during a core reset answered status %0d", status));
    reset_end();
    wait_core_active();
    repeat (5)
      @(ring_sampled);
    reg_expect(16'h001, 0, "(POOL_ALLOC after a write refused in reset)");

    // both resets together at their minimum length in mid-traffic, with a ring read outstanding
    reset_traffic_start();
    tick(2000);
    fork
      ring_access(0, path_address(0, 3), 0, status, data, 0, 0, 1);
      begin
        wait (ctl.ring_pending);
        @(ring_sampled);
        core_reset_with_access(CORE_RESET_NS, 1.3, 1, "both resets in mid-traffic");
      end
    join

    // ring reset alone in mid-traffic: the core keeps its configuration and traffic
    reset_traffic_start();
    tick(1500);
    fork
      ring_access(0, 16'h004, 0, status, data, 0, 0, 1);
      begin
        wait (ctl.ring_pending);
        @(ring_sampled);
        reset_pulse(0, 1, RING_RESET_NS, 2.2);
      end
    join
    check_id();
    foreach (traffic_paths[i])
      reg_expect(path_address(traffic_paths[i], 0), config_word(1, 0, i % 4, i % 2, 1 + i % 3, 10),
                 "(PATH_CONFIG after a ring reset)");
    tick(1000);
    reset_traffic_end("ring reset in mid-traffic");
  endtask

  // L2: a ring reset in each ring cycle of a write: configuration all old or all new
  task automatic test_reset_ring();
    int x;
    int y;
    int status;
    int duration;
    int outcome[3];
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;

    power_on();
    reset_traffic_start();
    x = P - 2;
    y = P - 1;
    path_setup(y, 3, 0, 1, 8, 0);
    tick(500);

    reg_write(path_address(x, 1), 32'h0123_0456);
    duration = int'(ctl.ring_answer_cycle - ctl.ring_sent_cycle);
    $display("a ring write to this node takes %0d ring cycles", duration);
    foreach (outcome[i])
      outcome[i] = 0;

    for (int k = 0; k <= duration + 1; k++)
      for (int target = 0; target < 2; target++) begin
        bit [15:0] address;
        real phase;
        phase = 0.5 + (k * 3.3 + target * 4.1) - 9.0 * $floor((k * 3.3 + target * 4.1) / 9.0);
        if (target == 0) begin
          address = path_address(x, 1);
          old_value = {5'd0, 11'(100 + 3 * k), 5'd0, 11'(900 + 5 * k)};
          new_value = {5'd0, 11'(1500 + 7 * k), 5'd0, 11'(40 + 11 * k)};
        end else begin
          address = path_address(y, 0);
          old_value = config_word(1, 0, 3, k % 4, k % 16, 5 + k % 50);
          new_value = config_word(1, 0, 3, (k + 2) % 4, (k + 7) % 16, 60 + k % 60);
        end
        reg_write(address, old_value);
        fork
          ring_access(1, address, new_value, status, data, 0, 0, 1);
          begin
            wait (ctl.ring_pending);
            repeat (k)
              @(ring_sampled);
            reset_pulse(0, 1, RING_RESET_NS, phase);
          end
        join
        reg_read(address, data);
        if (data == old_value && status != 1)
          outcome[0]++;
        else if (data == new_value)
          outcome[1]++;
        else
          fail($sformatf("L2: ring reset %0d ring cycles into a write of %08h over %08h to %04h: reads %08h, status %0d",
                         k, new_value, old_value, address, data, status));
        if (status == 1)
          outcome[2]++;
      end
    $display("L2 writes: %0d kept the old value, %0d took the new one, %0d finished before the reset", outcome[0],
             outcome[1], outcome[2]);

    // a transaction for the next node, and reads, cut by a ring reset
    for (int k = 0; k <= duration + 1; k++) begin
      bit [7:0] hops;
      hops = k < 4 ? 8'd1 : 8'd0;
      fork
        ring_access(hops != 0, 16'h001, 32'h0000_0099, status, data, hops, 0, 1);
        begin
          wait (ctl.ring_pending);
          repeat (k % (hops != 0 ? 4 : duration + 2))
            @(ring_sampled);
          reset_pulse(0, 1, RING_RESET_NS, 1.1);
        end
      join
      reg_expect(16'h001, 32, "(POOL_ALLOC after a ring reset)");
    end

    // an idle ring reset with traffic: configuration kept
    ring_reset(RING_RESET_NS);
    check_id();
    reg_expect(path_address(y, 0), new_value, "(PATH_CONFIG after an idle ring reset)");
    reset_traffic_end("ring resets");
  endtask

  // A reset started in each core cycle of a ring read and of a ring write to this node, so that it meets
  // the request on its way to the core and the acknowledge on its way back (L5 for the core reset).
  task automatic reset_sweep(bit core, bit ring, int duration, string what);
    int status;
    int after_status;
    int outcome[string];
    bit [31:0] data;
    bit [31:0] after;
    bit [31:0] value;
    bit [31:0] written;
    bit [15:0] address;
    string key;
    string operation[2] = '{"read", "write"};

    address = path_address(1, 1);
    for (int write = 0; write < 2; write++)
      for (int k = 0; k <= duration; k++) begin
        value = {5'd0, 11'(1 + 13 * k + 300 * write), 5'd0, 11'(2047 - 3 * k)};
        written = {5'd0, 11'(7 + 17 * k), 5'd0, 11'(1000 + 5 * k)};
        reg_write(address, value);
        fork
          ring_access(1'(write), address, written, status, data, 0, 0, ring);
          begin
            wait (ctl.ring_pending);
            @(ring_sampled);
            tick(k);
            reset_pulse(core, ring, core ? CORE_RESET_NS : RING_RESET_NS, 0.3);
          end
        join
        if (core)
          wait_core_active();

        // the first access, in the first ring cycle that the master may use
        ring_access(0, address, 0, after_status, after);
        if (after_status == 2 && core) begin
          repeat (5)
            @(ring_sampled);
          reg_read(address, after);
        end else if (after_status != 1)
          fail($sformatf("%s %0d core cycles into a %s: the first access after it answered status %0d", what, k,
                         operation[write], after_status));

        key = $sformatf("%s status %0d", operation[write], status);
        outcome[key] = outcome.exists(key) ? outcome[key] + 1 : 1;
        if (!write) begin
          if (!((status == 1 && data == value) || (status == 2 && core) || (status == -1 && ring)))
            fail($sformatf("%s %0d core cycles into a read of %08h: status %0d, data %08h", what, k, value, status,
                           data));
          if (after !== (core ? 32'd0 : value))
            fail($sformatf("%s %0d core cycles into a read of %08h: the register then reads %08h", what, k, value,
                           after));
        end else begin
          bit whole;
          if (core)
            whole = status == 2 ? after == 0 : (after == 0 || after == written);
          else
            whole = status == 1 ? after == written : (after == value || after == written);
          if (!(status == 1 || (status == 2 && core) || (status == -1 && ring)) || !whole)
            fail($sformatf("%s %0d core cycles into a write of %08h over %08h: status %0d, then reads %08h", what, k,
                           written, value, status, after));
        end
        if (core)
          repeat (5)
            @(ring_sampled);
      end

    key = "";
    foreach (outcome[name])
      key = {key, $sformatf(" %s: %0d,", name, outcome[name])};
    $display("%s in each core cycle of %0d:%s", what, duration + 1, key.substr(0, key.len() - 2));
  endtask

  task automatic test_reset_ack();
    bit [31:0] data;
    int duration;

    power_on();
    reg_write(path_address(1, 1), 32'h0555_0333);
    reg_read(path_address(1, 1), data);
    duration = int'((ctl.ring_answer_cycle - ctl.ring_sent_cycle + 1) * 10.0 / period_ns) + 2;
    $display("a ring read to this node spans about %0d core cycles", duration);
    reset_sweep(1, 0, duration, "L5: core reset");
    reset_sweep(0, 1, duration, "ring reset");
    reset_sweep(1, 1, duration, "both resets");
  endtask

  // Each reset from the simulator's random start state (make -f tb/bench.mk reset-random). The pins are high
  // from time 0; +order names the reset that comes first, and the others follow at their minimum length.
  task automatic test_reset_random();
    string order;
    int blocks;
    int status;
    bit [31:0] data;

    if (!$value$plusargs("order=%s", order))
      order = "both";
    #(200.0 * 1ns);
    case (order)
      "core": begin
        // the ring domain is still in its random state, so the ring checks wait for its reset
        core_reset_with_access(CORE_RESET_NS, 0.3, 0, "core reset alone from a random state", 0);
        ring_reset(RING_RESET_NS);
        check_after_reset();
        ring_reset(RING_RESET_NS);
        core_reset_with_access(CORE_RESET_NS, 0.5, 1, "both resets after the random start");
      end
      "ring": begin
        // the core domain is random, so the answer's status and data are not judged
        ctl.ring_random = 0;
        @(posedge ring_clk);
        reset_pulse(0, 1, RING_RESET_NS, 2.3);
        ring_access(0, 16'h000, 0, status, data);
        $display("ring reset alone from a random state: the first access answered status %0d", status);
        core_reset_with_access(CORE_RESET_NS, 0.7, 0, "core reset after a ring reset from a random state");
        core_reset_with_access(CORE_RESET_NS, 0.4, 1, "both resets after the random start");
      end
      "both": begin
        core_reset_with_access(CORE_RESET_NS, 0.2, 1, "both resets from a random state");
        ring_reset(RING_RESET_NS);
        check_id();
        core_reset_with_access(CORE_RESET_NS, 0.9, 0, "core reset alone after the random start");
      end
      default: fail($sformatf("unknown +order=%s", order));
    endcase

    read_free_blocks(blocks);
    if (blocks < 124)
      fail($sformatf("FREE_BLOCKS reads %0d after the resets", blocks));
    reset_traffic_start();
    tick(1500);
    reset_traffic_end(order);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "latency": test_latency();
      "credit": test_credit();
      "errors": test_errors();
      "regs": test_regs();
      "stall": test_stall();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_ack": test_reset_ack();
      "reset_random": test_reset_random();
      "flush_order": test_flush_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  endclass

  // Watchdog, about four times the simulated length of each run
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload", "short", "credit", "errors", "reset_core", "reset_random": limit_us = 150.0;
      "reset_ack": limit_us = 400.0;
      "regs": limit_us = 150.0;
      "stall": limit_us = 100.0;
      default: limit_us = 60.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0.1f us", name, limit_us));
    finish_run();
  end

  txs_scenarios scenarios;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed));
    model = new();
    partner = new(rng);
    for (int a = 0; a < 4; a++) begin
      ctl.gap_percent[a] = 0;
      ctl.generate_low[a] = 1;
      ctl.generate_high[a] = 256;
      ctl.generate_limit[a] = 0;
    end
    // the random start of the reset test has neither reset asserted
    if (test_name == "reset_core" || test_name == "reset_random") begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      ctl.random_inputs = 1;
      ctl.ring_random = 1;
    end
    $display("txs_tb: test %s, seed %0d, core_clk period %0.4f ns, %0d paths", test_name, seed, period_ns, P);
    scenarios = new();
    scenarios.run_test();

    // every run ends at rest, where each clock gate must be closed
    repeat (GATE_IDLE_CYCLES + 2 * GATE_LOOKAHEAD)
      @(sampled);
    if (gate_probes_present)
      for (int g = 0; g < GATES; g++)
        if (gate_idle_judged[g] == 0)
          fail($sformatf("the %s region was never idle, so its clock gate was not judged", txs_gate_pkg::region[g]));
    finish_run();
  end

endmodule
