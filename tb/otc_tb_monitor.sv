// ----------------------------------------------------------------------------
// otc_tb_monitor.sv : port rules checked in every cycle
// ----------------------------------------------------------------------------

module otc_tb_monitor
  import otc_pkg::*;
  import otc_tb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    axi_clk,
  input  logic                    strobe,
  input  logic                    core_rst_n,
  input  logic                    axi_rst_n,

  input  logic                    retire_valid,
  input  logic                    retire_ready,
  input  logic                    fetch_req_valid,
  input  logic                    fetch_req_ready,
  input  logic                    fetch_rsp_valid,
  input  logic                    fetch_rsp_hit,
  input  logic                    fetch_rsp_last,
  input  logic [GROUP_W-1:0]      fetch_rsp_uop,
  input  logic [RECORD_W-1:0]     fetch_rsp_exit,
  input  logic [ENTRY_PATH_W-1:0] fetch_rsp_path,

  input  logic                    s_axi_awvalid,
  input  logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  input  logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  input  logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  input  logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  input  logic [31:0]             s_axi_rdata,
  input  logic [1:0]              s_axi_rresp,

  output logic                    core_in_reset,
  output logic                    core_cut,
  output logic                    axi_in_reset
);

  // ==========================================================================
  // Reset pins and edge numbers
  // ==========================================================================

  // Both pins are sampled by axi_clk registers. The level at the strobe is
  // what the coming edge takes, if that edge is an axi_clk rising edge.
  bit axi_edge_coming = 0;
  bit core_low_coming = 0;
  bit axi_low_coming  = 0;

  always @(posedge strobe) begin
    axi_edge_coming = !axi_clk;
    core_low_coming = !core_rst_n;
    axi_low_coming  = !axi_rst_n;
  end

  // The reset rules of the bench's own drivers: a pin changes only in the
  // core_clk cycle that follows an axi_clk rising edge.
  always @(core_rst_n or axi_rst_n) begin
    if ($time > 0 && !(axi_clk === 1'b1 && core_clk === 1'b0)) begin
      fail($sformatf("bench: reset pin changed with axi_clk %b core_clk %b, not just after an axi_clk rising edge",
                     axi_clk, core_clk));
    end
  end

  // level taken by each pin register and the edge 0 of that level
  bit     core_pin_low    = 0;
  bit     axi_pin_low     = 0;
  longint core_edge_zero  = 0;
  longint axi_edges       = 0;
  longint axi_edge_zero   = 0;

  // edges since edge 0, for the outputs seen in this cycle
  int     core_step       = 0;
  int     axi_step        = 0;

  // cycle of edge 0 of the last low and the last high level
  longint core_low_cycle  = -1;
  longint core_high_cycle = -1;
  longint axi_high_cycle  = -1;

  // the reset reached the logic, so the release rows apply
  bit     core_reached    = 0;
  bit     axi_reached     = 0;

  // outputs are judged once the first reset has acted
  bit     core_live       = 0;
  bit     axi_live        = 0;

  // rows in force in this cycle
  bit     core_clear      = 0;
  bit     axi_quiet       = 0;

  initial core_in_reset = 1'b0;
  initial core_cut      = 1'b0;
  initial axi_in_reset  = 1'b0;

  always @(negedge core_clk) begin
    if (axi_edge_coming) begin
      axi_edges++;
      if (core_low_coming != core_pin_low) begin
        core_pin_low   = core_low_coming;
        core_edge_zero = cycle;
        if (core_pin_low) begin
          core_low_cycle = cycle;
          core_reached   = 0;
        end else begin
          core_high_cycle = cycle;
        end
      end
      if (axi_low_coming != axi_pin_low) begin
        axi_pin_low   = axi_low_coming;
        axi_edge_zero = axi_edges;
        if (axi_pin_low) begin
          axi_reached = 0;
        end else begin
          axi_high_cycle = cycle;
        end
      end
    end

    core_step = int'(cycle - core_edge_zero);
    if (core_pin_low) begin
      if (core_step >= CORE_READY_LOW_EDGE) core_reached = 1;
      if (core_step >= CORE_RESPONSE_OFF_EDGE) core_live = 1;
      core_in_reset = core_step >= CORE_READY_LOW_EDGE;
      core_cut      = core_step >= CORE_RESPONSE_OFF_EDGE;
      core_clear    = 0;
    end else begin
      core_in_reset = core_reached && core_step < CORE_RELEASE_EDGE;
      core_cut      = core_in_reset;
      core_clear    = core_reached && core_step >= CORE_RELEASE_EDGE && core_step < CORE_READY_HIGH_EDGE;
    end

    axi_step = int'(axi_edges - axi_edge_zero);
    if (axi_pin_low) begin
      if (axi_step >= AXI_READY_LOW_EDGE) axi_reached = 1;
      if (axi_step >= AXI_RESPONSE_OFF_EDGE) axi_live = 1;
      axi_in_reset = axi_step >= AXI_READY_LOW_EDGE;
      axi_quiet    = axi_step >= AXI_RESPONSE_OFF_EDGE;
    end else begin
      axi_in_reset = axi_reached && axi_step < AXI_READY_HIGH_EDGE;
      axi_quiet    = axi_in_reset;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // reset or profiler clear in force
  bit     waiting_ready  = 0;

  // fetch_req_ready that was high with no request offered stays high
  bit     fetch_ready_held = 0;

  function automatic string core_point();
    return $sformatf("core_clk edge %0d after core_rst_n was sampled %s", core_step, core_pin_low ? string'("low") : string'("high"));
  endfunction

  always @(posedge strobe) begin
    waiting_ready = core_in_reset || core_clear;

    if (core_live) begin
      if ($isunknown({retire_ready, fetch_req_ready, fetch_rsp_valid, fetch_rsp_hit, fetch_rsp_last})) begin
        fail($sformatf("unknown core control output: retire_ready %b fetch_req_ready %b valid %b hit %b last %b",
                       retire_ready, fetch_req_ready, fetch_rsp_valid, fetch_rsp_hit, fetch_rsp_last));
      end

      // readies
      if (core_in_reset || core_clear) begin
        if (retire_ready || fetch_req_ready) begin
          fail($sformatf("%s: retire_ready %b fetch_req_ready %b, expected both low in %s", core_point(),
                         retire_ready, fetch_req_ready, core_clear ? "the profiler clear" : "reset"));
        end
      end else begin
        if (!retire_ready) begin
          fail($sformatf("%s: retire_ready low outside reset and clear", core_point()));
        end
        if (fetch_ready_held && !fetch_req_ready) begin
          fail($sformatf("%s: fetch_req_ready fell with no request", core_point()));
        end
        if (!core_pin_low && core_reached && core_step == CORE_READY_HIGH_EDGE) begin
          if (!retire_ready || !fetch_req_ready) begin
            fail($sformatf("%s: retire_ready %b fetch_req_ready %b, expected both back high", core_point(),
                           retire_ready, fetch_req_ready));
          end
          note($sformatf("core readies back at edge %0d after the pin was sampled high", core_step));
        end
      end

      // responses
      if (core_cut && (fetch_rsp_valid || fetch_rsp_hit || fetch_rsp_last || fetch_rsp_uop != '0
                       || fetch_rsp_exit != '0 || fetch_rsp_path != '0)) begin
        fail($sformatf("%s: fetch_rsp_* not 0 (valid %b hit %b last %b)", core_point(), fetch_rsp_valid,
                       fetch_rsp_hit, fetch_rsp_last));
      end
      if (!fetch_rsp_valid && (fetch_rsp_hit || fetch_rsp_last || fetch_rsp_uop != '0 || fetch_rsp_exit != '0 || fetch_rsp_path != '0)) begin
        fail($sformatf("fetch_rsp_* not zero outside a valid cycle: hit %b last %b uop %0h exit %0h path %0h",
                       fetch_rsp_hit, fetch_rsp_last, fetch_rsp_uop, fetch_rsp_exit, fetch_rsp_path));
      end
    end

    fetch_ready_held = core_live && !core_in_reset && !core_clear && fetch_req_ready && !fetch_req_valid;
  end

  // ==========================================================================
  // AXI side
  // ==========================================================================

  int   writes_open      = 0;
  int   addresses_open   = 0;
  int   data_open        = 0;
  int   reads_open       = 0;

  // previous cycle of each channel
  logic       b_waiting  = 0;
  logic [1:0] b_resp     = '0;
  logic       r_waiting  = 0;
  logic [31:0] r_data    = '0;
  logic [1:0] r_resp     = '0;
  logic       aw_waiting = 0;
  logic [11:0] aw_addr   = '0;
  logic       w_waiting  = 0;
  logic [35:0] w_beat    = '0;
  logic       ar_waiting = 0;
  logic [11:0] ar_addr   = '0;

  function automatic string axi_point();
    return $sformatf("axi_clk edge %0d after axi_rst_n was sampled %s", axi_step, axi_pin_low ? string'("low") : string'("high"));
  endfunction

  always @(posedge strobe) begin
    if (!axi_clk) begin
      if (axi_live) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp})) begin
          fail("unknown AXI control output");
        end

        // readies, by the buffer rules outside reset
        if (axi_in_reset) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready) begin
            fail($sformatf("%s: awready %b wready %b arready %b, expected low", axi_point(),
                           s_axi_awready, s_axi_wready, s_axi_arready));
          end
        end else if (s_axi_awready != (addresses_open == 0) || s_axi_wready != (data_open == 0)
                     || s_axi_arready != (reads_open == 0)) begin
          fail($sformatf("%s: awready %b wready %b arready %b, expected %b %b %b", axi_point(), s_axi_awready,
                         s_axi_wready, s_axi_arready, addresses_open == 0, data_open == 0, reads_open == 0));
        end
      end

      if (axi_quiet) begin
        if (axi_live && (s_axi_bvalid || s_axi_rvalid)) begin
          fail($sformatf("%s: bvalid %b rvalid %b, expected a pending response dropped", axi_point(),
                         s_axi_bvalid, s_axi_rvalid));
        end
        addresses_open = 0;
        data_open      = 0;
        reads_open     = 0;
        b_waiting      = 0;
        r_waiting      = 0;
      end else if (axi_live) begin
        // slave responses
        if (b_waiting && !(s_axi_bvalid && s_axi_bresp == b_resp)) begin
          fail("bvalid dropped or bresp changed before bready");
        end
        if (r_waiting && !(s_axi_rvalid && s_axi_rdata == r_data && s_axi_rresp == r_resp)) begin
          fail("rvalid dropped or rdata changed before rready");
        end
        if (s_axi_bvalid && (addresses_open == 0 || data_open == 0)) begin
          fail("bvalid with no write accepted");
        end
        if (s_axi_rvalid && reads_open == 0) begin
          fail("rvalid with no read accepted");
        end
        if ((s_axi_bvalid && s_axi_bresp[0]) || (s_axi_rvalid && s_axi_rresp[0])) begin
          fail($sformatf("response neither OKAY nor SLVERR: bresp %b rresp %b", s_axi_bresp, s_axi_rresp));
        end
        if (s_axi_bvalid && (s_axi_awready || s_axi_wready)) begin
          fail("AW or W ready while a write response is pending");
        end
        if (s_axi_rvalid && s_axi_arready) begin
          fail("arready high while a read response is pending");
        end

        // master rules, for the bench itself
        if (aw_waiting && !(s_axi_awvalid && s_axi_awaddr == aw_addr)) begin
          fail("bench: awvalid dropped before awready");
        end
        if (w_waiting && !(s_axi_wvalid && {s_axi_wstrb, s_axi_wdata} == w_beat)) begin
          fail("bench: wvalid dropped before wready");
        end
        if (ar_waiting && !(s_axi_arvalid && s_axi_araddr == ar_addr)) begin
          fail("bench: arvalid dropped before arready");
        end

        // handshakes at the coming edge
        if (s_axi_awvalid && s_axi_awready) addresses_open++;
        if (s_axi_wvalid && s_axi_wready) data_open++;
        if (s_axi_arvalid && s_axi_arready) reads_open++;
        if (s_axi_bvalid && s_axi_bready) begin
          addresses_open--;
          data_open--;
        end
        if (s_axi_rvalid && s_axi_rready) reads_open--;

        b_waiting  = s_axi_bvalid && !s_axi_bready;
        b_resp     = s_axi_bresp;
        r_waiting  = s_axi_rvalid && !s_axi_rready;
        r_data     = s_axi_rdata;
        r_resp     = s_axi_rresp;
      end

      aw_waiting = s_axi_awvalid && !s_axi_awready && !axi_in_reset;
      aw_addr    = s_axi_awaddr;
      w_waiting  = s_axi_wvalid && !s_axi_wready && !axi_in_reset;
      w_beat     = {s_axi_wstrb, s_axi_wdata};
      ar_waiting = s_axi_arvalid && !s_axi_arready && !axi_in_reset;
      ar_addr    = s_axi_araddr;
    end
  end

endmodule
