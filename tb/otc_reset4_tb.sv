// ----------------------------------------------------------------------------
// otc_reset4_tb.sv : four-state reset and idle bench of otc
// ----------------------------------------------------------------------------

module otc_reset4_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import otc_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real period_ns      = 1.111;
  int  reset_cycles   = 16;
  int  check_from     = 8;
  int  check_cycles   = 400;
  int  idle_cycles    = 0;
  int  report_limit   = 20;
  string activity_file;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (!$value$plusargs("activity=%s", activity_file)) activity_file = "";

    // Activity is taken over the whole run, because a dump started later
    // still divides its toggles by the whole run time
    if (activity_file != "") begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk is core_clk divided by two, rising in the same time step
  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;
  int   cycle    = 0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      cycle    = cycle + 1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design, every input but clocks and resets at 0
  // ==========================================================================

  logic                    core_rst_n = 1'b0;
  logic                    axi_rst_n  = 1'b0;

  logic                    retire_ready;
  logic                    fetch_req_ready;
  logic                    fetch_rsp_valid;
  logic                    fetch_rsp_hit;
  logic                    fetch_rsp_last;
  logic [GROUP_W-1:0]      fetch_rsp_uop;
  logic [RECORD_W-1:0]     fetch_rsp_exit;
  logic [ENTRY_PATH_W-1:0] fetch_rsp_path;
  logic                    s_axi_awready;
  logic                    s_axi_wready;
  logic                    s_axi_bvalid;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arready;
  logic                    s_axi_rvalid;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic [SCAN_CHAINS-1:0]  scan_out;

  otc dut (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .retire_valid    (1'b0),
    .retire_ready    (retire_ready),
    .retire_count    (3'd0),
    .retire_uop      ({4*UOP_W{1'b0}}),
    .retire_pc       ({4*PC_W{1'b0}}),
    .retire_taken    (4'd0),
    .fetch_req_valid (1'b0),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_pc    ({PC_W{1'b0}}),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_hit   (fetch_rsp_hit),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_rsp_uop   (fetch_rsp_uop),
    .fetch_rsp_exit  (fetch_rsp_exit),
    .fetch_rsp_path  (fetch_rsp_path),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (12'd0),
    .s_axi_awprot    (3'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (12'd0),
    .s_axi_arprot    (3'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int errors  = 0;
  int samples = 0;

  task automatic expect_known(input string name, input logic [GROUP_W-1:0] value);
    samples = samples + 1;
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (errors <= report_limit)
        $display("RESET4 ERROR cycle %0d: %s is unknown (%b)", cycle, name, value);
    end
  endtask

  task automatic expect_zero(input string name, input logic [GROUP_W-1:0] value);
    samples = samples + 1;
    if (value !== '0) begin
      errors = errors + 1;
      if (errors <= report_limit)
        $display("RESET4 ERROR cycle %0d: %s is not zero outside a valid cycle (%h)", cycle, name, value);
    end
  endtask

  // Outputs settle after the rising edge, so they are sampled at the
  // falling edge. Checks start once both internal resets have acted.
  logic checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("retire_ready",    retire_ready);
      expect_known("fetch_req_ready", fetch_req_ready);
      expect_known("fetch_rsp_valid", fetch_rsp_valid);
      expect_known("fetch_rsp_hit",   fetch_rsp_hit);
      expect_known("fetch_rsp_last",  fetch_rsp_last);
      expect_known("s_axi_awready",   s_axi_awready);
      expect_known("s_axi_wready",    s_axi_wready);
      expect_known("s_axi_bvalid",    s_axi_bvalid);
      expect_known("s_axi_bresp",     s_axi_bresp);
      expect_known("s_axi_arready",   s_axi_arready);
      expect_known("s_axi_rvalid",    s_axi_rvalid);
      expect_known("s_axi_rresp",     s_axi_rresp);
      if (fetch_rsp_valid === 1'b0) begin
        expect_zero("fetch_rsp_uop",  fetch_rsp_uop);
        expect_zero("fetch_rsp_exit", fetch_rsp_exit);
        expect_zero("fetch_rsp_path", fetch_rsp_path);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    wait (cycle == check_from);
    checking = 1'b1;

    // Both pins are released just after an axi_clk rising edge, where the
    // SoC's reset controller changes them, so the release is first taken by
    // the axi_clk pin registers and never by a core_clk edge alone.
    wait (cycle >= reset_cycles && axi_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    $display("RESET4 released after the axi_clk rising edge of cycle %0d", cycle);

    wait (cycle == reset_cycles + check_cycles);

    // idle window for power: clocks run, no port traffic
    if (idle_cycles > 0) begin
      @(negedge core_clk);
      $display("RESET4 IDLE from %0d ns for %0d cycles", $rtoi($realtime), idle_cycles);
      wait (cycle == reset_cycles + check_cycles + idle_cycles);
      @(negedge core_clk);
    end

    if (errors == 0)
      $display("RESET4 PASS %0d samples over %0d cycles", samples, cycle - check_from);
    else
      $display("RESET4 FAIL %0d of %0d samples", errors, samples);
    $finish;
  end

endmodule
