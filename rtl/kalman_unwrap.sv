// Kalman unwrapper: one steady-state filter step per detection with a path.
// We read the peer's state and parameters, predict the phase with a shared
// digit-serial multiplier (33 x 4 bits a cycle), resolve the cycle ambiguity
// against the phase of the antenna that the peer's filter follows, either
// re-seed from the round-trip range or apply the fixed gains, and write the
// state back 27 cycles after the read. The result record then waits on
// res_valid until the queue takes it.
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
  localparam logic [4:0] STEP_DRIFT_ADD  = 5'd8;
  localparam logic [4:0] STEP_PREDICT    = 5'd12;
  localparam logic [4:0] STEP_DIFF       = 5'd13;
  localparam logic [4:0] STEP_RESOLVE    = 5'd14;
  localparam logic [4:0] STEP_INNOV      = 5'd15;
  localparam logic [4:0] STEP_GAIN_ADD   = 5'd19;
  localparam logic [4:0] STEP_KB_LOAD    = 5'd19;
  localparam logic [4:0] STEP_PHASE      = 5'd20;
  localparam logic [4:0] STEP_RATE_ADD   = 5'd22;
  localparam logic [4:0] STEP_RATE       = 5'd24;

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
  logic        track_antenna;
  logic        track_q;
  logic [15:0] measured_q;
  logic [31:0] rtt_sum;
  logic [31:0] rtt_carry;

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
  logic        first_q;
  logic [33:0] acc_sum_q;
  logic [33:0] acc_carry_q;
  logic        acc_rest_q;
  logic [15:0] acc_low_q;
  logic [32:0] operand_offset;
  logic [37:0] row0;
  logic [37:0] row1;
  logic [37:0] row2;
  logic [37:0] row3;
  logic [37:0] kept_sum;
  logic [37:0] kept_carry;
  logic        kept_rest;
  logic [37:0] addend;
  logic [37:0] tree_sum0;
  logic [37:0] tree_carry0;
  logic [37:0] tree_sum1;
  logic [37:0] tree_carry1;
  logic [37:0] tree_sum2;
  logic [37:0] tree_carry2;
  logic [37:0] tree_sum3;
  logic [37:0] tree_carry3;
  logic [37:0] tree_sum4;
  logic [37:0] tree_carry4;
  logic [4:0]  digit_sum;

  // Products, with the phase or rate that they carry
  // The lowest bit of this sum only brings the carry in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] range_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [28:0] range_product;
  logic        predicting;
  logic [31:0] phase_sum;
  logic [15:0] offset_operand;
  logic [31:0] phase_offset;
  logic [31:0] rate_next;

  // Resolution and re-seed test
  logic [31:3] range_q;
  logic [31:0] range_cycles;
  logic [31:0] seed_row_sum;
  logic [31:0] seed_row_carry;
  // Only the bits from the rounding point up matter in this sum.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] seed_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:16] seed_q;
  logic [15:0] offset_q;
  logic [31:0] distance_q;
  logic [16:0] innov_q;
  logic        far_q;
  logic        reseed_q;
  logic [31:0] innov;
  logic        reseed;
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

  // Prefix sum
  // Generate and propagate pairs combine over distances of 1 to 16 bits, so
  // the carry into every bit takes five levels of logic.
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b, input logic carry);
    logic [31:0] generated;
    logic [31:0] propagated;
    generated = a & b;
    propagated = a ^ b;
    generated[0] = generated[0] | (propagated[0] & carry);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int position = 31; position >= distance; position--) begin
        generated[position] = generated[position] | (propagated[position] & generated[position - distance]);
        propagated[position] = propagated[position] & propagated[position - distance];
      end
    end
    return a ^ b ^ {generated[30:0], carry};
  endfunction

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

  // Round trip as rx + ~tx + ~turnaround + 2, carry-save then a prefix sum
  assign rtt_sum = det_rx_time ^ ~det_tx_time ^ ~det_turnaround;
  assign rtt_carry = ((det_rx_time & ~det_tx_time) | (det_rx_time & ~det_turnaround) | (~det_tx_time & ~det_turnaround)) << 1;

  always_ff @(posedge det_clk) begin
    peer_q <= det_peer;
    tag_q <= det_tag;
    rx_time_q <= det_rx_time;
    rtt_q <= prefix_sum(rtt_sum, rtt_carry | 32'd1, 1'b1);
    found_q <= det_found;
    delay_q <= det_delay;
    phase0_q <= det_phase0;
    phase1_q <= det_phase1;
    antenna_q <= det_antenna;
  end

  // Context capture
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // A filter follows one antenna: the stronger one at the update that
  // initializes it, kept in the state from then on.
  assign track_antenna = ctx_state[224] ? ctx_state[225] : antenna_q;

  always_ff @(posedge context_clk) begin
    last_time_q <= ctx_state[95:64];
    updates_q <= ctx_state[175:160];
    slips_q <= ctx_state[191:176];
    init_q <= ctx_state[224];
    track_q <= track_antenna;
    measured_q <= track_antenna ? phase1_q : phase0_q;
    alpha_q <= ctx_param[15:0];
    kb_q <= ctx_param[31:16];
    slip_limit_q <= ctx_param[55:48];
  end

  // Digit-serial multiplier
  // Each step adds the operand times one 4-bit digit of the unsigned
  // multiplier to a carry-save accumulator and shifts it right by 4; only the
  // retired digit goes through a carry chain, and its carry out waits in
  // acc_rest_q. The operand enters with its sign bit inverted, as x + 2^32, so
  // that every row is unsigned and the shift of the two rows is exact. The
  // product thus holds an extra multiplier * 2^32. After n steps the product
  // >> 4n is acc_sum_q + acc_carry_q + acc_rest_q, and acc_low_q holds the
  // product bits 4n-1 to 4n-16.
  // The phase or rate that a product is added to enters the tree as a
  // seventh row, in the step whose weight puts it at the product bits that it
  // meets, so the product comes out with it added. It enters with the extra
  // multiplier * 2^32 taken off beforehand, in place.
  assign operand_offset = {~operand_q[32], operand_q[31:0]};
  assign row0 = digits_q[0] ? {5'd0, operand_offset} : 38'd0;
  assign row1 = digits_q[1] ? {4'd0, operand_offset, 1'd0} : 38'd0;
  assign row2 = digits_q[2] ? {3'd0, operand_offset, 2'd0} : 38'd0;
  assign row3 = digits_q[3] ? {2'd0, operand_offset, 3'd0} : 38'd0;
  assign kept_sum = first_q ? 38'd0 : {4'd0, acc_sum_q};
  assign kept_carry = first_q ? 38'd0 : {4'd0, acc_carry_q};
  assign kept_rest = !first_q && acc_rest_q;

  // Phase at product bit 16 in the drift and the gain, rate at bit 8
  always_comb begin
    if (step_q == STEP_DRIFT_ADD) begin
      addend = {6'd0, phase_q};
    end else if (step_q == STEP_GAIN_ADD) begin
      addend = {2'd0, phase_q, 4'd0};
    end else if (step_q == STEP_RATE_ADD) begin
      addend = {6'd0, rate_q};
    end else begin
      addend = 38'd0;
    end
  end

  // Carry-save tree of seven rows
  assign tree_sum0 = row0 ^ row1 ^ row2;
  assign tree_carry0 = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  assign tree_sum1 = row3 ^ kept_sum ^ kept_carry;
  assign tree_carry1 = ((row3 & kept_sum) | (row3 & kept_carry) | (kept_sum & kept_carry)) << 1;
  assign tree_sum2 = tree_sum0 ^ tree_carry0 ^ tree_sum1;
  assign tree_carry2 = ((tree_sum0 & tree_carry0) | (tree_sum0 & tree_sum1) | (tree_carry0 & tree_sum1)) << 1;
  assign tree_sum3 = tree_carry1 ^ addend ^ tree_sum2;
  assign tree_carry3 = ((tree_carry1 & addend) | (tree_carry1 & tree_sum2) | (addend & tree_sum2)) << 1;
  assign tree_sum4 = tree_sum3 ^ tree_carry3 ^ tree_carry2;
  assign tree_carry4 = (((tree_sum3 & tree_carry3) | (tree_sum3 & tree_carry2) | (tree_carry3 & tree_carry2)) << 1) | {37'd0, kept_rest};
  assign digit_sum = {1'b0, tree_sum4[3:0]} + {1'b0, tree_carry4[3:0]};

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
    first_q <= context_take || step_q == STEP_DRIFT_LOAD || step_q == STEP_INNOV || step_q == STEP_KB_LOAD;
    acc_sum_q <= tree_sum4[37:4];
    acc_carry_q <= tree_carry4[37:4];
    acc_rest_q <= digit_sum[4];
    acc_low_q <= {digit_sum[3:0], acc_low_q[15:4]};
    if (context_take) begin
      digits_q <= {16'd0, ctx_param[47:32]};
    end else if (step_q == STEP_DRIFT_LOAD) begin
      digits_q <= prefix_sum(rx_time_q, ~last_time_q, 1'b1);
    end else if (step_q == STEP_INNOV) begin
      digits_q <= {16'd0, alpha_q};
    end else if (step_q == STEP_KB_LOAD) begin
      digits_q <= {16'd0, kb_q};
    end else begin
      digits_q <= {4'd0, digits_q[31:4]};
    end
  end

  // Round-trip range, product bits 28 to 0
  assign range_high = {acc_sum_q[12:0], acc_rest_q} + {acc_carry_q[12:0], acc_rest_q};
  assign range_product = {range_high[13:1], acc_low_q};

  // Prediction and phase update, product bits 47 to 16 with the phase
  // The carry into the product's bit 16 or 8 fills the empty low bits of the
  // carry row and comes in as the carry: 2^k = (2^k - 1) + 1.
  assign predicting = step_q == STEP_PREDICT;
  assign phase_sum = prefix_sum(predicting ? {acc_sum_q[15:0], acc_low_q} : acc_sum_q[31:0], predicting ? {acc_carry_q[15:0], {16{acc_rest_q}}} : acc_carry_q[31:0], acc_rest_q);

  // Rate update, product bits 39 to 8 with the rate
  assign rate_next = prefix_sum({acc_sum_q[23:0], acc_low_q[15:8]}, {acc_carry_q[23:0], {8{acc_rest_q}}}, acc_rest_q);

  // Offsets of the drift and the gain
  assign offset_operand = step_q == STEP_RANGE ? digits_q[15:0] : alpha_q;
  assign phase_offset = {phase_q[31:16] - offset_operand, phase_q[15:0]};

  clock_gate u_range_gate (
    .clk         (clk),
    .enable      ((running && step_q == STEP_RANGE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_q <= range_product;
  end

  // Phase: context, drift offset, prediction, gain offset, then update
  // The offsets take off ahead the extra multiplier * 2^32 of the product.
  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (context_take | (running && (step_q == STEP_RANGE || step_q == STEP_PREDICT || step_q == STEP_RESOLVE || step_q == STEP_PHASE)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (context_take) begin
      phase_q <= ctx_state[31:0];
    end else if (step_q == STEP_RANGE || step_q == STEP_RESOLVE) begin
      phase_q <= phase_offset;
    end else if (step_q == STEP_PHASE && reseed_q) begin
      phase_q <= {seed_q, measured_q};
    end else begin
      phase_q <= phase_sum;
    end
  end

  // Ambiguity resolution, first cycle
  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      ((running && step_q == STEP_DIFF) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  // Seed as range + ~m + 2^15 + 1
  assign range_cycles = {range_q, 3'd0};
  assign seed_row_sum = range_cycles ^ {16'hFFFF, ~measured_q} ^ 32'h0000_8000;
  assign seed_row_carry = ((range_cycles & {16'hFFFF, ~measured_q}) | (range_cycles & 32'h0000_8000) | ({16'hFFFF, ~measured_q} & 32'h0000_8000)) << 1;
  assign seed_sum = prefix_sum(seed_row_sum, seed_row_carry, 1'b1);

  always_ff @(posedge diff_clk) begin
    offset_q <= measured_q - phase_q[15:0];
    distance_q <= prefix_sum(phase_q, ~range_cycles, 1'b1);
    seed_q <= seed_sum[31:16];
  end

  // Ambiguity resolution, second cycle
  // meas - pred is m - pred rounded into half a cycle either side; a tie
  // rounds up, so 0x8000 reads as +2^15.
  clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      ((running && step_q == STEP_RESOLVE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  assign slip_window = {8'd0, slip_limit_q, 16'd0};

  always_ff @(posedge resolve_clk) begin
    innov_q <= {offset_q[15] && offset_q[14:0] != 15'd0, offset_q};
    far_q <= ($signed(distance_q) > $signed(slip_window)) || ($signed(distance_q) < -$signed(slip_window));
  end

  assign innov = {{15{innov_q[16]}}, innov_q};
  assign reseed = !init_q || far_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reseed_q <= 1'b0;
    end else if (running && step_q == STEP_INNOV) begin
      reseed_q <= reseed;
    end
  end

  // Rate: context, kb offset, then update
  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (context_take | (running && (step_q == STEP_RANGE || step_q == STEP_RATE)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  // A re-seed multiplies 0, which adds the offset back.
  always_ff @(posedge rate_clk) begin
    if (context_take) begin
      rate_q <= ctx_state[63:32];
    end else if (step_q == STEP_RANGE) begin
      rate_q <= {rate_q[31:24] - kb_q[7:0], rate_q[23:0]};
    end else if (reseed_q && !init_q) begin
      rate_q <= 32'd0;
    end else begin
      rate_q <= rate_next;
    end
  end

  // Write-back record
  assign ctx_wr_state[31:0] = phase_q;
  assign ctx_wr_state[63:32] = rate_q;
  assign ctx_wr_state[95:64] = rx_time_q;
  assign ctx_wr_state[127:96] = rtt_q;
  assign ctx_wr_state[143:128] = delay_q;
  assign ctx_wr_state[159:144] = measured_q;
  assign ctx_wr_state[175:160] = updates_q + 16'd1;
  assign ctx_wr_state[191:176] = slips_q + {15'd0, reseed_q & init_q};
  assign ctx_wr_state[223:192] = operand_q[31:0];
  assign ctx_wr_state[224] = 1'b1;
  assign ctx_wr_state[225] = track_q;
  assign ctx_wr_state[255:226] = 30'd0;

  // Result record
  assign res_data[6:0] = peer_q;
  assign res_data[10:7] = tag_q;
  assign res_data[11] = found_q;
  assign res_data[12] = found_q & reseed_q;
  assign res_data[13] = found_q & track_q;
  assign res_data[15:14] = 2'd0;
  assign res_data[31:16] = found_q ? delay_q : 16'd0;
  assign res_data[63:32] = found_q ? phase_q : 32'd0;
  assign res_data[95:64] = found_q ? rate_q : 32'd0;
  assign res_data[111:96] = found_q ? phase0_q : 16'd0;
  assign res_data[127:112] = found_q ? phase1_q : 16'd0;

  // The write-back lands 27 cycles after the read, inside the 32-cycle window.
  // The simulator takes no cycle ranges, so the window is spelled out: a read
  // 32 cycles back has seen its write-back since.
  /* verilator lint_off TICKCOUNT */
  write_back_in_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(ctx_rd_valid && ctx_rd_ready, 32) |->
    ctx_wr_valid || $past(ctx_wr_valid, 1) || $past(ctx_wr_valid, 2) || $past(ctx_wr_valid, 3) || $past(ctx_wr_valid, 4) || $past(ctx_wr_valid, 5) || $past(ctx_wr_valid, 6) || $past(ctx_wr_valid, 7) ||
    $past(ctx_wr_valid, 8) || $past(ctx_wr_valid, 9) || $past(ctx_wr_valid, 10) || $past(ctx_wr_valid, 11) || $past(ctx_wr_valid, 12) || $past(ctx_wr_valid, 13) || $past(ctx_wr_valid, 14) || $past(ctx_wr_valid, 15) ||
    $past(ctx_wr_valid, 16) || $past(ctx_wr_valid, 17) || $past(ctx_wr_valid, 18) || $past(ctx_wr_valid, 19) || $past(ctx_wr_valid, 20) || $past(ctx_wr_valid, 21) || $past(ctx_wr_valid, 22) || $past(ctx_wr_valid, 23) ||
    $past(ctx_wr_valid, 24) || $past(ctx_wr_valid, 25) || $past(ctx_wr_valid, 26) || $past(ctx_wr_valid, 27) || $past(ctx_wr_valid, 28) || $past(ctx_wr_valid, 29) || $past(ctx_wr_valid, 30) || $past(ctx_wr_valid, 31));
  /* verilator lint_on TICKCOUNT */
  context_after_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ctx_rd_valid && ctx_rd_ready |=> ctx_data_valid);
  resolve_in_two_cycles: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(running && step_q == STEP_PREDICT, 2) |->
    (running && step_q == STEP_RESOLVE) || $past(running && step_q == STEP_RESOLVE, 1));
  innovation_within_half_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) running && step_q == STEP_INNOV |-> $signed(innov) > -32'sd32768 && $signed(innov) <= 32'sd32768);

endmodule
