// Reset isolation bench of moonbow_slr: single-domain resets against open ports
module moonbow_reset_tb #(
  parameter int LANES = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  import re_fifo_read_check_pkg::*;
  import moonbow_model_pkg::SYMBOL_RES;
  import moonbow_model_pkg::comb_offset;
  import moonbow_model_pkg::make_index;
  import moonbow_model_pkg::gold_bits;
  import moonbow_model_pkg::symbol_c_init;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_DESC_PEER = 8'h08;
  localparam logic [7:0] ADDR_DESC_SEED = 8'h09;
  localparam logic [7:0] ADDR_DESC_RX_TIME = 8'h0A;
  localparam logic [7:0] ADDR_DESC_TX_TIME = 8'h0B;
  localparam logic [7:0] ADDR_DESC_TURNAROUND = 8'h0C;
  localparam logic [7:0] ADDR_DESC_POST = 8'h0D;
  localparam logic [7:0] ADDR_RE_DROPPED = 8'h18;
  localparam logic [7:0] ADDR_CTX_ERRORS = 8'h19;
  localparam logic [7:0] RING_WINDOW = 8'h5C;
  localparam logic [31:0] ID_VALUE = {16'h4D02, 16'(LANES)};
  localparam logic [19:0] HYP_STEP_DEFAULT = 20'h00505;

  // clocks and bench timing
  localparam real SMP_PERIOD = 8.138;
  localparam real RING_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real INITIAL_RESET_NS = 200.0;
  localparam real REOPEN_NS = 400.0;
  localparam real STATUS_AGE_NS = 98.0;
  localparam real TIMEOUT_NS = 5000.0;
  // a posted descriptor reaches clk_core; an occasion reaches the Kalman unit
  localparam real CROSSING_NS = 1000.0;
  localparam real OCCASION_NS = 30000.0;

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

  moonbow_slr #(
    .LANES(LANES)
  ) dut (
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

  task automatic ring_write(logic [7:0] offset, logic [31:0] data);
    @(posedge clk_ring);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_ack = 1'b0;
    ring_in_addr = {RING_WINDOW, offset};
    ring_in_data = data;
    @(posedge clk_ring);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    #(RING_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_write !== 1'b1 ||
        ring_out_addr !== {RING_WINDOW, offset}) begin
      report_error($sformatf("ring write of %h not acknowledged", offset));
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
  // RE source: the REs of occasions in order, and stray REs (outside an
  // occasion), one in every cycle or one held

  // {re_index, re_data}
  logic [63:0] re_items[$];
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
      if (!re_valid && re_items.size() > 0) begin
        {re_index, re_data} = re_items.pop_front();
        re_valid = 1'b1;
      end else if (!re_valid && (re_stream || re_single)) begin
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
  // core reset against a store waiting for a Kalman write-back

  // the Kalman port inside the block, seen just before each clk_core edge
  int kalman_reads = 0;
  real kalman_read_at = NEVER;
  int kalman_read_peer = -1;
  real write_back_at = NEVER;
  logic [255:0] write_back_state;

  initial begin : kalman_probe
    forever begin
      @(posedge clk_core);
      #(core_period - SAMPLE_LEAD);
      if (dut.ctx_rd_valid === 1'b1 && dut.ctx_rd_ready === 1'b1) begin
        kalman_reads++;
        kalman_read_at = $realtime + SAMPLE_LEAD;
        kalman_read_peer = int'(dut.ctx_rd_peer);
      end
      if (dut.ctx_wr_valid === 1'b1) begin
        write_back_at = $realtime + SAMPLE_LEAD;
        write_back_state = dut.ctx_wr_state;
      end
    end
  end

  // the context port takes nothing while either side of the crossing is in reset
  logic store_watch = 1'b0;

  initial begin : store_port_monitor
    forever begin
      @(posedge clk_fab);
      #(fab_period - SAMPLE_LEAD);
      if (store_watch && fab_ctx_req_ready === 1'b1 &&
          (dut.core_fab_rst_n !== 1'b1 || dut.fab_core_rst_n !== 1'b1)) begin
        report_error("fab_ctx_req_ready high while a side of the context crossing is in reset");
      end
    end
  end

  logic [3:0] occasion_tag = 4'd0;

  // descriptor of peer with H = LANES, then the REs of a clean single path at
  // tap 2, from CROSSING_NS after the post
  task automatic post_occasion(int peer);
    logic [30:0] seed;
    logic [31:0] rx_time;
    logic [31:0] turnaround;
    logic [407:0] bits;
    real amplitude;
    real phase[2];
    real angle;
    real channel_i;
    real channel_q;
    real x;
    real y;
    int position;
    int values[4];
    seed = 31'(random_next());
    rx_time = random_next();
    turnaround = 32'(1000 + random_next() % 50000);
    ring_write(ADDR_DESC_PEER, {8'd0, 8'(LANES), 4'd0, occasion_tag, 1'b0, 7'(peer)});
    ring_write(ADDR_DESC_SEED, {1'b0, seed});
    ring_write(ADDR_DESC_RX_TIME, rx_time);
    ring_write(ADDR_DESC_TX_TIME, rx_time - turnaround - 32'(2000 + random_next() % 4000));
    ring_write(ADDR_DESC_TURNAROUND, turnaround);
    ring_write(ADDR_DESC_POST, 32'd1);
    #(CROSSING_NS);
    amplitude = 500.0 + real'(random_next() % 400);
    phase[0] = 6.2831853 * real'(random_next() % 1000) / 1000.0;
    phase[1] = 6.2831853 * real'(random_next() % 1000) / 1000.0;
    for (int symbol = 0; symbol < 4; symbol++) begin
      bits = gold_bits(symbol_c_init(seed, symbol));
      for (int m = 0; m < SYMBOL_RES; m++) begin
        position = 4 * m + comb_offset(symbol);
        x = bits[2 * m] ? -1.0 : 1.0;
        y = bits[2 * m + 1] ? -1.0 : 1.0;
        // RE = H (x + jy) / 2
        for (int antenna = 0; antenna < 2; antenna++) begin
          angle = phase[antenna] - 2.0 * 3.14159265358979 * (real'(position) - 407.5) * 2.0 *
                  real'(HYP_STEP_DEFAULT) / 1048576.0;
          channel_i = amplitude * $cos(angle);
          channel_q = amplitude * $sin(angle);
          values[2 * antenna] = int'((channel_i * x - channel_q * y) / 2.0);
          values[2 * antenna + 1] = int'((channel_i * y + channel_q * x) / 2.0);
        end
        re_items.push_back({make_index(position, symbol, occasion_tag), values[3][11:0], values[2][11:0],
                            values[1][11:0], values[0][11:0]});
      end
    end
    occasion_tag++;
  endtask

  // peer loaded with a fresh record, its occasion sent, until the Kalman unit reads it
  task automatic occasion_to_read(int peer, output logic [255:0] state, output logic [63:0] params,
                                  output logic seen);
    int reads;
    real limit;
    state = {random_word(), random_word()};
    params = {random_next(), random_next()};
    ctx_load(peer, state, params);
    reads = kalman_reads;
    post_occasion(peer);
    limit = $realtime + OCCASION_NS;
    seen = 1'b0;
    while (!seen && $realtime < limit) begin
      @(posedge clk_core);
      seen = kalman_reads != reads;
    end
    if (!seen) begin
      report_error($sformatf("no Kalman context read of peer %0d", peer));
    end else if (kalman_read_peer != peer) begin
      report_error($sformatf("Kalman context read of peer %0d, expected %0d", kalman_read_peer, peer));
    end
  endtask

  // write-back this many clk_core cycles after the context read
  int write_back_cycles;

  // with no reset: the store waits for the write-back and returns the update
  task automatic core_store_measure(int peer);
    logic [255:0] state;
    logic [63:0] params;
    logic seen;
    logic taken;
    real taken_at;
    real read_at;
    int first;
    logic [127:0] stored[$];
    occasion_to_read(peer, state, params, seen);
    read_at = kalman_read_at;
    first = ctx_responses.size();
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    ctx_offer(1'b0, peer, 0, '0, $realtime + TIMEOUT_NS, taken, taken_at);
    if (!taken) begin
      report_error("store word 0 not taken during the update");
    end
    ctx_collect(first, 1, stored);
    if (write_back_at == NEVER || write_back_at < read_at) begin
      report_error("no write-back after the context read");
      write_back_cycles = 27;
      return;
    end
    write_back_cycles = int'((write_back_at - read_at) / core_period);
    if (ctx_response_times[first] < write_back_at) begin
      report_error("response to a store of a peer in flight offered before the write-back");
    end
    ctx_send(1'b0, peer, 1, '0);
    ctx_send(1'b0, peer, 2, '0);
    ctx_collect(first, 3, stored);
    if (record_name(stored, state, params, write_back_state, params) != "B") begin
      report_error($sformatf("store during the update of peer %0d returns %s, expected the update", peer,
                             record_name(stored, state, params, write_back_state, params)));
    end
    $display("[%0.3f ns] peer %0d: write-back %0d cycles after the context read; store word 0 taken %0.3f ns after the read, answered %0.3f ns after the write-back",
             $realtime, peer, write_back_cycles, taken_at - read_at, ctx_response_times[first] - write_back_at);
  endtask

  // the store word 0 offered just after the context read, the core pin falling
  // offset cycles and a fraction from the write-back
  task automatic core_store_point(int peer, int offset, real fraction, real hold);
    logic [255:0] state;
    logic [63:0] params;
    logic seen;
    logic taken;
    logic fresh_taken;
    logic written;
    real taken_at;
    real fresh_at;
    real read_at;
    real predicted;
    real fall;
    int first;
    int count;
    real limit;
    logic [127:0] stored[$];
    logic [127:0] answer;
    string outcome;
    string found;
    string returned;
    occasion_to_read(peer, state, params, seen);
    if (!seen) begin
      return;
    end
    read_at = kalman_read_at;
    predicted = read_at + real'(write_back_cycles) * core_period;
    fall = predicted + real'(offset) * core_period + fraction;
    if (fall <= $realtime + fab_period) begin
      report_error($sformatf("fall %0d cycles from the write-back is before the store can be offered", offset));
      return;
    end
    first = ctx_responses.size();
    store_watch = 1'b1;
    fork
      begin
        @(posedge clk_fab);
        #(DRIVE_DELAY);
        ctx_offer(1'b0, peer, 0, '0, fall, taken, taken_at);
      end
      begin
        #(fall - $realtime);
        $display("[%0.3f ns] peer %0d: core pin falls %0d cycles and %0.3f ns from the write-back, low %0.0f ns",
                 $realtime, peer, offset, fraction, hold);
        core_fall = $realtime;
        core_rise = NEVER;
        rst_core_n = 1'b0;
        #(hold);
        core_rise = $realtime;
        rst_core_n = 1'b1;
      end
    join
    outcome = "not taken";
    if (taken) begin
      outcome = $sformatf("taken %0.3f ns after the read", taken_at - read_at);
    end else begin
      report_error($sformatf("store word 0 of peer %0d not taken before the core pin fell", peer));
    end
    written = write_back_at != NEVER && write_back_at > read_at;

    // a fresh store of the peer, offered from the rise
    ctx_offer(1'b0, peer, 0, '0, $realtime + TIMEOUT_NS, fresh_taken, fresh_at);
    if (!fresh_taken) begin
      report_error($sformatf("store word 0 of peer %0d not taken after the core reset", peer));
    end
    ctx_send(1'b0, peer, 1, '0);
    ctx_send(1'b0, peer, 2, '0);
    limit = $realtime + TIMEOUT_NS;
    while (ctx_responses.size() < first + 3 && $realtime < limit) begin
      @(posedge clk_fab);
    end
    repeat (20) @(posedge clk_fab);
    store_watch = 1'b0;

    // the waiting store's response, whole or lost, then the fresh store's three
    count = ctx_responses.size() - first;
    if (count == 4 && taken) begin
      answer = ctx_responses[first];
      outcome = $sformatf("%s, answered %0.3f ns after the write-back", outcome, ctx_response_times[first] -
                          write_back_at);
      if (written && ctx_response_times[first] < write_back_at) begin
        report_error($sformatf("response %h to the waiting store offered before the write-back", answer));
      end
      if (written && answer !== write_back_state[127:0]) begin
        report_error($sformatf("response %h to the waiting store, expected word 0 of the update %h", answer,
                               write_back_state[127:0]));
      end
      if (!written && answer !== state[127:0]) begin
        report_error($sformatf("response %h to the waiting store, expected word 0 of the loaded record %h", answer,
                               state[127:0]));
      end
    end else if (count == 3) begin
      outcome = {outcome, ", no response"};
    end else begin
      report_error($sformatf("%0d responses to the store word 0 (%s) before the core reset and the three after it",
                             count, outcome));
    end
    stored = {};
    for (int i = 0; i < 3 && count >= 3; i++) begin
      stored.push_back(ctx_responses[first + count - 3 + i]);
    end
    found = record_name(stored, state, params, write_back_state, params);
    if (written && found != "B") begin
      report_error($sformatf("store after the core reset returns %s, expected the update", found));
    end
    if (!written && found != "A") begin
      report_error($sformatf("store after the core reset returns %s, expected the loaded record", found));
    end
    returned = found;
    if (found == "A") begin
      returned = "the loaded record";
    end else if (found == "B") begin
      returned = "the update";
    end
    // the write-back as seen, which the 32-cycle rule lets move from the measured one
    if (written) begin
      outcome = $sformatf("%s; write-back %0.3f ns after the fall", outcome, write_back_at - fall);
    end else begin
      outcome = {outcome, "; write-back lost"};
    end
    $display("[%0.3f ns] peer %0d, fall %0d cycles from the write-back: store word 0 %s; store after the rise taken %0.3f ns later, returns %s",
             $realtime, peer, offset, outcome, fresh_at - core_rise, returned);
    #(REOPEN_NS);
  endtask

  // the fall from 12 cycles before the write-back to 6 after, 0.1 ns past a clk_core edge
  task automatic test_core_store();
    int point;
    core_store_measure(7);
    point = 0;
    for (int offset = -12; offset <= 6; offset++) begin
      core_store_point((37 * point + 11) % 128, offset, 0.1, 100.0 + 10.0 * real'(point));
      point++;
    end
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
      "core_store_wait": test_core_store();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
