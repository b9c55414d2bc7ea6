// Four-state reset check of txs: control outputs from X through both resets at minimum length
`timescale 1ns/1ps
module reset_x_tb;
  import txs_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 40;
  localparam int REPORTS_PER_OUTPUT = 3;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #(0.5);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(3.141);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // ports
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  logic [63:0] in_data [4];
  logic [3:0] in_last;
  logic [8:0] in_len [4];
  logic [10:0] in_hopid [4];
  logic [3:0] in_pdf [4];
  wire [3:0] in_ready;
  wire [NUM_PATHS-1:0] in_path_full;

  logic eg_ready;
  wire eg_valid;
  wire [127:0] eg_data;
  wire eg_sop;
  wire eg_eop;
  wire [3:0] eg_bytes;

  logic cr_pool;
  logic [10:0] cr_hopid;
  logic [7:0] cr_count;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  txs dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .in_pcie_valid  (1'b0),
    .in_pcie_ready  (in_ready[0]),
    .in_pcie_data   (in_data[0]),
    .in_pcie_last   (in_last[0]),
    .in_pcie_len    (in_len[0]),
    .in_pcie_hopid  (in_hopid[0]),
    .in_pcie_pdf    (in_pdf[0]),
    .in_usb3_valid  (1'b0),
    .in_usb3_ready  (in_ready[1]),
    .in_usb3_data   (in_data[1]),
    .in_usb3_last   (in_last[1]),
    .in_usb3_len    (in_len[1]),
    .in_usb3_hopid  (in_hopid[1]),
    .in_usb3_pdf    (in_pdf[1]),
    .in_dp_valid    (1'b0),
    .in_dp_ready    (in_ready[2]),
    .in_dp_data     (in_data[2]),
    .in_dp_last     (in_last[2]),
    .in_dp_len      (in_len[2]),
    .in_dp_hopid    (in_hopid[2]),
    .in_dp_pdf      (in_pdf[2]),
    .in_dma_valid   (1'b0),
    .in_dma_ready   (in_ready[3]),
    .in_dma_data    (in_data[3]),
    .in_dma_last    (in_last[3]),
    .in_dma_len     (in_len[3]),
    .in_dma_hopid   (in_hopid[3]),
    .in_dma_pdf     (in_pdf[3]),
    .in_path_full   (in_path_full),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_data        (eg_data),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_bytes       (eg_bytes),
    .cr_valid       (1'b0),
    .cr_pool        (cr_pool),
    .cr_hopid       (cr_hopid),
    .cr_count       (cr_count),
    .ring_in_valid  (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Every valid stays low. The payload and sideband inputs change every cycle, so no
  // control output can owe its known value to quiet data.
  always @(negedge core_clk) begin
    for (int adapter = 0; adapter < 4; adapter++) begin
      in_data[adapter] = {$urandom, $urandom};
      in_len[adapter] = 9'($urandom);
      in_hopid[adapter] = 11'($urandom);
      in_pdf[adapter] = 4'($urandom);
      in_last[adapter] = 1'($urandom);
    end
    eg_ready = 1'($urandom);
    cr_pool = 1'($urandom);
    cr_hopid = 11'($urandom);
    cr_count = 8'($urandom);
  end

  always @(negedge ring_clk)
    ring_in_data = {$urandom, $urandom};

  // checks
  int reports [string];
  int unknown_count = 0;
  int active_count = 0;

  function automatic void report_once(string name, string message);
    if (!reports.exists(name))
      reports[name] = 0;
    if (reports[name] < REPORTS_PER_OUTPUT)
      $display("RESET ERROR %s", message);
    reports[name]++;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width, string when);
    if ($isunknown(value)) begin
      string bits = "";
      for (int index = width - 1; index >= 0; index--)
        bits = {bits, $sformatf("%b", value[index])};
      unknown_count++;
      report_once(name, $sformatf("%s is unknown (%s) %s", name, bits, when));
    end
  endfunction

  function automatic void expect_low(string name, logic value, string when);
    if (value !== 1'b0) begin
      active_count++;
      report_once({name, " in reset"}, $sformatf("%s is %b, not low, %s", name, value, when));
    end
  endfunction

  // windows
  bit core_reset_window = 0;
  bit ring_reset_window = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  int core_cycle = 0;
  int ring_cycle = 0;
  real phase_ns = 0.0;

  always @(negedge core_clk) begin
    string when;
    if (core_reset_window) begin
      when = $sformatf("during the core reset at %0.3f ns", $realtime);
      for (int adapter = 0; adapter < 4; adapter++)
        expect_low($sformatf("in_ready[%0d]", adapter), in_ready[adapter], when);
      expect_low("eg_valid", eg_valid, when);
    end
    if (core_checking) begin
      when = $sformatf("in core cycle %0d after the reset ended", core_cycle);
      for (int adapter = 0; adapter < 4; adapter++)
        expect_known($sformatf("in_ready[%0d]", adapter), in_ready[adapter], 1, when);
      expect_known("in_path_full", in_path_full, NUM_PATHS, when);
      expect_known("eg_valid", eg_valid, 1, when);
      expect_known("eg_sop", eg_sop, 1, when);
      expect_known("eg_eop", eg_eop, 1, when);
      expect_known("eg_bytes", eg_bytes, 4, when);
      core_cycle++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_window)
      expect_low("ring_out_valid", ring_out_valid, $sformatf("during the ring reset at %0.3f ns", $realtime));
    if (ring_checking) begin
      expect_known("ring_out_valid", ring_out_valid, 1,
                   $sformatf("in ring cycle %0d after the reset ended", ring_cycle));
      ring_cycle++;
    end
  end

  // The pins start unknown, as at power-on, then fall together and stay low for exactly
  // the minimum length. A reset ends when its synchronizer releases, at the second rising
  // edge after the pin rises, and outputs are low from the third rising edge after the
  // pin falls.
  initial begin
    int phase_ps;
    if ($value$plusargs("phase_ps=%d", phase_ps))
      phase_ns = phase_ps / 1000.0;
    #(1.0 + phase_ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  initial begin
    @(negedge core_rst_n);
    repeat (3) @(posedge core_clk);
    core_reset_window = 1;
    @(posedge core_rst_n);
    repeat (2) @(posedge core_clk);
    core_checking = 1;
    @(posedge core_clk);
    core_reset_window = 0;
  end

  initial begin
    @(negedge ring_rst_n);
    repeat (3) @(posedge ring_clk);
    ring_reset_window = 1;
    @(posedge ring_rst_n);
    repeat (2) @(posedge ring_clk);
    ring_checking = 1;
    @(posedge ring_clk);
    ring_reset_window = 0;
  end

  // verdict
  initial begin
    wait (core_cycle >= CORE_CHECK_CYCLES && ring_cycle >= RING_CHECK_CYCLES);
    $display("RESET RESULT phase %0.3f ns, %0d core and %0d ring cycles checked, %0d unknown values, %0d outputs active in reset",
             phase_ns, core_cycle, ring_cycle, unknown_count, active_count);
    if (unknown_count == 0 && active_count == 0)
      $display("RESET PASS");
    else begin
      $error("control outputs unknown or active");
      $display("RESET FAIL");
    end
    $finish;
  end

  initial begin
    #(2000.0);
    $error("watchdog: the check did not finish in 2 us");
    $display("RESET FAIL");
    $finish;
  end

endmodule
