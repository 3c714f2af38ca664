// ----------------------------------------------------------------------------
// otc_tb_fetch.sv : fetch requests and response scoreboard
// ----------------------------------------------------------------------------

module otc_tb_fetch
  import otc_pkg::*;
  import otc_tb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    strobe,
  input  logic                    core_cut,

  output logic                    fetch_req_valid,
  input  logic                    fetch_req_ready,
  output logic [PC_W-1:0]         fetch_req_pc,

  input  logic                    fetch_rsp_valid,
  input  logic                    fetch_rsp_hit,
  input  logic                    fetch_rsp_last,
  input  logic [GROUP_W-1:0]      fetch_rsp_uop,
  input  logic [RECORD_W-1:0]     fetch_rsp_exit,
  input  logic [ENTRY_PATH_W-1:0] fetch_rsp_path
);

  // ==========================================================================
  // Expected traces
  // ==========================================================================

  localparam int MAX_TRACES = 4096;
  localparam int MAX_ROWS   = 16384;

  logic [PC_W-1:0]         trace_pc     [MAX_TRACES];
  logic [ENTRY_PATH_W-1:0] trace_path   [MAX_TRACES];
  int                      trace_first  [MAX_TRACES];
  int                      trace_groups [MAX_TRACES];
  int                      traces = 0;

  logic [GROUP_W-1:0]      row_uop  [MAX_ROWS];
  logic [RECORD_W-1:0]     row_exit [MAX_ROWS];
  logic                    row_last [MAX_ROWS];
  int                      rows = 0;

  function automatic int add_trace(input logic [PC_W-1:0] pc, input logic [ENTRY_PATH_W-1:0] path);
    if (traces >= MAX_TRACES) begin
      fail("bench: too many expected traces");
      return 0;
    end
    trace_pc[traces]     = pc;
    trace_path[traces]   = path;
    trace_first[traces]  = rows;
    trace_groups[traces] = 0;
    traces++;
    return traces - 1;
  endfunction

  function automatic void add_group(input logic [GROUP_W-1:0] uop, input logic [RECORD_W-1:0] exit_record, input logic last);
    if (rows >= MAX_ROWS || traces == 0) begin
      fail("bench: too many expected groups");
      return;
    end
    row_uop[rows]  = uop;
    row_exit[rows] = exit_record;
    row_last[rows] = last;
    rows++;
    trace_groups[traces-1]++;
  endfunction

  function automatic void forget_traces();
    traces = 0;
    rows   = 0;
  endfunction

  // ==========================================================================
  // Requests and counts
  // ==========================================================================

  typedef struct {
    logic [PC_W-1:0] pc;
    int              mode;
    int              trace;
    bit              at_ready;
  } request_t;

  typedef struct {
    logic [PC_W-1:0] pc;
    int              mode;
    int              trace;
    longint          accepted;
    longint          ready;
    longint          first;
    longint          previous;
    int              groups;
    bit              hit;
  } stream_t;

  request_t queue [$];
  stream_t  open  [$];

  // counts since the last clear
  int     accepted_count = 0;
  int     hit_count      = 0;
  int     group_count    = 0;
  int     miss_count     = 0;
  int     trace_errors   = 0;
  int     cut_groups     = -1;
  longint last_accept    = -1;

  // totals over the run
  int     total_responses = 0;
  int     total_groups    = 0;

  // figures
  int     first_latency_max = 0;
  real    rate_min          = 1.0e9;
  int     streams_measured  = 0;

  request_t current;
  bit       presenting = 0;
  longint   next_ready = 0;

  initial begin
    fetch_req_valid = 1'b0;
    fetch_req_pc    = '0;
  end

  function automatic void request(input logic [PC_W-1:0] pc, input int mode, input int trace = -1, input bit at_ready = 0);
    request_t entry;
    entry.pc       = pc;
    entry.mode     = mode;
    entry.trace    = trace;
    entry.at_ready = at_ready;
    queue.push_back(entry);
  endfunction

  function automatic void clear_counts();
    accepted_count = 0;
    hit_count      = 0;
    group_count    = 0;
    miss_count     = 0;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !presenting && open.size() == 0;
  endfunction

  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("fetch: requests not done after %0d cycles (%0d queued, %0d open)", limit, queue.size(), open.size()));
        queue.delete();
        open.delete();
        presenting = 0;
        fetch_req_valid = 1'b0;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Response checks
  // ==========================================================================

  function automatic void mismatch(input stream_t stream, input string field, input logic [GROUP_W-1:0] expected, input logic [GROUP_W-1:0] seen);
    trace_errors++;
    fail($sformatf("fetch %h group %0d: %s expected %0h, seen %0h", stream.pc, stream.groups, field, expected, seen));
  endfunction

  function automatic void finish_stream(input stream_t stream);
    longint expected_ready;
    real    rate;
    expected_ready = stream.accepted + 3 + (stream.hit ? stream.groups : 0);
    if (stream.ready != expected_ready) begin
      fail($sformatf("fetch %h: fetch_req_ready back %0d cycles after the request, expected %0d",
                     stream.pc, stream.ready - stream.accepted, expected_ready - stream.accepted));
    end
    if (stream.hit) begin
      if (stream.trace >= 0 && stream.groups != trace_groups[stream.trace]) begin
        trace_errors++;
        fail($sformatf("fetch %h: %0d groups, expected %0d", stream.pc, stream.groups, trace_groups[stream.trace]));
      end
      rate = real'(stream.groups) / real'(stream.previous - stream.first + 1);
      if (rate < rate_min) rate_min = rate;
      streams_measured++;
    end
  endfunction

  function automatic void check_group(inout stream_t stream);
    int row;
    if (stream.groups == 0) begin
      stream.first = cycle;
      stream.hit   = fetch_rsp_hit;
      if (cycle - stream.accepted != 5) begin
        fail($sformatf("fetch %h: first response %0d cycles after the request, expected 5", stream.pc, cycle - stream.accepted));
      end
      if (fetch_rsp_hit && int'(cycle - stream.accepted) > first_latency_max) begin
        first_latency_max = int'(cycle - stream.accepted);
      end
      if (fetch_rsp_hit) hit_count++;
      else miss_count++;
    end else if (fetch_rsp_hit != stream.hit) begin
      fail($sformatf("fetch %h group %0d: hit changed within the stream", stream.pc, stream.groups));
    end

    if (!fetch_rsp_hit) begin
      if (stream.mode == MODE_HIT) begin
        trace_errors++;
        fail($sformatf("fetch %h: miss, expected a hit", stream.pc));
      end
      if (!fetch_rsp_last || fetch_rsp_uop != '0 || fetch_rsp_exit != '0 || fetch_rsp_path != '0) begin
        fail($sformatf("fetch %h: miss response not last with zero data (last %b uop %0h exit %0h path %0h)",
                       stream.pc, fetch_rsp_last, fetch_rsp_uop, fetch_rsp_exit, fetch_rsp_path));
      end
    end else begin
      group_count++;
      if (stream.mode == MODE_MISS) begin
        fail($sformatf("fetch %h: hit, expected a miss", stream.pc));
      end else if (stream.trace >= 0) begin
        if (stream.groups >= trace_groups[stream.trace]) begin
          mismatch(stream, "group beyond the trace", '0, GROUP_W'(stream.groups));
        end else begin
          row = trace_first[stream.trace] + stream.groups;
          if (fetch_rsp_uop != row_uop[row]) mismatch(stream, "uop", row_uop[row], fetch_rsp_uop);
          if (fetch_rsp_exit != row_exit[row]) mismatch(stream, "exit", GROUP_W'(row_exit[row]), GROUP_W'(fetch_rsp_exit));
          if (fetch_rsp_last != row_last[row]) mismatch(stream, "last", GROUP_W'(row_last[row]), GROUP_W'(fetch_rsp_last));
          if (fetch_rsp_path != (stream.groups == 0 ? trace_path[stream.trace] : '0)) begin
            mismatch(stream, "path", GROUP_W'(stream.groups == 0 ? trace_path[stream.trace] : '0), GROUP_W'(fetch_rsp_path));
          end
        end
      end
    end

    stream.groups++;
    stream.previous = cycle;
    total_responses++;
    if (fetch_rsp_hit && stream.trace >= 0) total_groups++;
  endfunction

  // ==========================================================================
  // Driver and scoreboard
  // ==========================================================================

  // One process drives and checks, so that both see the same order of events.

  bit reset_seen = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (!presenting && queue.size() != 0) begin
        if (!queue[0].at_ready || cycle >= next_ready) begin
          current    = queue.pop_front();
          presenting = 1;
        end
      end
      fetch_req_valid = presenting;
      fetch_req_pc    = presenting ? current.pc : '0;

      @(posedge strobe);
      if (core_cut) begin
        reset_seen = 1;
      end

      // Outputs are undefined from power-up until the first reset arrives.
      // A core reset ends every stream and drops every request that
      // transferred before its readies fell.
      if (core_cut || !reset_seen) begin
        if (open.size() != 0) begin
          cut_groups = open[0].groups;
          note($sformatf("fetch %h cut by core reset after %0d groups", open[0].pc, open[0].groups));
        end
        open.delete();
      end else begin

        // ready back after a request
        foreach (open[i]) begin
          if (open[i].ready < 0 && cycle > open[i].accepted && fetch_req_ready) begin
            open[i].ready = cycle;
          end
        end

        // responses
        if (fetch_rsp_valid) begin
          if (open.size() == 0) begin
            fail("fetch response with no request");
          end else begin
            stream_t head;
            head = open[0];
            check_group(head);
            open[0] = head;
            if (!fetch_rsp_hit || fetch_rsp_last) begin
              if (head.ready < 0) begin
                fail($sformatf("fetch %h: response done and fetch_req_ready still low", head.pc));
                head.ready = cycle;
              end
              finish_stream(head);
              void'(open.pop_front());
            end
          end
        end else if (open.size() != 0) begin
          if (open[0].groups != 0) begin
            fail($sformatf("fetch %h: stream stopped after %0d groups without last", open[0].pc, open[0].groups));
            trace_errors++;
            void'(open.pop_front());
          end else if (cycle - open[0].accepted >= 5) begin
            fail($sformatf("fetch %h: no response 5 cycles after the request", open[0].pc));
            trace_errors++;
            void'(open.pop_front());
          end
        end

        // request accepted at the coming edge
        if (presenting && fetch_req_valid && fetch_req_ready) begin
          stream_t stream;
          stream.pc       = current.pc;
          stream.mode     = current.mode;
          stream.trace    = current.trace;
          stream.accepted = cycle;
          stream.ready    = -1;
          stream.first    = -1;
          stream.previous = -1;
          stream.groups   = 0;
          stream.hit      = 0;
          open.push_back(stream);
          accepted_count++;
          last_accept = cycle;
          presenting  = 0;
          next_ready  = cycle + 3 + ((current.mode == MODE_HIT && current.trace >= 0) ? trace_groups[current.trace] : 0);
        end
      end
    end
  end

endmodule
