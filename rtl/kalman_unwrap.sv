// Kalman unwrapper: one steady-state filter step per detection with a path.
// We read the peer's state and parameters, predict the phase with a shared
// digit-serial multiplier (33 x 4 bits a cycle), resolve the cycle ambiguity
// against the measured phase, either re-seed from the round-trip range or
// apply the fixed gains, and write the state back 27 cycles after the read.
// The result record then waits on res_valid until the queue takes it.
module kalman_unwrap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [6:0]   det_peer,
  input  logic [3:0]   det_tag,
  input  logic [31:0]  det_rx_time,
  input  logic [31:0]  det_tx_time,
  input  logic [31:0]  det_turnaround,
  input  logic         det_found,
  input  logic [15:0]  det_delay,
  input  logic [15:0]  det_phase0,
  input  logic [15:0]  det_phase1,
  input  logic         det_antenna,

  output logic         ctx_rd_valid,
  input  logic         ctx_rd_ready,
  output logic [6:0]   ctx_rd_peer,
  input  logic         ctx_data_valid,
  // The update rewrites rtt, delay, meas, innov and the reserved bits, so
  // the filter never reads them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] ctx_state,
  input  logic [63:0]  ctx_param,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ctx_wr_valid,
  output logic [255:0] ctx_wr_state,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         ev_occ_done
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DATA,
    RUN,
    WRITE,
    RESULT
  } state_t;

  // Step schedule of the RUN state
  localparam logic [4:0] STEP_DRIFT_LOAD = 5'd3;
  localparam logic [4:0] STEP_RANGE      = 5'd4;
  localparam logic [4:0] STEP_PREDICT    = 5'd12;
  localparam logic [4:0] STEP_DIFF       = 5'd13;
  localparam logic [4:0] STEP_RESOLVE    = 5'd14;
  localparam logic [4:0] STEP_INNOV      = 5'd15;
  localparam logic [4:0] STEP_ALPHA      = 5'd16;
  localparam logic [4:0] STEP_KB_LOAD    = 5'd19;
  localparam logic [4:0] STEP_PHASE      = 5'd20;
  localparam logic [4:0] STEP_RATE       = 5'd24;

  // Read handshake to the write-back sample
  localparam int WRITE_LATENCY = 27;

  state_t      state_q;
  logic [4:0]  step_q;
  logic        running;
  logic        det_take;
  logic        context_take;
  logic        result_take;

  // Detection
  logic [6:0]  peer_q;
  logic [3:0]  tag_q;
  logic [31:0] rx_time_q;
  logic [31:0] rtt_q;
  logic        found_q;
  logic [15:0] delay_q;
  logic [15:0] phase0_q;
  logic [15:0] phase1_q;
  logic        antenna_q;
  logic [15:0] measured;

  // Context
  logic [31:0] last_time_q;
  logic [15:0] updates_q;
  logic [15:0] slips_q;
  logic        init_q;
  logic [15:0] alpha_q;
  logic [15:0] kb_q;
  logic [7:0]  slip_limit_q;

  // Phase and rate, updated in place
  logic [31:0] phase_q;
  logic [31:0] rate_q;

  // Multiplier
  logic [32:0] operand_q;
  logic [31:0] digits_q;
  logic [33:0] acc_high_q;
  logic [15:0] acc_low_q;
  logic        first_digit;
  logic [37:0] partial;
  logic [37:0] acc_sum;

  // Products
  logic [28:0] range_product;
  logic [31:0] drift;
  logic [31:0] phase_step;
  logic [31:0] rate_step;

  // Resolution and re-seed test
  logic [31:3] range_q;
  // Only the bits from the rounding point up matter in these two sums.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] diff;
  logic [31:0] seed_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:15] diff_q;
  logic [31:0] distance_q;
  logic [15:0] meas_high_q;
  logic        far_q;
  logic        reseed_q;
  logic [31:0] meas;
  logic [31:0] innov;
  logic        reseed;
  logic [31:0] seed;
  logic [31:0] slip_window;

  // Gated clocks
  logic        det_clk;
  logic        context_clk;
  logic        phase_clk;
  logic        rate_clk;
  logic        operand_clk;
  logic        multiplier_clk;
  logic        range_clk;
  logic        diff_clk;
  logic        resolve_clk;

  assign running = state_q == RUN;
  assign det_take = det_valid && det_ready;
  assign context_take = ctx_data_valid && state_q == DATA;
  assign result_take = res_valid && res_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= 5'd0;
      ev_occ_done <= 1'b0;
    end else begin
      ev_occ_done <= result_take;
      case (state_q)
        IDLE: begin
          if (det_valid) begin
            state_q <= det_found ? READ : RESULT;
          end
        end
        READ: begin
          if (ctx_rd_ready) begin
            state_q <= DATA;
          end
        end
        DATA: begin
          if (ctx_data_valid) begin
            state_q <= RUN;
            step_q <= 5'd0;
          end
        end
        RUN: begin
          step_q <= step_q + 5'd1;
          if (step_q == STEP_RATE) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          state_q <= RESULT;
        end
        default: begin
          if (res_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign det_ready = state_q == IDLE;
  assign ctx_rd_valid = state_q == READ;
  assign ctx_rd_peer = peer_q;
  assign ctx_wr_valid = state_q == WRITE;
  assign res_valid = state_q == RESULT;

  // Detection capture
  clock_gate u_det_gate (
    .clk         (clk),
    .enable      (det_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge det_clk) begin
    peer_q <= det_peer;
    tag_q <= det_tag;
    rx_time_q <= det_rx_time;
    rtt_q <= det_rx_time - det_tx_time - det_turnaround;
    found_q <= det_found;
    delay_q <= det_delay;
    phase0_q <= det_phase0;
    phase1_q <= det_phase1;
    antenna_q <= det_antenna;
  end

  assign measured = antenna_q ? phase1_q : phase0_q;

  // Context capture
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    last_time_q <= ctx_state[95:64];
    updates_q <= ctx_state[175:160];
    slips_q <= ctx_state[191:176];
    init_q <= ctx_state[224];
    alpha_q <= ctx_param[15:0];
    kb_q <= ctx_param[31:16];
    slip_limit_q <= ctx_param[55:48];
  end

  // Digit-serial multiplier
  // Each step adds the signed operand times one 4-bit digit of the unsigned
  // multiplier and shifts the sum right by 4. After n steps acc_high_q holds
  // the product >>> 4n and acc_low_q the product bits 4n-1 to 4n-16.
  assign first_digit = step_q == 5'd0 || step_q == STEP_RANGE || step_q == STEP_ALPHA || step_q == STEP_PHASE;
  assign partial = $signed(operand_q) * $signed({1'b0, digits_q[3:0]});
  assign acc_sum = (first_digit ? 38'd0 : {{4{acc_high_q[33]}}, acc_high_q}) + partial;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (context_take | (running && (step_q == STEP_DRIFT_LOAD || step_q == STEP_INNOV)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (context_take) begin
      operand_q <= {1'b0, rtt_q};
    end else if (step_q == STEP_DRIFT_LOAD) begin
      operand_q <= {rate_q[31], rate_q};
    end else begin
      operand_q <= reseed ? 33'd0 : {innov[31], innov};
    end
  end

  clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (context_take | running | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    acc_high_q <= acc_sum[37:4];
    acc_low_q <= {acc_sum[3:0], acc_low_q[15:4]};
    if (context_take) begin
      digits_q <= {16'd0, ctx_param[47:32]};
    end else if (step_q == STEP_DRIFT_LOAD) begin
      digits_q <= rx_time_q - last_time_q;
    end else if (step_q == STEP_INNOV) begin
      digits_q <= {16'd0, alpha_q};
    end else if (step_q == STEP_KB_LOAD) begin
      digits_q <= {16'd0, kb_q};
    end else begin
      digits_q <= {4'd0, digits_q[31:4]};
    end
  end

  assign range_product = {acc_high_q[12:0], acc_low_q};
  assign drift = {acc_high_q[15:0], acc_low_q};
  assign phase_step = acc_high_q[31:0];
  assign rate_step = {acc_high_q[23:0], acc_low_q[15:8]};

  // Round-trip range
  clock_gate u_range_gate (
    .clk         (clk),
    .enable      ((running && step_q == STEP_RANGE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_q <= range_product;
  end

  // Prediction, then phase update
  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (context_take | (running && (step_q == STEP_PREDICT || step_q == STEP_PHASE)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  assign seed_sum = {range_q, 3'd0} - {16'd0, measured} + 32'h0000_8000;
  assign seed = {seed_sum[31:16], measured};

  always_ff @(posedge phase_clk) begin
    if (context_take) begin
      phase_q <= ctx_state[31:0];
    end else if (step_q == STEP_PREDICT) begin
      phase_q <= phase_q + drift;
    end else if (reseed_q) begin
      phase_q <= seed;
    end else begin
      phase_q <= phase_q + phase_step;
    end
  end

  // Ambiguity resolution, first cycle
  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      ((running && step_q == STEP_DIFF) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  assign diff = phase_q - {16'd0, measured};

  always_ff @(posedge diff_clk) begin
    diff_q <= diff[31:15];
    distance_q <= phase_q - {range_q, 3'd0};
  end

  // Ambiguity resolution, second cycle
  clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      ((running && step_q == STEP_RESOLVE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  assign slip_window = {8'd0, slip_limit_q, 16'd0};

  always_ff @(posedge resolve_clk) begin
    meas_high_q <= diff_q[31:16] + {15'd0, diff_q[15]};
    far_q <= ($signed(distance_q) > $signed(slip_window)) || ($signed(distance_q) < -$signed(slip_window));
  end

  assign meas = {meas_high_q, measured};
  assign innov = meas - phase_q;
  assign reseed = !init_q || far_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reseed_q <= 1'b0;
    end else if (running && step_q == STEP_INNOV) begin
      reseed_q <= reseed;
    end
  end

  // Rate update
  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (context_take | (running && step_q == STEP_RATE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (context_take) begin
      rate_q <= ctx_state[63:32];
    end else if (reseed_q) begin
      rate_q <= init_q ? rate_q : 32'd0;
    end else begin
      rate_q <= rate_q + rate_step;
    end
  end

  // Write-back record
  assign ctx_wr_state[31:0] = phase_q;
  assign ctx_wr_state[63:32] = rate_q;
  assign ctx_wr_state[95:64] = rx_time_q;
  assign ctx_wr_state[127:96] = rtt_q;
  assign ctx_wr_state[143:128] = delay_q;
  assign ctx_wr_state[159:144] = measured;
  assign ctx_wr_state[175:160] = updates_q + 16'd1;
  assign ctx_wr_state[191:176] = slips_q + {15'd0, reseed_q & init_q};
  assign ctx_wr_state[223:192] = operand_q[31:0];
  assign ctx_wr_state[224] = 1'b1;
  assign ctx_wr_state[255:225] = 31'd0;

  // Result record
  assign res_data[6:0] = peer_q;
  assign res_data[10:7] = tag_q;
  assign res_data[11] = found_q;
  assign res_data[12] = found_q & reseed_q;
  assign res_data[13] = found_q & antenna_q;
  assign res_data[15:14] = 2'd0;
  assign res_data[31:16] = found_q ? delay_q : 16'd0;
  assign res_data[63:32] = found_q ? phase_q : 32'd0;
  assign res_data[95:64] = found_q ? rate_q : 32'd0;
  assign res_data[111:96] = found_q ? phase0_q : 16'd0;
  assign res_data[127:112] = found_q ? phase1_q : 16'd0;

  // The write-back lands 27 cycles after the read, inside the 32-cycle window.
  /* verilator lint_off TICKCOUNT */
  write_back_in_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(ctx_rd_valid && ctx_rd_ready, WRITE_LATENCY) |-> ctx_wr_valid);
  /* verilator lint_on TICKCOUNT */
  context_after_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ctx_rd_valid && ctx_rd_ready |=> ctx_data_valid);
  resolve_in_two_cycles: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(running && step_q == STEP_PREDICT, 2) |-> running && step_q == STEP_RESOLVE);
  innovation_within_half_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) running && step_q == STEP_INNOV |-> $signed(innov) > -32'sd32768 && $signed(innov) <= 32'sd32768);

endmodule
