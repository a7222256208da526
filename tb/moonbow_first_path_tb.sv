// First-path threshold bench of moonbow_slr
//
// This bench drives only the block's ports: clocks and resets, the ring for the
// configuration and the descriptors, the context port to load each peer, the RE
// input, and the result stream, whose records it compares with the reference model.
// Each occasion's channel has an earlier, weaker path and a later, stronger one, and
// the bench picks CORR_CONFIG.factor from the model's profile so that the weaker
// path's combined power lies one above the threshold (F x factor) >> 4, or exactly on it.
module moonbow_first_path_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import moonbow_model_pkg::*;

  // register map
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CORR_CONFIG = 8'h02;
  localparam logic [7:0] REGISTER_HYP_STEP = 8'h03;
  localparam logic [7:0] REGISTER_HYP_BASE = 8'h04;
  localparam logic [7:0] REGISTER_DESC_PEER = 8'h08;
  localparam logic [7:0] REGISTER_DESC_SEED = 8'h09;
  localparam logic [7:0] REGISTER_DESC_RX_TIME = 8'h0A;
  localparam logic [7:0] REGISTER_DESC_TX_TIME = 8'h0B;
  localparam logic [7:0] REGISTER_DESC_TURNAROUND = 8'h0C;
  localparam logic [7:0] REGISTER_DESC_POST = 8'h0D;
  localparam logic [7:0] REGISTER_OCC_DONE = 8'h11;
  localparam logic [7:0] RING_WINDOW = 8'h5C;

  localparam logic [19:0] HYP_STEP = 20'd1285;
  localparam logic [19:0] HYP_BASE = 20'd0;

  // clocks and bench timing
  localparam real SMP_PERIOD = 8.138;
  localparam real RING_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real RESET_NS = 200.0;
  localparam real SETTLE_NS = 1000.0;
  localparam real CROSSING_NS = 1200.0;
  localparam real RECORD_TIMEOUT_NS = 60000.0;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real PI = 3.14159265358979;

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

  // run settings and state
  string test_name;
  int seed_value;
  int unsigned random_state;
  real core_period;
  real fab_period;
  int error_count = 0;
  peer_model model;

  function automatic void report_error(string message);
    error_count++;
    $display("[%0.0f ns] BENCH FAIL %s", $realtime, message);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_real();
    return real'(random_next() % 1000000) / 1000000.0;
  endfunction

  // ---------------------------------------------------------------------
  // clocks and resets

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
    // both edges in one process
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

  initial begin : resets
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    report_error("watchdog: the run did not finish");
    $finish;
  end

  // ---------------------------------------------------------------------
  // ring master

  initial begin : ring_idle
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  // one transfer to the block
  task automatic ring_transfer(input logic write, input logic [7:0] offset, input logic [31:0] data,
                               output logic acked, output logic [31:0] read_data);
    logic [15:0] address;
    address = {RING_WINDOW, offset};
    @(posedge clk_ring);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = address;
    ring_in_data = data;
    @(posedge clk_ring);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    #(RING_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
    acked = ring_out_valid === 1'b1 && ring_out_ack === 1'b1;
    read_data = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_write !== write || ring_out_addr !== address) begin
      report_error($sformatf("ring transfer to %h not passed on (valid %b write %b address %h)", address,
                             ring_out_valid, ring_out_write, ring_out_addr));
    end
    if (write && ring_out_data !== data) begin
      report_error($sformatf("ring write to %h passed on with data %h, sent %h", address, ring_out_data, data));
    end
  endtask

  task automatic ring_write(input logic [7:0] offset, input logic [31:0] data);
    logic acked;
    logic [31:0] read_data;
    ring_transfer(1'b1, offset, data, acked, read_data);
    if (!acked) begin
      report_error($sformatf("ring write to register %h not acknowledged", offset));
    end
  endtask

  task automatic ring_read(input logic [7:0] offset, output logic [31:0] data);
    logic acked;
    ring_transfer(1'b0, offset, 32'h0, acked, data);
    if (!acked) begin
      report_error($sformatf("ring read of register %h not acknowledged", offset));
    end
  endtask

  task automatic post_descriptor(descriptor_t descriptor);
    ring_write(REGISTER_DESC_PEER, {8'd0, descriptor.hyps, 4'd0, descriptor.tag, 1'b0, descriptor.peer});
    ring_write(REGISTER_DESC_SEED, {1'b0, descriptor.seed});
    ring_write(REGISTER_DESC_RX_TIME, descriptor.rx_time);
    ring_write(REGISTER_DESC_TX_TIME, descriptor.tx_time);
    ring_write(REGISTER_DESC_TURNAROUND, descriptor.turnaround);
    ring_write(REGISTER_DESC_POST, 32'h0);
  endtask

  // ---------------------------------------------------------------------
  // context port: loads only

  logic [127:0] context_responses[$];

  initial begin : context_idle
    fab_ctx_req_valid = 1'b0;
    fab_ctx_req_write = 1'b0;
    fab_ctx_req_peer = '0;
    fab_ctx_req_word = '0;
    fab_ctx_req_data = '0;
    fab_ctx_rsp_ready = 1'b1;
  end

  initial begin : context_responses_seen
    forever begin
      @(posedge clk_fab);
      #(fab_period - SAMPLE_LEAD);
      if (fab_ctx_rsp_valid === 1'b1) begin
        context_responses.push_back(fab_ctx_rsp_data);
      end
    end
  end

  task automatic context_write(int peer, int word, logic [127:0] data);
    logic taken;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    fab_ctx_req_valid = 1'b1;
    fab_ctx_req_write = 1'b1;
    fab_ctx_req_peer = 7'(peer);
    fab_ctx_req_word = 2'(word);
    fab_ctx_req_data = data;
    taken = 1'b0;
    while (!taken) begin
      #(fab_period - DRIVE_DELAY - SAMPLE_LEAD);
      taken = fab_ctx_req_ready === 1'b1;
      @(posedge clk_fab);
      #(DRIVE_DELAY);
    end
    fab_ctx_req_valid = 1'b0;
  endtask

  task automatic context_load(int peer, logic [255:0] state, logic [63:0] parameters);
    logic [127:0] response;
    context_responses.delete();
    context_write(peer, 0, state[127:0]);
    context_write(peer, 1, state[255:128]);
    context_write(peer, 2, {64'd0, parameters});
    repeat (20) begin
      @(posedge clk_fab);
    end
    if (context_responses.size() != 3) begin
      report_error($sformatf("context load of peer %0d: %0d responses, expected 3", peer, context_responses.size()));
      return;
    end
    for (int word = 0; word < 3; word++) begin
      response = context_responses[word];
      if (response !== (word == 2 ? 128'd3 : 128'd1)) begin
        report_error($sformatf("context load of peer %0d: word %0d answered %h", peer, word, response));
      end
    end
    model.load(peer, state, parameters);
  endtask

  // ---------------------------------------------------------------------
  // RE source

  typedef struct {
    int paths;
    real tap[3];
    real amplitude[3];
    real phase0[3];
    real phase1[3];
  } channel_t;

  // REs and their sending order
  logic [47:0] occasion_data[POSITIONS];
  logic [15:0] occasion_index[POSITIONS];
  int occasion_position[POSITIONS];

  function automatic int quantize_s12(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047) begin
      rounded = 2047;
    end
    if (rounded < -2048) begin
      rounded = -2048;
    end
    return rounded;
  endfunction

  // RE = H (x + jy) / 2
  function automatic void build_occasion(logic [3:0] tag, logic [30:0] seed, channel_t channel);
    logic [407:0] bits;
    int position;
    int order;
    real slope;
    real angle;
    real channel_i[2];
    real channel_q[2];
    real x;
    real y;
    int values[4];
    order = 0;
    for (int symbol = 0; symbol < 4; symbol++) begin
      bits = gold_bits(symbol_c_init(seed, symbol));
      for (int number = 0; number < SYMBOL_RES; number++) begin
        position = 4 * number + comb_offset(symbol);
        for (int antenna = 0; antenna < 2; antenna++) begin
          channel_i[antenna] = 0.0;
          channel_q[antenna] = 0.0;
          for (int path = 0; path < channel.paths; path++) begin
            slope = real'(HYP_BASE) + channel.tap[path] * real'(HYP_STEP);
            angle = (antenna == 0 ? channel.phase0[path] : channel.phase1[path])
                    - 2.0 * PI * (real'(position) - 407.5) * slope / 1048576.0;
            channel_i[antenna] += channel.amplitude[path] * $cos(angle);
            channel_q[antenna] += channel.amplitude[path] * $sin(angle);
          end
        end
        x = bits[2 * number] ? -1.0 : 1.0;
        y = bits[2 * number + 1] ? -1.0 : 1.0;
        for (int antenna = 0; antenna < 2; antenna++) begin
          values[2 * antenna] = quantize_s12((channel_i[antenna] * x - channel_q[antenna] * y) / 2.0);
          values[2 * antenna + 1] = quantize_s12((channel_i[antenna] * y + channel_q[antenna] * x) / 2.0);
        end
        occasion_data[position] = {values[3][11:0], values[2][11:0], values[1][11:0], values[0][11:0]};
        occasion_index[order] = make_index(position, symbol, tag);
        occasion_position[order] = position;
        order++;
      end
    end
  endfunction

  initial begin : re_idle
    re_valid = 1'b0;
    re_data = '0;
    re_index = '0;
  end

  task automatic send_occasion();
    logic taken;
    for (int order = 0; order < POSITIONS; order++) begin
      @(posedge clk_smp);
      #(DRIVE_DELAY);
      re_valid = 1'b1;
      re_data = occasion_data[occasion_position[order]];
      re_index = occasion_index[order];
      taken = 1'b0;
      while (!taken) begin
        #(SMP_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
        taken = re_ready === 1'b1;
        if (re_ready !== 1'b0 && re_ready !== 1'b1) begin
          report_error("re_ready unknown");
        end
        if (!taken) begin
          @(posedge clk_smp);
          #(DRIVE_DELAY);
        end
      end
    end
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    re_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // result stream

  logic [127:0] records_seen[$];

  initial begin : result_sink
    fab_res_tready = 1'b1;
    #(RESET_NS + SETTLE_NS);
    forever begin
      @(posedge clk_fab);
      #(fab_period - SAMPLE_LEAD);
      if (fab_res_tvalid !== 1'b0 && fab_res_tvalid !== 1'b1) begin
        report_error("fab_res_tvalid unknown");
      end
      if (fab_res_tvalid === 1'b1) begin
        if (fab_res_tlast !== 1'b1) begin
          report_error("fab_res_tlast not 1 with tvalid");
        end
        records_seen.push_back(fab_res_tdata);
      end
    end
  end

  function automatic string record_fields(logic [127:0] record);
    string head;
    string tail;
    head = $sformatf("peer %0d tag %0d found %0d reseeded %0d antenna %0d delay %0d", record[6:0], record[10:7],
                     record[11], record[12], record[13], $signed(record[31:16]));
    tail = $sformatf("phase %h rate %h phase0 %h phase1 %h", record[63:32], record[95:64], record[111:96],
                     record[127:112]);
    return {head, " ", tail};
  endfunction

  // ---------------------------------------------------------------------
  // occasions at the threshold

  // ABOVE: W(first) - T from 1 to margin; LEVEL: W(first) equal to T
  typedef enum int {
    ABOVE,
    LEVEL
  } relation_t;

  typedef struct {
    string name;
    int hypotheses;
    int shift;
    channel_t channel;
    int first;
    relation_t relation;
    int margin;
  } plan_t;

  longint tap_power[MAX_HYPS];

  // profile powers of occasion_data
  function automatic longint profile_powers(logic [30:0] seed, int hypotheses, int shift);
    longint total;
    model.occasion.descramble(seed, occasion_data);
    model.occasion.correlate(hypotheses, HYP_STEP, HYP_BASE, 5'(shift));
    total = 0;
    for (int hypothesis = 0; hypothesis < hypotheses; hypothesis++) begin
      tap_power[hypothesis] = model.occasion.entry_power(2 * hypothesis) +
                              model.occasion.entry_power(2 * hypothesis + 1);
      total += tap_power[hypothesis];
    end
    return total;
  endfunction

  // factor for the plan, or -1
  function automatic int factor_for(plan_t plan, longint total, output longint threshold);
    longint floor_value;
    longint wanted;
    longint distance;
    floor_value = total / longint'(plan.hypotheses);
    wanted = tap_power[plan.first];
    for (int factor = 1; factor < 256; factor++) begin
      threshold = (floor_value * longint'(factor)) >> 4;
      distance = wanted - threshold;
      if (plan.relation == ABOVE && distance >= 1 && distance <= longint'(plan.margin)) begin
        return factor;
      end
      if (plan.relation == LEVEL && distance == 0) begin
        return factor;
      end
    end
    return -1;
  endfunction

  logic [3:0] next_tag = 4'd0;
  int occasions_done = 0;

  task automatic run_occasion(plan_t plan, int peer, logic running);
    descriptor_t descriptor;
    channel_t channel;
    logic [63:0] parameters;
    logic [255:0] state;
    logic [31:0] round_trip;
    logic [31:0] range_phase;
    longint total;
    longint threshold;
    longint next_power;
    longint after_power;
    int factor;
    int attempt;
    detection_t detection;
    logic [127:0] wanted;
    logic [127:0] seen;
    real limit;

    // descriptor and peer context
    descriptor.peer = 7'(peer);
    descriptor.tag = next_tag;
    next_tag = next_tag + 4'd1;
    descriptor.hyps = 8'(plan.hypotheses);
    descriptor.rx_time = random_next();
    descriptor.turnaround = 32'(1000 + random_next() % 50000);
    round_trip = 32'(500 + random_next() % 5000);
    descriptor.tx_time = descriptor.rx_time - descriptor.turnaround - round_trip;
    parameters[15:0] = 16'h3000;
    parameters[31:16] = 16'd100;
    parameters[47:32] = 16'h0100;
    parameters[55:48] = 8'd200;
    parameters[63:56] = 8'd0;
    for (int word = 0; word < 8; word++) begin
      state[32 * word +: 32] = random_next();
    end
    state[255:224] = 32'd0;
    if (running) begin
      range_phase = 32'((longint'(round_trip) * longint'(parameters[47:32])) << 3);
      state[31:0] = range_phase + 32'(random_next() % 60000) - 32'd30000;
      state[63:32] = 32'(random_next() % 4000) - 32'd2000;
      state[95:64] = descriptor.rx_time - 32'(5000 + random_next() % 20000);
      state[224] = 1'b1;
    end

    // channel and factor
    channel = plan.channel;
    factor = -1;
    attempt = 0;
    while (factor < 0 && attempt < 200) begin
      descriptor.seed = 31'(random_next());
      channel.amplitude[0] = plan.channel.amplitude[0] * (1.0 + 0.002 * real'(attempt));
      build_occasion(descriptor.tag, descriptor.seed, channel);
      total = profile_powers(descriptor.seed, plan.hypotheses, plan.shift);
      factor = factor_for(plan, total, threshold);
      attempt++;
    end
    if (factor < 0) begin
      report_error($sformatf("%s: no channel in %0d attempts puts W(%0d) at the threshold", plan.name, attempt,
                             plan.first));
      return;
    end
    detection = model.occasion.detect(plan.hypotheses, 8'(factor));
    next_power = (plan.first + 1 < plan.hypotheses) ? tap_power[plan.first + 1] : 0;
    after_power = (plan.first + 2 < plan.hypotheses) ? tap_power[plan.first + 2] : 0;
    $display("[%0.0f ns] occasion %0d %s: H %0d, shift %0d, factor %0d, S %0d, T %0d, W(%0d) %0d, next %0d %0d, first path %0d",
             $realtime, occasions_done, plan.name, plan.hypotheses, plan.shift, factor, total, threshold, plan.first,
             tap_power[plan.first], next_power, after_power, detection.found ? int'(detection.h0) : -1);
    for (int hypothesis = 0; hypothesis < plan.first; hypothesis++) begin
      if (tap_power[hypothesis] > threshold) begin
        report_error($sformatf("%s: stimulus has W(%0d) %0d above T %0d before the planned tap", plan.name,
                               hypothesis, tap_power[hypothesis], threshold));
      end
    end
    // the planned tap passes the sidelobe test, so the threshold alone decides it
    if (4 * tap_power[plan.first] < next_power || 4 * tap_power[plan.first] < after_power) begin
      report_error($sformatf("%s: W(%0d) %0d is under a quarter of the next taps' %0d or %0d", plan.name,
                             plan.first, tap_power[plan.first], next_power, after_power));
    end
    if (plan.relation == ABOVE && (!detection.found || int'(detection.h0) != plan.first)) begin
      report_error($sformatf("%s: the model finds no first path at tap %0d", plan.name, plan.first));
    end
    if (plan.relation == LEVEL && (!detection.found || int'(detection.h0) <= plan.first)) begin
      report_error($sformatf("%s: the model finds no later path past tap %0d", plan.name, plan.first));
    end

    // a running peer follows the stronger antenna, so that the record tests the detector alone
    if (running && detection.found) begin
      state[225] = detection.antenna;
    end
    context_load(peer, state, parameters);
    wanted = model.update_occasion(descriptor, detection);

    // configuration, descriptor, occasion
    ring_write(REGISTER_CORR_CONFIG, {16'd0, 8'(factor), 3'd0, 5'(plan.shift)});
    post_descriptor(descriptor);
    #(CROSSING_NS);
    records_seen.delete();
    send_occasion();

    // its record
    limit = $realtime + RECORD_TIMEOUT_NS;
    while (records_seen.size() == 0 && $realtime < limit) begin
      @(posedge clk_fab);
    end
    if (records_seen.size() == 0) begin
      report_error($sformatf("%s: no result record within %0.0f ns of the last RE", plan.name, RECORD_TIMEOUT_NS));
      return;
    end
    seen = records_seen.pop_front();
    if (seen !== wanted) begin
      $display("  got      %s", record_fields(seen));
      $display("  expected %s", record_fields(wanted));
      report_error($sformatf("%s: result record differs: got %h expected %h", plan.name, seen, wanted));
    end else begin
      $display("[%0.0f ns] record %0d ok: %s", $realtime, occasions_done, record_fields(seen));
    end
    occasions_done++;
  endtask

  // weak first path, strong later one
  function automatic plan_t make_plan(string name, int hypotheses, int shift, int first, real first_offset,
                                      real first_amplitude, int later, real later_amplitude, relation_t relation,
                                      int margin);
    plan_t plan;
    plan.name = name;
    plan.hypotheses = hypotheses;
    plan.shift = shift;
    plan.first = first;
    plan.relation = relation;
    plan.margin = margin;
    plan.channel.paths = 2;
    plan.channel.tap[0] = real'(first) + first_offset;
    plan.channel.amplitude[0] = first_amplitude;
    plan.channel.tap[1] = real'(later);
    plan.channel.amplitude[1] = later_amplitude;
    plan.channel.tap[2] = 0.0;
    plan.channel.amplitude[2] = 0.0;
    for (int path = 0; path < 3; path++) begin
      plan.channel.phase0[path] = 2.0 * PI * random_real();
      plan.channel.phase1[path] = 2.0 * PI * random_real();
    end
    return plan;
  endfunction

  // ---------------------------------------------------------------------
  // runs

  task automatic check_id();
    logic [31:0] id;
    ring_read(REGISTER_ID, id);
    if (id !== ID_VALUE) begin
      report_error($sformatf("ID reads %h, expected %h", id, ID_VALUE));
    end
  endtask

  task automatic check_done(int wanted);
    logic [31:0] done;
    #(200.0);
    ring_read(REGISTER_OCC_DONE, done);
    if (done !== 32'(wanted)) begin
      report_error($sformatf("OCC_DONE reads %0d, expected %0d", done, wanted));
    end
  endtask

  initial begin : main
    plan_t plan;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "threshold";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    random_state = 32'h2545_F491 ^ 32'(seed_value);
    void'(random_next());
    model = new();
    #(RESET_NS + SETTLE_NS);
    check_id();
    ring_write(REGISTER_HYP_STEP, 32'(HYP_STEP));
    ring_write(REGISTER_HYP_BASE, 32'(HYP_BASE));
    case (test_name)
      // eight hypotheses, early taps
      "threshold": begin
        plan = make_plan("one above at tap 2", 8, 24, 2, 0.0, 38.0, 5, 66.0, ABOVE, 1);
        run_occasion(plan, 3, 1'b1);
        plan = make_plan("level at tap 2", 8, 24, 2, 0.0, 38.0, 5, 66.0, LEVEL, 0);
        run_occasion(plan, 4, 1'b0);
        plan = make_plan("one above at tap 0", 8, 24, 0, 0.2, 50.0, 6, 70.0, ABOVE, 1);
        run_occasion(plan, 5, 1'b1);
        check_done(3);
      end
      // 48 hypotheses, taps past 31
      "late_tap": begin
        plan = make_plan("one above at tap 37", 48, 24, 37, 0.3, 58.0, 44, 125.0, ABOVE, 1);
        run_occasion(plan, 40, 1'b1);
        plan = make_plan("level at tap 33", 48, 24, 33, -0.2, 54.0, 40, 125.0, LEVEL, 0);
        run_occasion(plan, 41, 1'b1);
        check_done(2);
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    #(2000.0);
    if (records_seen.size() != 0) begin
      report_error($sformatf("%0d result records more than occasions", records_seen.size()));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
