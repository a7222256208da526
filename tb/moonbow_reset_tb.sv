// Reset isolation bench of moonbow_slr: single-domain resets against open ports
module moonbow_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import re_fifo_read_check_pkg::*;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RE_DROPPED = 8'h18;
  localparam logic [7:0] ADDR_CTX_ERRORS = 8'h19;
  localparam logic [7:0] RING_WINDOW = 8'h5C;
  localparam logic [31:0] ID_VALUE = 32'h4D02_0008;

  // clocks and bench timing
  localparam real SMP_PERIOD = 8.138;
  localparam real RING_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real INITIAL_RESET_NS = 200.0;
  localparam real REOPEN_NS = 400.0;
  localparam real STATUS_AGE_NS = 98.0;
  localparam real TIMEOUT_NS = 5000.0;

  // pin low times
  localparam real FAB_RESET_NS = 150.0;
  localparam real SMP_RESET_NS = 100.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam real LONG_RESET_NS = 400.0;

  // ports closed from this long after a pin falls until it rises
  localparam real CORE_CLOSE_NS = 45.0;
  localparam real FAB_CLOSE_NS = 20.0;
  localparam real SMP_CLOSE_NS = 55.0;

  // offers of the fab sweep, from the fall
  localparam real FAB_SWEEP_NS = 24.0;

  localparam real NEVER = 1.0e15;

  // ports
  logic clk_core;
  logic clk_fab;
  logic clk_smp;
  logic clk_ring;
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_smp_n;
  logic rst_ring_n;
  logic re_valid;
  logic re_ready;
  logic [47:0] re_data;
  logic [15:0] re_index;
  logic fab_res_tvalid;
  logic fab_res_tready;
  logic [127:0] fab_res_tdata;
  logic fab_res_tlast;
  logic fab_ctx_req_valid;
  logic fab_ctx_req_ready;
  logic fab_ctx_req_write;
  logic [6:0] fab_ctx_req_peer;
  logic [1:0] fab_ctx_req_word;
  logic [127:0] fab_ctx_req_data;
  logic fab_ctx_rsp_valid;
  logic fab_ctx_rsp_ready;
  logic [127:0] fab_ctx_rsp_data;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  moonbow_slr dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_smp(clk_smp),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_smp_n(rst_smp_n),
    .rst_ring_n(rst_ring_n),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data),
    .re_index(re_index),
    .fab_res_tvalid(fab_res_tvalid),
    .fab_res_tready(fab_res_tready),
    .fab_res_tdata(fab_res_tdata),
    .fab_res_tlast(fab_res_tlast),
    .fab_ctx_req_valid(fab_ctx_req_valid),
    .fab_ctx_req_ready(fab_ctx_req_ready),
    .fab_ctx_req_write(fab_ctx_req_write),
    .fab_ctx_req_peer(fab_ctx_req_peer),
    .fab_ctx_req_word(fab_ctx_req_word),
    .fab_ctx_req_data(fab_ctx_req_data),
    .fab_ctx_rsp_valid(fab_ctx_rsp_valid),
    .fab_ctx_rsp_ready(fab_ctx_rsp_ready),
    .fab_ctx_rsp_data(fab_ctx_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real core_period;
  real fab_period;
  int error_count = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic void report_error(string message);
    if (error_count < REPORT_LIMIT) begin
      $display("[%0.3f ns] BENCH FAIL %s", $realtime, message);
    end
    error_count++;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_word();
    return {random_next(), random_next(), random_next(), random_next()};
  endfunction

  // ---------------------------------------------------------------------
  // clocks

  initial begin : core_fab_clock
    real half;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.832;
    end
    fab_period = 2.0 * core_period;
    half = core_period / 2.0;
    clk_core = 1'b0;
    clk_fab = 1'b0;
    #(1.0);
    // both rising edges in one process
    forever begin
      clk_core = 1'b1;
      clk_fab = 1'b1;
      #(half);
      clk_core = 1'b0;
      #(half);
      clk_core = 1'b1;
      clk_fab = 1'b0;
      #(half);
      clk_core = 1'b0;
      #(half);
    end
  end

  initial begin : smp_clock
    clk_smp = 1'b0;
    #(1.37);
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin : ring_clock
    clk_ring = 1'b0;
    #(3.71);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  real fab_edge_time = 0.0;

  always @(posedge clk_fab) begin
    fab_edge_time = $realtime;
  end

  // ---------------------------------------------------------------------
  // resets

  real core_fall = NEVER;
  real core_rise = NEVER;
  real fab_fall = NEVER;
  real fab_rise = NEVER;
  real smp_fall = NEVER;
  real smp_rise = NEVER;

  initial begin : initial_reset
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #(INITIAL_RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  function automatic logic closed_window(real fall, real rise, real bound, real at);
    return fall != NEVER && at >= fall + bound && at <= rise;
  endfunction

  // ---------------------------------------------------------------------
  // ring master

  task automatic ring_read(logic [7:0] offset, output logic [31:0] data);
    @(posedge clk_ring);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = {RING_WINDOW, offset};
    ring_in_data = '0;
    // taken at this edge, passed on one cycle later
    @(posedge clk_ring);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_addr = '0;
    #(RING_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
    data = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_write !== 1'b0 ||
        ring_out_addr !== {RING_WINDOW, offset}) begin
      report_error($sformatf("ring read of %h not acknowledged", offset));
    end
  endtask

  initial begin : ring_idle
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  // ---------------------------------------------------------------------
  // context port

  logic [127:0] ctx_responses[$];
  real ctx_response_times[$];

  initial begin : context_responses
    fab_ctx_rsp_ready = 1'b0;
    fab_res_tready = 1'b1;
    #(INITIAL_RESET_NS);
    fab_ctx_rsp_ready = 1'b1;
  end

  // every response taken, and the port closed during fab and core resets
  initial begin : context_monitor
    logic ready_seen;
    logic valid_seen;
    forever begin
      @(posedge clk_fab);
      #(fab_period - SAMPLE_LEAD);
      ready_seen = fab_ctx_req_ready;
      valid_seen = fab_ctx_rsp_valid;
      if ($realtime > INITIAL_RESET_NS + REOPEN_NS) begin
        if ((ready_seen !== 1'b0 && ready_seen !== 1'b1) || (valid_seen !== 1'b0 && valid_seen !== 1'b1)) begin
          report_error("context port handshake unknown");
        end
      end
      if (valid_seen === 1'b1 && fab_ctx_rsp_ready === 1'b1) begin
        ctx_responses.push_back(fab_ctx_rsp_data);
        ctx_response_times.push_back($realtime + SAMPLE_LEAD);
      end
      if ((ready_seen === 1'b1 || valid_seen === 1'b1) &&
          (closed_window(fab_fall, fab_rise, FAB_CLOSE_NS, $realtime) ||
           closed_window(core_fall, core_rise, CORE_CLOSE_NS, $realtime))) begin
        report_error("context port open during a fab or core reset");
      end
    end
  end

  initial begin : context_idle
    fab_ctx_req_valid = 1'b0;
    fab_ctx_req_write = 1'b0;
    fab_ctx_req_peer = '0;
    fab_ctx_req_word = '0;
    fab_ctx_req_data = '0;
  end

  // the next sampling point of clk_fab, just before its edge
  task automatic wait_fab_sample();
    real next;
    next = fab_edge_time + fab_period - SAMPLE_LEAD;
    while (next <= $realtime + 0.01) begin
      next += fab_period;
    end
    #(next - $realtime);
  endtask

  // a request offered now, held until taken or until the stop time
  task automatic ctx_offer(logic write, int peer, int word, logic [127:0] data, real stop, output logic taken,
                           output real taken_at);
    fab_ctx_req_valid = 1'b1;
    fab_ctx_req_write = write;
    fab_ctx_req_peer = 7'(peer);
    fab_ctx_req_word = 2'(word);
    fab_ctx_req_data = data;
    taken = 1'b0;
    taken_at = NEVER;
    forever begin
      wait_fab_sample();
      if ($realtime + SAMPLE_LEAD > stop) begin
        break;
      end
      if (fab_ctx_req_ready === 1'b1) begin
        taken = 1'b1;
        taken_at = $realtime + SAMPLE_LEAD;
        break;
      end
    end
    if (taken) begin
      #(SAMPLE_LEAD + DRIVE_DELAY);
      fab_ctx_req_valid = 1'b0;
    end else begin
      if (stop > $realtime) begin
        #(stop - $realtime);
      end
      fab_ctx_req_valid = 1'b0;
    end
  endtask

  // a request offered just after the next clk_fab edge, taken in time
  task automatic ctx_send(logic write, int peer, int word, logic [127:0] data);
    logic taken;
    real taken_at;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    ctx_offer(write, peer, word, data, $realtime + TIMEOUT_NS, taken, taken_at);
    if (!taken) begin
      report_error($sformatf("context request (write %0d, peer %0d, word %0d) not taken", write, peer, word));
    end
  endtask

  // responses from index first on, with their data checked
  task automatic ctx_expect(int first, int count, logic [127:0] wanted[$], string what);
    real limit;
    limit = $realtime + TIMEOUT_NS;
    while (ctx_responses.size() < first + count) begin
      if ($realtime > limit) begin
        report_error($sformatf("%s: %0d of %0d responses", what, ctx_responses.size() - first, count));
        return;
      end
      @(posedge clk_fab);
    end
    for (int i = 0; i < count; i++) begin
      if (ctx_responses[first + i] !== wanted[i]) begin
        report_error($sformatf("%s: response %0d is %h, expected %h", what, i, ctx_responses[first + i], wanted[i]));
      end
    end
  endtask

  // responses from index first on
  task automatic ctx_collect(int first, int count, output logic [127:0] data[$]);
    real limit;
    limit = $realtime + TIMEOUT_NS;
    data = {};
    while (ctx_responses.size() < first + count) begin
      if ($realtime > limit) begin
        report_error($sformatf("%0d of %0d responses to a store", ctx_responses.size() - first, count));
        return;
      end
      @(posedge clk_fab);
    end
    for (int i = 0; i < count; i++) begin
      data.push_back(ctx_responses[first + i]);
    end
  endtask

  // which of two records a store returned
  function automatic string record_name(logic [127:0] data[$], logic [255:0] state_a, logic [63:0] params_a,
                                        logic [255:0] state_b, logic [63:0] params_b);
    if (data.size() != 3) begin
      return "no record";
    end
    if (data[0] === state_a[127:0] && data[1] === state_a[255:128] && data[2] === {64'd0, params_a}) begin
      return "A";
    end
    if (data[0] === state_b[127:0] && data[1] === state_b[255:128] && data[2] === {64'd0, params_b}) begin
      return "B";
    end
    return $sformatf("neither A nor B (%h %h %h)", data[0], data[1], data[2]);
  endfunction

  task automatic ctx_load(int peer, logic [255:0] state, logic [63:0] params);
    logic [127:0] wanted[$];
    int first;
    first = ctx_responses.size();
    ctx_send(1'b1, peer, 0, state[127:0]);
    ctx_send(1'b1, peer, 1, state[255:128]);
    ctx_send(1'b1, peer, 2, {random_next(), random_next(), params});
    wanted = '{128'd1, 128'd1, 128'd3};
    ctx_expect(first, 3, wanted, $sformatf("load of peer %0d", peer));
  endtask

  // ---------------------------------------------------------------------
  // RE source: stray REs (outside an occasion), one in every cycle or one held

  logic re_stream = 1'b0;
  logic re_single = 1'b0;
  logic re_fire = 1'b0;
  int re_taken = 0;
  int re_since_open = 0;
  // after a fall, the port is seen closed and then open again
  logic re_awaiting_close = 1'b0;
  logic re_awaiting_open = 1'b0;
  real re_opened_at = NEVER;
  longint re_pops_at_open = 0;
  logic [15:0] re_count = '0;
  event re_sampled;

  initial begin : re_driver
    logic ready_seen;
    re_valid = 1'b0;
    re_data = '0;
    re_index = '0;
    forever begin
      @(posedge clk_smp);
      if (re_fire) begin
        re_taken++;
        re_since_open++;
      end
      #(DRIVE_DELAY);
      if (re_fire) begin
        re_valid = 1'b0;
      end
      if (!re_valid && (re_stream || re_single)) begin
        re_count++;
        // symbol 1, a position other than 0
        re_index = {4'd0, 2'd1, 10'(1 + re_count % 800)};
        re_data = {re_count, random_next()};
        re_valid = 1'b1;
        re_single = 1'b0;
      end
      #(SMP_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
      ready_seen = re_ready;
      if ($realtime > INITIAL_RESET_NS + REOPEN_NS && ready_seen !== 1'b0 && ready_seen !== 1'b1) begin
        report_error("re_ready unknown");
      end
      if (ready_seen === 1'b1 && (closed_window(smp_fall, smp_rise, SMP_CLOSE_NS, $realtime) ||
                                  closed_window(core_fall, core_rise, CORE_CLOSE_NS, $realtime))) begin
        report_error("re_ready high during an smp or core reset");
      end
      if (ready_seen === 1'b0 && re_awaiting_close) begin
        re_awaiting_close = 1'b0;
      end
      if (ready_seen === 1'b1 && re_awaiting_open && !re_awaiting_close) begin
        re_awaiting_open = 1'b0;
        re_since_open = 0;
        re_opened_at = $realtime + SAMPLE_LEAD;
        re_pops_at_open = pops;
        if (re_valid !== 1'b1) begin
          report_error("no RE offered in the first cycle the port reopened");
        end
      end
      re_fire = re_valid && ready_seen === 1'b1;
      -> re_sampled;
    end
  end

  // ---------------------------------------------------------------------
  // steps

  task automatic start_run();
    logic [31:0] id;
    #(INITIAL_RESET_NS + REOPEN_NS);
    ring_read(ADDR_ID, id);
    if (id !== ID_VALUE) begin
      report_error($sformatf("ID reads %h, expected %h", id, ID_VALUE));
    end
  endtask

  task automatic finish_run();
    int total;
    total = error_count + failures;
    $display("FIFO checker: %0d writes, %0d reads, %0d pushes, %0d pops, %0d stale reads, %0d pushes in reset",
             writes, reads, pushes, pops, stale_reads, pushes_in_reset);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", total);
      // a nonzero exit
      $stop;
    end
  endtask

  task automatic read_counter(logic [7:0] offset, output int value);
    logic [31:0] data;
    ring_read(offset, data);
    value = int'(data);
  endtask

  // ---------------------------------------------------------------------
  // fab reset against the context port

  int ctx_errors_expected = 0;

  // one reset: state A loaded, words 0 and 1 of state B taken, the pin low and
  // word 2 of B (or word 3) offered offset edges after the fall
  task automatic fab_reset_offer(logic ignored, real phase, int offset, int peer, output logic closed);
    logic [255:0] state_a;
    logic [255:0] state_b;
    logic [63:0] params_a;
    logic [63:0] params_b;
    logic [127:0] wanted[$];
    logic [127:0] offer_data;
    logic taken;
    real taken_at;
    real offer_at;
    real fall;
    real rise;
    logic store_taken;
    real store_at;
    int first;
    int store_first;
    int word;
    logic b_written;
    string outcome;
    string found;
    logic [127:0] stored[$];
    state_a = {random_word(), random_word()};
    state_b = {random_word(), random_word()};
    params_a = {random_next(), random_next()};
    params_b = {random_next(), random_next()};
    ctx_load(peer, state_a, params_a);
    first = ctx_responses.size();
    ctx_send(1'b1, peer, 0, state_b[127:0]);
    ctx_send(1'b1, peer, 1, state_b[255:128]);
    wanted = '{128'd1, 128'd1};
    ctx_expect(first, 2, wanted, $sformatf("words 0 and 1 of a load of peer %0d", peer));
    repeat (4) @(posedge clk_fab);

    // the fall between two clk_fab edges
    #(phase);
    fall = $realtime;
    rise = fall + FAB_RESET_NS;
    first = ctx_responses.size();
    fab_fall = fall;
    fab_rise = NEVER;
    rst_fab_n = 1'b0;
    repeat (offset) @(posedge clk_fab);
    if (offset > 0) begin
      #(DRIVE_DELAY);
    end
    offer_at = $realtime;
    word = ignored ? 3 : 2;
    offer_data = ignored ? random_word() : {random_next(), random_next(), params_b};
    fork
      begin
        #(rise - $realtime);
        fab_rise = $realtime;
        rst_fab_n = 1'b1;
      end
      ctx_offer(1'b1, peer, word, offer_data, rise, taken, taken_at);
    join

    // a store offered as the pin rises, taken as the port reopens
    store_first = ctx_responses.size();
    ctx_offer(1'b0, peer, 0, '0, $realtime + TIMEOUT_NS, store_taken, store_at);
    if (!store_taken) begin
      report_error("store word 0 not taken after the fab reset");
    end
    for (int i = first; i < store_first; i++) begin
      if (!taken) begin
        report_error($sformatf("response %h offered for a request not taken", ctx_responses[i]));
      end else if (i > first) begin
        report_error("more than one response after the fall");
      end else if (ctx_response_times[i] > rise) begin
        report_error("response of a request taken before the fab reset offered after it");
      end else if (ctx_responses[i] !== (ignored ? 128'd0 : 128'd3)) begin
        report_error($sformatf("response %h to word %0d taken before the fab reset", ctx_responses[i], word));
      end
    end
    ctx_send(1'b0, peer, 1, '0);
    ctx_send(1'b0, peer, 2, '0);
    b_written = taken && !ignored;
    if (taken) begin
      outcome = $sformatf("offered at +%0.3f ns, taken at +%0.3f ns", offer_at - fall, taken_at - fall);
    end else begin
      outcome = $sformatf("offered at +%0.3f ns, not taken", offer_at - fall);
    end
    $display("[%0.3f ns] word %0d %s; store taken %0.3f ns after the rise", $realtime, word, outcome, store_at - rise);
    ctx_collect(store_first, 3, stored);
    found = record_name(stored, state_a, params_a, state_b, params_b);
    if (b_written && found != "B") begin
      report_error($sformatf("peer %0d: word 2 %s after the fab pin fell, but a store after the reset returns %s",
                             peer, outcome, found));
    end
    if (!b_written && found != "A") begin
      report_error($sformatf("peer %0d: word %0d %s in the fab reset, but a store after the reset returns %s", peer,
                             word, outcome, found));
    end

    // the counted error, read once the status copy is fresh
    if (taken && ignored) begin
      ctx_errors_expected++;
    end
    #(STATUS_AGE_NS + 20.0);
    begin
      int value;
      read_counter(ADDR_CTX_ERRORS, value);
      if (value != ctx_errors_expected) begin
        report_error($sformatf("CTX_ERRORS reads %0d, expected %0d (word %0d %s)", value, ctx_errors_expected,
                               word, outcome));
        ctx_errors_expected = value;
      end
    end
    closed = !taken;
  endtask

  // the fall just after a clk_fab edge, and just after the clk_core edge between two
  task automatic test_fab(logic ignored);
    real phases[2];
    int offset;
    logic closed;
    int closed_count;
    phases[0] = 0.5;
    phases[1] = core_period + 0.3;
    foreach (phases[i]) begin
      closed_count = 0;
      offset = 0;
      while (offset == 0 || real'(offset + 1) * fab_period <= FAB_SWEEP_NS) begin
        fab_reset_offer(ignored, phases[i], offset, (7 * offset + 3 + 64 * i) % 128, closed);
        if (closed) begin
          closed_count++;
        end
        offset++;
      end
      if (closed_count == 0) begin
        report_error($sformatf("the context port never closed in the fab resets with the fall %0.3f ns after an edge",
                               phases[i]));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // smp and core resets against the RE port

  // the pin falls at a sampling point once count REs were taken since the port opened
  task automatic wait_taken_since_open(int count);
    real limit;
    limit = $realtime + TIMEOUT_NS;
    forever begin
      @(re_sampled);
      if (!re_awaiting_open && re_since_open >= count) begin
        break;
      end
      if ($realtime > limit) begin
        report_error($sformatf("port not reopened, or %0d of %0d REs taken", re_since_open, count));
        break;
      end
    end
  endtask

  task automatic pulse_smp(real hold);
    smp_fall = $realtime;
    smp_rise = NEVER;
    re_awaiting_close = 1'b1;
    re_awaiting_open = 1'b1;
    rst_smp_n = 1'b0;
    #(hold);
    smp_rise = $realtime;
    rst_smp_n = 1'b1;
  endtask

  task automatic pulse_core(real hold);
    core_fall = $realtime;
    core_rise = NEVER;
    re_awaiting_close = 1'b1;
    re_awaiting_open = 1'b1;
    rst_core_n = 1'b0;
    #(hold);
    core_rise = $realtime;
    rst_core_n = 1'b1;
  endtask

  int sweep_first;
  int sweep_last;

  // an RE offered from the rise, taken as the port reopens and counted as dropped
  task automatic re_after_reset(logic core);
    int dropped_before;
    int dropped_after;
    int taken;
    wait_taken_since_open(1);
    re_stream = 1'b0;
    #(2.0 * STATUS_AGE_NS);
    taken = re_taken;
    fork
      begin
        if (core) begin
          pulse_core(LONG_RESET_NS);
        end else begin
          pulse_smp(LONG_RESET_NS);
        end
      end
      begin
        #(LONG_RESET_NS - 60.0);
        read_counter(ADDR_RE_DROPPED, dropped_before);
      end
    join
    re_single = 1'b1;
    wait_taken_since_open(1);
    $display("[%0.3f ns] RE port reopened %0.3f ns after the rise", $realtime,
             re_opened_at - (core ? core_rise : smp_rise));
    #(3.0 * STATUS_AGE_NS);
    read_counter(ADDR_RE_DROPPED, dropped_after);
    if (re_taken != taken + 1) begin
      report_error($sformatf("%0d REs taken over the reset, expected the one offered at its end", re_taken - taken));
    end
    if (!core && dropped_after != dropped_before + 1) begin
      report_error($sformatf("RE_DROPPED went from %0d to %0d over the RE taken as the port reopened", dropped_before,
                             dropped_after));
    end
    if (core && dropped_after != 1) begin
      report_error($sformatf("RE_DROPPED reads %0d after the core reset and one RE, expected 1", dropped_after));
    end
    re_stream = 1'b1;
  endtask

  task automatic test_smp();
    re_stream = 1'b1;
    for (int count = sweep_first; count <= sweep_last; count++) begin
      wait_taken_since_open(count);
      // the RE taken as the port opened has left the FIFO
      if (count >= 2 && pops == re_pops_at_open) begin
        report_error($sformatf("no RE popped from the FIFO in %0d cycles after the smp reset", count));
      end
      $display("[%0.3f ns] smp pin falls after %0d REs taken", $realtime, count);
      pulse_smp(SMP_RESET_NS);
    end
    re_after_reset(1'b0);
  endtask

  task automatic test_core();
    re_stream = 1'b1;
    for (int count = sweep_first; count <= sweep_last; count++) begin
      wait_taken_since_open(count);
      // the RE taken as the port opened has left the FIFO
      if (count >= 2 && pops == re_pops_at_open) begin
        report_error($sformatf("no RE popped from the FIFO in %0d cycles after the core reset", count));
      end
      $display("[%0.3f ns] core pin falls after %0d REs taken", $realtime, count);
      pulse_core(CORE_RESET_NS);
    end
    re_after_reset(1'b1);
  endtask

  // ---------------------------------------------------------------------

  initial begin : main
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fab_load";
    end
    if (!$value$plusargs("first=%d", sweep_first)) begin
      sweep_first = 0;
    end
    if (!$value$plusargs("last=%d", sweep_last)) begin
      sweep_last = 191;
    end
    watchdog_ns = 1000000.0;
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    start_run();
    case (test_name)
      "fab_load": test_fab(1'b0);
      "fab_ignored": test_fab(1'b1);
      "smp_sweep": test_smp();
      "core_sweep": test_core();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
