// Unit testbench of kalman_unwrap against a direct model of the update
`timescale 1ns / 1ps

module kalman_unwrap_tb;

  localparam int OCCASIONS = 600;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         det_valid = 1'b0;
  logic         det_ready;
  logic [6:0]   det_peer = '0;
  logic [3:0]   det_tag = '0;
  logic [31:0]  det_rx_time = '0;
  logic [31:0]  det_tx_time = '0;
  logic [31:0]  det_turnaround = '0;
  logic         det_found = 1'b0;
  logic [15:0]  det_delay = '0;
  logic [15:0]  det_phase0 = '0;
  logic [15:0]  det_phase1 = '0;
  logic         det_antenna = 1'b0;

  logic         ctx_rd_valid;
  logic         ctx_rd_ready = 1'b0;
  logic [6:0]   ctx_rd_peer;
  logic         ctx_data_valid = 1'b0;
  logic [255:0] ctx_state = '0;
  logic [63:0]  ctx_param = '0;
  logic         ctx_wr_valid;
  logic [255:0] ctx_wr_state;

  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         ev_occ_done;

  // Context memories of the model
  logic [255:0] state_mem [128];
  logic [63:0]  param_mem [128];

  // What the unit must produce, in order
  logic [255:0] expected_state [$];
  logic [127:0] expected_record [$];
  logic         expected_read [$];

  logic [6:0]   read_peer = '0;
  int           read_cycle = 0;
  int           cycle = 0;
  int           errors = 0;
  int           reads = 0;
  int           writes = 0;
  int           records = 0;
  int           events = 0;
  int           reseeds = 0;
  int           slips = 0;
  int           updates = 0;
  int           negative_innovations = 0;
  int           wrapped_times = 0;
  int           kept_antennas = 0;
  int           fresh_antennas = 0;

  always #0.5 clk = !clk;

  kalman_unwrap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_peer       (det_peer),
    .det_tag        (det_tag),
    .det_rx_time    (det_rx_time),
    .det_tx_time    (det_tx_time),
    .det_turnaround (det_turnaround),
    .det_found      (det_found),
    .det_delay      (det_delay),
    .det_phase0     (det_phase0),
    .det_phase1     (det_phase1),
    .det_antenna    (det_antenna),
    .ctx_rd_valid   (ctx_rd_valid),
    .ctx_rd_ready   (ctx_rd_ready),
    .ctx_rd_peer    (ctx_rd_peer),
    .ctx_data_valid (ctx_data_valid),
    .ctx_state      (ctx_state),
    .ctx_param      (ctx_param),
    .ctx_wr_valid   (ctx_wr_valid),
    .ctx_wr_state   (ctx_wr_state),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ev_occ_done    (ev_occ_done)
  );

  // Prediction as the specification writes it
  function automatic logic [31:0] predict(input logic [255:0] state, input logic [31:0] rx_time);
    logic [31:0] dt;
    logic signed [127:0] product;
    dt = rx_time - state[95:64];
    product = $signed({{96{state[63]}}, state[63:32]}) * $signed({96'd0, dt});
    return state[31:0] + product[47:16];
  endfunction

  // Round-trip range as the specification writes it
  function automatic logic [31:0] range_of(input logic [31:0] rtt, input logic [15:0] scale);
    logic [63:0] rtt_scaled;
    rtt_scaled = {32'd0, rtt} * {48'd0, scale};
    return rtt_scaled[31:0] << 3;
  endfunction

  // One filter step as the specification writes it
  function automatic void update(
    input  logic [255:0] state,
    input  logic [63:0]  param,
    input  logic [31:0]  rx_time,
    input  logic [31:0]  tx_time,
    input  logic [31:0]  turnaround,
    input  logic [15:0]  delay,
    input  logic [15:0]  phase0,
    input  logic [15:0]  phase1,
    input  logic         stronger,
    output logic [255:0] state_new,
    output logic         reseeded,
    output logic         track
  );
    logic [15:0] m;
    logic [31:0] pred;
    logic [31:0] diff;
    logic [31:0] meas;
    logic [31:0] rtt;
    logic [31:0] rng;
    logic [31:0] seed;
    logic [31:0] gap;
    logic [31:0] magnitude;
    logic        far;
    logic        init;
    logic [31:0] innov;
    logic [31:0] phase_new;
    logic [31:0] rate_new;
    logic [15:0] slips_new;
    logic signed [127:0] product;

    init = state[224];
    // the stored antenna once initialized, else the stronger one
    track = init ? state[225] : stronger;
    m = track ? phase1 : phase0;
    pred = predict(state, rx_time);
    diff = pred - {16'd0, m};
    meas = ((diff + 32'h0000_8000) & 32'hFFFF_0000) + {16'd0, m};
    rtt = rx_time - tx_time - turnaround;
    rng = range_of(rtt, param[47:32]);
    seed = ((rng - {16'd0, m} + 32'h0000_8000) & 32'hFFFF_0000) + {16'd0, m};
    gap = pred - rng;
    magnitude = gap[31] ? -gap : gap;
    far = magnitude > {8'd0, param[55:48], 16'd0};

    if (!init || far) begin
      phase_new = seed;
      rate_new = init ? state[63:32] : 32'd0;
      innov = 32'd0;
      slips_new = state[191:176] + (init ? 16'd1 : 16'd0);
      reseeded = 1'b1;
    end else begin
      innov = meas - pred;
      product = $signed({{96{innov[31]}}, innov}) * $signed({112'd0, param[15:0]});
      phase_new = pred + product[47:16];
      product = $signed({{96{innov[31]}}, innov}) * $signed({112'd0, param[31:16]});
      rate_new = state[63:32] + product[39:8];
      slips_new = state[191:176];
      reseeded = 1'b0;
    end

    state_new = {30'd0, track, 1'b1, innov, slips_new, state[175:160] + 16'd1, m, delay, rtt, rx_time, rate_new, phase_new};
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // Context port of the model: grants at random, data one cycle after
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ctx_data_valid <= 1'b0;
    ctx_rd_ready <= ($urandom_range(0, 3) != 0);

    if (ctx_rd_valid && ctx_rd_ready) begin
      if (expected_read.size() == 0 || !expected_read[0]) begin
        $display("ERROR: context read of peer %0d for a detection without a path", ctx_rd_peer);
        errors <= errors + 1;
      end
      ctx_data_valid <= 1'b1;
      ctx_state <= state_mem[ctx_rd_peer];
      ctx_param <= param_mem[ctx_rd_peer];
      read_peer <= ctx_rd_peer;
      read_cycle <= cycle;
      reads <= reads + 1;
    end

    if (ctx_wr_valid) begin
      if (cycle - read_cycle > 32) begin
        $display("ERROR: write-back %0d cycles after the read", cycle - read_cycle);
        errors <= errors + 1;
      end
      if (expected_state.size() == 0) begin
        $display("ERROR: unexpected write-back");
        errors <= errors + 1;
      end else begin
        if (ctx_wr_state !== expected_state[0]) begin
          $display("ERROR: write-back of peer %0d\n  got      %h\n  expected %h", read_peer, ctx_wr_state, expected_state[0]);
          errors <= errors + 1;
        end
        void'(expected_state.pop_front());
      end
      state_mem[read_peer] <= ctx_wr_state;
      writes <= writes + 1;
    end

    if (res_valid && res_ready) begin
      if (expected_record.size() == 0) begin
        $display("ERROR: unexpected result record");
        errors <= errors + 1;
      end else begin
        if (res_data !== expected_record[0]) begin
          $display("ERROR: result record\n  got      %h\n  expected %h", res_data, expected_record[0]);
          errors <= errors + 1;
        end
        void'(expected_record.pop_front());
        void'(expected_read.pop_front());
      end
      records <= records + 1;
    end

    if (ev_occ_done) begin
      events <= events + 1;
    end

    res_ready <= ($urandom_range(0, 9) < 7);
  end

  // Builds and offers one detection; kind 0 no path, 1 fresh filter, 2 near
  // the range, 3 far from the range, 4 random times, 5 extreme values, 6 a
  // fresh filter whose seed rounds a tie, 7 a near update whose measured
  // phase lies half a cycle from the prediction
  task automatic offer(input int kind, input logic [6:0] peer, input logic [3:0] tag);
    logic [255:0] state;
    logic [63:0]  param;
    logic [31:0]  rx_time;
    logic [31:0]  tx_time;
    logic [31:0]  turnaround;
    logic [31:0]  pred;
    logic [31:0]  rtt;
    logic [15:0]  m;
    logic [15:0]  phase0;
    logic [15:0]  phase1;
    logic         antenna;
    logic [15:0]  delay;
    logic [255:0] state_new;
    logic         reseeded;
    logic         track;
    int           shift;
    int           offset;

    state = state_mem[peer];
    param = {8'd0, 8'($urandom_range(1, 255)), 16'($urandom()), 16'($urandom()), 16'($urandom())};
    rx_time = random_word();
    tx_time = random_word();
    turnaround = random_word();
    phase0 = 16'($urandom());
    phase1 = 16'($urandom());
    antenna = 1'($urandom());
    delay = 16'($urandom());

    if (kind == 1 || kind == 6) begin
      state[224] = 1'b0;
    end
    if (kind == 2 || kind == 3 || kind == 7) begin
      state[224] = 1'b1;
      shift = $urandom_range(0, 12);
      param[47:32] = 16'(1 << shift);
      pred = predict(state, rx_time);
      offset = $signed($urandom_range(0, 2 * int'(param[55:48]) - 2)) - int'(param[55:48]) + 1;
      if (kind == 3) begin
        offset = offset + (offset < 0 ? -512 : 512);
      end
      rtt = (pred + 32'(offset * 65536)) >> (shift + 3);
      turnaround = rx_time - tx_time - rtt;
    end
    if (kind == 5) begin
      state[224] = 1'b1;
      state[63:32] = 32'h8000_0000;
      state[95:64] = rx_time + 32'd1;
      param = {8'd0, 8'd255, 16'hFFFF, 16'hFFFF, 16'hFFFF};
      phase0 = 16'hFFFF;
      phase1 = 16'hFFFF;
    end
    state_mem[peer] = state;
    param_mem[peer] = param;

    if (kind == 6) begin
      m = 16'(range_of(rx_time - tx_time - turnaround, param[47:32]) - 32'h0000_8000);
      phase0 = m;
      phase1 = m;
    end
    if (kind == 7) begin
      m = 16'(predict(state, rx_time) - 32'h0000_8000);
      phase0 = m;
      phase1 = m;
    end
    if (kind == 0) begin
      expected_record.push_back({117'd0, 4'(tag), 7'(peer)});
      expected_read.push_back(1'b0);
    end else begin
      update(state, param, rx_time, tx_time, turnaround, delay, phase0, phase1, antenna, state_new, reseeded, track);
      expected_state.push_back(state_new);
      expected_record.push_back({phase1, phase0, state_new[63:32], state_new[31:0], delay, 2'd0, track, reseeded, 1'b1, tag, peer});
      if (state[224] && state[225] != antenna) begin
        kept_antennas++;
      end
      if (!state[224] && state[225] != antenna) begin
        fresh_antennas++;
      end
      expected_read.push_back(1'b1);
      if (reseeded) begin
        reseeds++;
        if (state[224]) begin
          slips++;
        end
      end else begin
        updates++;
        if (state_new[223]) begin
          negative_innovations++;
        end
      end
      if (rx_time < state[95:64]) begin
        wrapped_times++;
      end
    end

    det_peer = peer;
    det_tag = tag;
    det_rx_time = rx_time;
    det_tx_time = tx_time;
    det_turnaround = turnaround;
    det_found = kind != 0;
    det_delay = delay;
    det_phase0 = phase0;
    det_phase1 = phase1;
    det_antenna = antenna;
    // Offered at a falling edge while the unit is idle, so taken at the next rising edge
    det_valid = 1'b1;
    @(negedge clk);
    det_valid = 1'b0;
    det_found = 1'b0;
  endtask

  initial begin
    int kind;
    logic [6:0] peer;

    for (int p = 0; p < 128; p++) begin
      state_mem[p] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      param_mem[p] = {$urandom(), $urandom()};
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    peer = 7'd5;
    for (int i = 0; i < OCCASIONS; i++) begin
      // Wait until the unit is idle, so that the model's memory is final.
      while (!det_ready || expected_record.size() != 0) begin
        @(negedge clk);
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
      kind = (i < 16) ? i % 8 : $urandom_range(0, 11);
      if (kind > 7) begin
        kind = 2;
      end
      // Runs of one peer, so that each read sees the previous write-back
      if ($urandom_range(0, 2) == 0) begin
        peer = 7'($urandom());
      end
      offer(kind, peer, 4'(i));
    end

    while (expected_record.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(posedge clk);

    if (expected_state.size() != 0) begin
      $display("ERROR: %0d write-backs missing", expected_state.size());
      errors++;
    end
    if (events != records) begin
      $display("ERROR: %0d occasion events for %0d records", events, records);
      errors++;
    end
    if (reseeds < 50 || slips < 20 || updates < 200 || negative_innovations < 50 || wrapped_times < 50 ||
        kept_antennas < 50 || fresh_antennas < 20) begin
      $display("ERROR: thin coverage: %0d re-seeds, %0d slips, %0d updates, %0d negative innovations, %0d wrapped times, %0d stored antennas other than the stronger, %0d fresh filters with such a stored antenna",
               reseeds, slips, updates, negative_innovations, wrapped_times, kept_antennas, fresh_antennas);
      errors++;
    end

    $display("%0d records, %0d reads, %0d write-backs, %0d re-seeds (%0d slips), %0d updates (%0d negative innovations), %0d wrapped times",
             records, reads, writes, reseeds, slips, updates, negative_innovations, wrapped_times);
    $display("%0d updates followed a stored antenna other than the stronger, %0d fresh filters took the stronger over the stored one",
             kept_antennas, fresh_antennas);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
