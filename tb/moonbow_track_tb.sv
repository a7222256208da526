// Sidelobe and antenna-track bench of moonbow_slr
module moonbow_track_tb;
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

  // default configuration: shift 18, factor 4.0, one tap per hypothesis
  localparam logic [31:0] CORR_CONFIG = 32'h0000_4012;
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
  localparam real WATCHDOG_NS = 2000000.0;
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

  // one path per occasion; phases in cycles
  typedef struct {
    real tap;
    real amplitude[2];
    real phase[2];
    real noise;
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

  // uniform in [-noise, noise]
  function automatic real noise_sample(real noise);
    if (noise <= 0.0) begin
      return 0.0;
    end
    return (2.0 * random_real() - 1.0) * noise;
  endfunction

  // estimate A exp(j 2 pi (p - (k - 407.5) tap HYP_STEP / 2^20)); RE = estimate (x + jy) / 2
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
    slope = real'(HYP_BASE) + channel.tap * real'(HYP_STEP);
    for (int symbol = 0; symbol < 4; symbol++) begin
      bits = gold_bits(symbol_c_init(seed, symbol));
      for (int number = 0; number < SYMBOL_RES; number++) begin
        position = 4 * number + comb_offset(symbol);
        for (int antenna = 0; antenna < 2; antenna++) begin
          angle = 2.0 * PI * (channel.phase[antenna] - (real'(position) - 407.5) * slope / 1048576.0);
          channel_i[antenna] = channel.amplitude[antenna] * $cos(angle);
          channel_q[antenna] = channel.amplitude[antenna] * $sin(angle);
        end
        x = bits[2 * number] ? -1.0 : 1.0;
        y = bits[2 * number + 1] ? -1.0 : 1.0;
        for (int antenna = 0; antenna < 2; antenna++) begin
          values[2 * antenna] = quantize_s12((channel_i[antenna] * x - channel_q[antenna] * y) / 2.0
                                             + noise_sample(channel.noise));
          values[2 * antenna + 1] = quantize_s12((channel_i[antenna] * y + channel_q[antenna] * x) / 2.0
                                                 + noise_sample(channel.noise));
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
  // occasions

  logic [3:0] next_tag = 4'd0;

  // a phase difference in cycles, folded into [-0.5, 0.5)
  function automatic real cycle_error(real value);
    return value - $floor(value + 0.5);
  endfunction

  function automatic real phase_cycles(logic [15:0] phase);
    return real'(phase) / 65536.0;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // alpha 0.5, kb 2800, scale 64 (1/64 cycle per count), slip limit 2 cycles
  function automatic logic [63:0] filter_parameters();
    logic [63:0] parameters;
    parameters[15:0] = 16'd32768;
    parameters[31:16] = 16'd2800;
    parameters[47:32] = 16'd64;
    parameters[55:48] = 8'd2;
    parameters[63:56] = 8'd0;
    return parameters;
  endfunction

  // one occasion: the model's record, then the block's
  task automatic run_occasion(string name, descriptor_t descriptor, channel_t channel, output logic arrived,
                              output logic [127:0] seen, output logic [127:0] wanted,
                              output detection_t detection);
    real limit;
    descriptor.tag = next_tag;
    next_tag = next_tag + 4'd1;
    descriptor.seed = 31'(random_next());
    build_occasion(descriptor.tag, descriptor.seed, channel);
    detection = model.detection_of(descriptor, occasion_data, HYP_STEP, HYP_BASE, CORR_CONFIG[4:0], CORR_CONFIG[15:8]);
    wanted = model.update_occasion(descriptor, detection);
    post_descriptor(descriptor);
    #(CROSSING_NS);
    records_seen.delete();
    send_occasion();
    limit = $realtime + RECORD_TIMEOUT_NS;
    while (records_seen.size() == 0 && $realtime < limit) begin
      @(posedge clk_fab);
    end
    arrived = records_seen.size() != 0;
    seen = 'x;
    if (!arrived) begin
      report_error($sformatf("%s: no result record within %0.0f ns of the last RE", name, RECORD_TIMEOUT_NS));
      return;
    end
    seen = records_seen.pop_front();
    if (seen !== wanted) begin
      $display("  got      %s", record_fields(seen));
      $display("  expected %s", record_fields(wanted));
      report_error($sformatf("%s: result record differs from the model: got %h expected %h", name, seen, wanted));
    end
  endtask

  // ---------------------------------------------------------------------
  // sidelobe: one path between taps, antenna phases 0.3 and 0.425 cycle

  localparam real SIDELOBE_PHASE0 = 0.3;
  localparam real SIDELOBE_PHASE1 = 0.425;

  // main-lobe tap and both phases
  function automatic void check_sidelobe(string name, string source, logic [127:0] record, real path);
    real delay;
    real error0;
    real error1;
    if (record[11] !== 1'b1) begin
      report_error($sformatf("%s: %s has no path", name, source));
      return;
    end
    delay = real'($signed(record[31:16])) / 256.0;
    error0 = cycle_error(phase_cycles(record[111:96]) - SIDELOBE_PHASE0);
    error1 = cycle_error(phase_cycles(record[127:112]) - SIDELOBE_PHASE1);
    $display("[%0.0f ns] %s: %s delay %0.3f taps, phase0 %0.4f, phase1 %0.4f cycle", $realtime, name, source, delay,
             phase_cycles(record[111:96]), phase_cycles(record[127:112]));
    // |delay - path| < 0.5 with |frac| <= 0.5 puts h0 at floor(path) or ceil(path)
    if (!(magnitude(delay - path) < 0.5)) begin
      report_error($sformatf("%s: %s delay %0.3f taps is half a tap or more from the path at %0.3f: h0 off the main lobe",
                             name, source, delay, path));
    end
    if (magnitude(error0) > 0.01) begin
      report_error($sformatf("%s: %s phase0 %0.4f cycle, expected %0.3f", name, source, phase_cycles(record[111:96]),
                             SIDELOBE_PHASE0));
    end
    if (magnitude(error1) > 0.01) begin
      report_error($sformatf("%s: %s phase1 %0.4f cycle, expected %0.3f", name, source, phase_cycles(record[127:112]),
                             SIDELOBE_PHASE1));
    end
  endfunction

  task automatic sidelobe_occasion(real path, real noise, int peer);
    descriptor_t descriptor;
    channel_t channel;
    detection_t detection;
    logic arrived;
    logic [127:0] seen;
    logic [127:0] wanted;
    string name;
    name = $sformatf("sidelobe at %0.3f taps", path);
    if (noise > 0.0) begin
      name = {name, " with noise"};
    end
    context_load(peer, 256'd0, filter_parameters());
    descriptor.peer = 7'(peer);
    descriptor.hyps = 8'd128;
    descriptor.rx_time = 32'(100000 + 1000 * peer);
    descriptor.turnaround = 32'd100;
    // rtt 5158: range 40.3 cycles
    descriptor.tx_time = descriptor.rx_time - descriptor.turnaround - 32'd5158;
    channel.tap = path;
    channel.amplitude[0] = 1700.0;
    channel.amplitude[1] = 1700.0;
    channel.phase[0] = SIDELOBE_PHASE0;
    channel.phase[1] = SIDELOBE_PHASE1;
    channel.noise = noise;
    run_occasion(name, descriptor, channel, arrived, seen, wanted, detection);
    $display("[%0.0f ns] %s: model h0 %0d, delay %0d, stronger antenna %0d", $realtime, name,
             detection.found ? int'(detection.h0) : -1, $signed(detection.delay), detection.antenna);
    check_sidelobe(name, "model", wanted, path);
    if (arrived) begin
      check_sidelobe(name, "record", seen, path);
    end
  endtask

  // the path at 45.375 taps, then around 34 taps
  task automatic sidelobe_run(real noise);
    real paths[9] = '{45.375, 34.25, 34.375, 34.5, 34.625, 34.0, 34.125, 34.75, 34.875};
    for (int index = 0; index < 9; index++) begin
      sidelobe_occasion(paths[index], noise, 20 + index);
    end
    check_done(9);
  endtask

  // ---------------------------------------------------------------------
  // antenna track: one peer from state 0, 14 occasions, the stronger antenna swapping each occasion

  localparam int TRACK_OCCASIONS = 14;
  localparam int TRACK_TAP = 10;

  // antenna field, re-seed, delay, phases, and the filtered phase over the last four updates
  function automatic void check_track(string name, string source, logic [127:0] record, int number, real range,
                                      real apart, logic antenna);
    real followed;
    real filtered;
    real delay;
    real error0;
    real error1;
    if (record[11] !== 1'b1) begin
      report_error($sformatf("%s: %s %0d has no path", name, source, number));
      return;
    end
    followed = range + (antenna ? apart : 0.0);
    filtered = real'($signed(record[63:32])) / 65536.0;
    delay = real'($signed(record[31:16])) / 256.0;
    error0 = cycle_error(phase_cycles(record[111:96]) - range);
    error1 = cycle_error(phase_cycles(record[127:112]) - range - apart);
    $display("[%0.0f ns] %s: %s %0d antenna %0d reseeded %0d, filtered %0.4f, followed antenna %0.4f (%0.4f), delay %0.3f",
             $realtime, name, source, number, record[13], record[12], filtered, followed, filtered - followed, delay);
    if (record[13] !== antenna) begin
      report_error($sformatf("%s: %s %0d antenna %0d, expected the first occasion's stronger antenna %0d", name, source,
                             number, record[13], antenna));
    end
    if (record[12] !== (number == 0)) begin
      report_error($sformatf("%s: %s %0d reseeded %0d, expected %0d", name, source, number, record[12], number == 0));
    end
    if (magnitude(delay - real'(TRACK_TAP)) > 0.1) begin
      report_error($sformatf("%s: %s %0d delay %0.3f taps, expected %0d", name, source, number, delay, TRACK_TAP));
    end
    if (magnitude(error0) > 0.01 || magnitude(error1) > 0.01) begin
      report_error($sformatf("%s: %s %0d phases %0.4f %0.4f cycle, expected %0.4f %0.4f", name, source, number,
                             phase_cycles(record[111:96]), phase_cycles(record[127:112]), range - $floor(range),
                             range + apart - $floor(range + apart)));
    end
    if (number >= TRACK_OCCASIONS - 4 && magnitude(filtered - followed) > 0.05) begin
      report_error($sformatf("%s: %s %0d filtered phase %0.4f cycle, %0.4f from antenna %0d's %0.4f", name, source,
                             number, filtered, filtered - followed, antenna, followed));
    end
  endfunction

  // antenna 1 lies apart cycle after antenna 0; first is the stronger antenna of even occasions
  task automatic track_run(real apart, logic first, int peer);
    descriptor_t descriptor;
    channel_t channel;
    detection_t detection;
    logic arrived;
    logic [127:0] seen;
    logic [127:0] wanted;
    logic stronger;
    int range_centi;
    int round_trip;
    real range;
    string name;
    name = $sformatf("track %0.2f apart, antenna %0d first", apart, first);
    context_load(peer, 256'd0, filter_parameters());
    for (int number = 0; number < TRACK_OCCASIONS; number++) begin
      // range 40.3 + 0.15 n cycles, in hundredths
      range_centi = 4030 + 15 * number;
      range = real'(range_centi) / 100.0;
      // rng = (rtt x 64) << 3 in 2^-16 cycle = rtt / 128 cycle; rtt to the nearest count
      round_trip = (128 * range_centi + 50) / 100;
      descriptor.peer = 7'(peer);
      descriptor.hyps = 8'd32;
      descriptor.rx_time = 32'(5000 + 1000 * number);
      descriptor.turnaround = 32'd100;
      descriptor.tx_time = descriptor.rx_time - descriptor.turnaround - 32'(round_trip);
      stronger = (number % 2 == 0) ? first : !first;
      channel.tap = real'(TRACK_TAP);
      channel.amplitude[stronger] = 1600.0;
      channel.amplitude[!stronger] = 1430.0;
      channel.phase[0] = range;
      channel.phase[1] = range + apart;
      channel.noise = 0.0;
      run_occasion($sformatf("%s, occasion %0d", name, number), descriptor, channel, arrived, seen, wanted, detection);
      check_track(name, "model", wanted, number, range, apart, first);
      if (arrived) begin
        check_track(name, "record", seen, number, range, apart, first);
      end
    end
    check_done(TRACK_OCCASIONS);
  endtask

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
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sidelobe";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    random_state = 32'h2545_F491 ^ 32'(seed_value);
    void'(random_next());
    model = new();
    #(RESET_NS + SETTLE_NS);
    check_id();
    ring_write(REGISTER_CORR_CONFIG, CORR_CONFIG);
    ring_write(REGISTER_HYP_STEP, 32'(HYP_STEP));
    ring_write(REGISTER_HYP_BASE, 32'(HYP_BASE));
    case (test_name)
      "sidelobe": begin
        sidelobe_run(0.0);
      end
      // uniform noise of 400 on each I and Q
      "sidelobe_noise": begin
        sidelobe_run(400.0);
      end
      "track": begin
        track_run(0.25, 1'b0, 7);
      end
      "track_apart": begin
        track_run(0.45, 1'b0, 8);
      end
      "track_antenna1": begin
        track_run(0.25, 1'b1, 9);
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
