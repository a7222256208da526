// Delay-search correlator: pass schedule, estimate broadcast, lanes and profile writes
//
// Each pass reads the 816 estimates of one antenna and lets every lane
// correlate them against its own delay hypothesis. Near the end of a pass the
// step generator shifts the phase steps and start phases of the next pass into
// the lanes, so the next pass follows without a gap. The lane results of a
// pass are loaded into the result chain and written to the profile, rounded,
// one per cycle at the start of the next pass; the first write of an occasion
// waits until the detector has released the previous profile.
module correlator #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        occ_valid,
  output logic        occ_ready,
  input  logic        occ_bank,
  input  logic [6:0]  occ_peer,
  input  logic [3:0]  occ_tag,
  input  logic [7:0]  occ_hyps,
  input  logic [31:0] occ_rx_time,
  input  logic [31:0] occ_tx_time,
  input  logic [31:0] occ_turnaround,
  output logic        bank_release_pulse,
  output logic        bank_release_id,

  output logic        est_rd_en,
  output logic        est_rd_bank,
  output logic [9:0]  est_rd_addr,
  input  logic [63:0] est_rd_data,

  input  logic [4:0]  cfg_shift,
  input  logic [19:0] cfg_hyp_step,
  input  logic [19:0] cfg_hyp_base,

  output logic        prof_wr_en,
  output logic [7:0]  prof_wr_addr,
  output logic [31:0] prof_wr_data,

  output logic        prof_done_pulse,
  output logic [6:0]  prof_peer,
  output logic [3:0]  prof_tag,
  output logic [7:0]  prof_hyps,
  output logic [31:0] prof_rx_time,
  output logic [31:0] prof_tx_time,
  output logic [31:0] prof_turnaround,
  input  logic        prof_release_pulse,

  output logic        ev_profile_wait
);

  localparam logic [9:0] LAST_POSITION = 10'd815;
  localparam logic [9:0] PARAM_POSITION = 10'(816 - LANES - 6);
  localparam logic [7:0] LANE_COUNT = 8'(LANES);
  localparam int GROUP_LANES = 4;

  // Unit clock, behind the upper gate at the end of the module
  logic upper_busy_q;
  logic unit_clk;

  // Pass state
  logic       reading_q;
  logic [9:0] position_q;
  logic       occasion_active_q;
  logic       pass_bank_q;
  logic [7:0] pass_hyps_q;
  logic [4:0] pass_shift_q;
  logic [7:0] pass_base_q;
  logic       pass_antenna_q;
  logic       prepared_q;

  logic       antenna_done;
  logic       pass_first;
  logic       pass_last;
  logic       next_occasion;
  logic       next_antenna;
  logic       read_first;
  logic       read_last;
  logic       continue_pass;
  logic       start_pass;

  assign antenna_done = (pass_base_q + LANE_COUNT) >= pass_hyps_q;
  assign pass_first = !pass_antenna_q && (pass_base_q == 8'd0);
  assign pass_last = pass_antenna_q && antenna_done;
  assign next_occasion = !occasion_active_q || pass_last;
  assign next_antenna = !next_occasion && antenna_done;
  assign read_first = reading_q && (position_q == 10'd0);
  assign read_last = reading_q && (position_q == LAST_POSITION);

  // Committed occasion and step generator
  // The generator runs in the last reads of a pass and takes the next
  // occasion, with its configuration, when it begins. An occasion offered
  // later than that starts after a gap of a few cycles. The generator steps
  // in LANES cycles; the lanes take its values two cycles later.
  logic        commit_bank_q;
  logic [7:0]  commit_hyps_q;
  logic [4:0]  commit_shift_q;
  logic [19:0] hyp_step_q;
  logic [19:0] hyp_base_q;
  logic        port_started_q;
  logic [3:0]  param_count_q;
  logic        param_high_load_q;
  logic        param_run_1_q;
  logic        param_run_2_q;

  logic        param_window;
  logic        param_busy;
  logic        param_begin;
  logic        commit;
  logic        param_run;
  logic        param_shift;

  assign param_window = !reading_q || (position_q >= PARAM_POSITION);
  assign param_busy = (param_count_q != 4'd0) || param_run_1_q || param_run_2_q;
  assign param_begin = !prepared_q && !param_busy && param_window && (!next_occasion || (occ_valid && upper_busy_q && !port_started_q));
  assign commit = param_begin && next_occasion;
  assign param_run = param_count_q != 4'd0;
  assign param_shift = param_run_2_q;

  logic commit_clk;

  clock_gate u_commit_gate (
    .clk         (unit_clk),
    .enable      (commit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_bank_q <= occ_bank;
    commit_hyps_q <= occ_hyps;
    commit_shift_q <= cfg_shift;
    hyp_step_q <= cfg_hyp_step;
    hyp_base_q <= cfg_hyp_base;
  end

  // Steps of the hypotheses in two halves of 10 bits; the high half follows
  // the low half one cycle later with its carry
  logic        param_clk;
  logic [9:0]  param_step_low_q;
  logic        param_step_carry_q;
  logic [9:0]  param_step_high_q;
  logic [9:0]  param_step_aligned_q;
  logic [10:0] param_step_low_sum;

  clock_gate u_param_gate (
    .clk         (unit_clk),
    .enable      (param_begin | param_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  assign param_step_low_sum = 11'(param_step_low_q) + 11'(hyp_step_q[9:0]);

  always_ff @(posedge param_clk) begin
    if (commit) begin
      param_step_low_q <= cfg_hyp_base[9:0];
      param_step_carry_q <= 1'b0;
    end else if (param_begin && next_antenna) begin
      param_step_low_q <= hyp_base_q[9:0];
      param_step_carry_q <= 1'b0;
    end else if (param_run) begin
      param_step_low_q <= param_step_low_sum[9:0];
      param_step_carry_q <= param_step_low_sum[10];
    end

    if (param_high_load_q) begin
      param_step_high_q <= hyp_base_q[19:10];
    end else if (param_run_1_q) begin
      param_step_high_q <= param_step_high_q + hyp_step_q[19:10] + 10'(param_step_carry_q);
    end

    if (param_run) begin
      param_step_aligned_q <= param_step_low_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      param_count_q <= 4'd0;
      param_high_load_q <= 1'b0;
      param_run_1_q <= 1'b0;
      param_run_2_q <= 1'b0;
      prepared_q <= 1'b0;
    end else begin
      if (param_begin) begin
        param_count_q <= 4'(LANES);
      end else if (param_run) begin
        param_count_q <= param_count_q - 4'd1;
      end

      param_high_load_q <= param_begin && (next_occasion || next_antenna);
      param_run_1_q <= param_run;
      param_run_2_q <= param_run_1_q;

      if (start_pass) begin
        prepared_q <= 1'b0;
      end else if (param_run_2_q && !param_run_1_q) begin
        prepared_q <= 1'b1;
      end
    end
  end

  // Start phase (-815 * step) mod 2^21 without its bit 0
  // The five multiples of the step are reduced to two words, and these are
  // added in parts of 10, 5 and 5 bits; the carries out of the first two parts
  // go to the lane with them, which adds them when it loads the high half of
  // its phase.
  logic [19:0] param_step_word;
  logic [20:0] step_word;
  logic [20:0] step_sum_1;
  logic [20:0] step_carry_1;
  logic [20:0] step_sum_2;
  logic [20:0] step_carry_2;
  logic [20:0] step_sum_3;
  logic [20:0] step_carry_3;
  logic [10:0] start_low_sum;
  logic [5:0]  start_middle_sum;
  logic [4:0]  start_high_sum;
  logic [19:0] param_step_out_q;
  logic [21:0] param_start_out_q;

  // -815 x = x + (x << 8) - (x << 4) - (x << 5) - (x << 10); each negative
  // multiple is its complement plus one, the three ones enter as the value 3
  assign param_step_word = {param_step_high_q, param_step_aligned_q};
  assign step_word = 21'(param_step_word);
  assign step_sum_1 = step_word ^ (step_word << 8) ^ ~(step_word << 4);
  assign step_carry_1 = ((step_word & (step_word << 8)) | (step_word & ~(step_word << 4)) | ((step_word << 8) & ~(step_word << 4))) << 1;
  assign step_sum_2 = ~(step_word << 5) ^ ~(step_word << 10) ^ 21'd3;
  assign step_carry_2 = ((~(step_word << 5) & ~(step_word << 10)) | (~(step_word << 5) & 21'd3) | (~(step_word << 10) & 21'd3)) << 1;
  assign step_sum_3 = step_sum_1 ^ step_carry_1 ^ step_sum_2;
  assign step_carry_3 = ((step_sum_1 & step_carry_1) | (step_sum_1 & step_sum_2) | (step_carry_1 & step_sum_2)) << 1;

  // The last three words meet in one more level. Bit 0 of its carry word is
  // zero, so bit 0 of its sum word carries nothing into the kept bits 20:1.
  logic [20:1] start_sum;
  logic [20:1] start_carry;

  assign start_sum = step_sum_3[20:1] ^ step_carry_3[20:1] ^ step_carry_2[20:1];
  assign start_carry = ((step_sum_3[19:0] & step_carry_3[19:0]) | (step_sum_3[19:0] & step_carry_2[19:0]) | (step_carry_3[19:0] & step_carry_2[19:0]));
  assign start_low_sum = 11'(start_sum[10:1]) + 11'(start_carry[10:1]);
  assign start_middle_sum = 6'(start_sum[15:11]) + 6'(start_carry[15:11]);
  assign start_high_sum = start_sum[20:16] + start_carry[20:16];

  always_ff @(posedge param_clk) begin
    if (param_run_1_q) begin
      param_step_out_q <= param_step_word;
      param_start_out_q <= {start_high_sum, start_middle_sum[4:0], start_middle_sum[5], start_low_sum};
    end
  end

  // Pass sequence
  logic       final_pending_q;
  logic [3:0] write_count_q;

  assign continue_pass = read_last && prepared_q && (write_count_q == 4'd0);
  assign start_pass = continue_pass || (!reading_q && prepared_q && !final_pending_q);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      position_q <= 10'd0;
      occasion_active_q <= 1'b0;
    end else begin
      if (start_pass) begin
        reading_q <= 1'b1;
        position_q <= 10'd0;
        occasion_active_q <= 1'b1;
      end else if (read_last) begin
        reading_q <= 1'b0;
      end else if (reading_q) begin
        position_q <= position_q + 10'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pass_bank_q <= 1'b0;
      pass_hyps_q <= 8'd0;
      pass_shift_q <= 5'd0;
      pass_base_q <= 8'd0;
      pass_antenna_q <= 1'b0;
    end else if (start_pass) begin
      if (next_occasion) begin
        pass_bank_q <= commit_bank_q;
        pass_hyps_q <= commit_hyps_q;
        pass_shift_q <= commit_shift_q;
        pass_base_q <= 8'd0;
        pass_antenna_q <= 1'b0;
      end else if (next_antenna) begin
        pass_base_q <= 8'd0;
        pass_antenna_q <= 1'b1;
      end else begin
        pass_base_q <= pass_base_q + LANE_COUNT;
      end
    end
  end

  assign est_rd_en = reading_q;
  assign est_rd_bank = pass_bank_q;
  assign est_rd_addr = position_q;

  // Bank release after the last read of an occasion
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      bank_release_pulse <= 1'b0;
      bank_release_id <= 1'b0;
    end else begin
      bank_release_pulse <= read_last && pass_last;
      if (read_last) begin
        bank_release_id <= pass_bank_q;
      end
    end
  end

  // Control pipeline
  // Stage 1 loads the lane phases, stage 2 looks up the tables and takes the
  // estimate into the group registers, stage 3 multiplies and accumulates.
  logic valid_1_q;
  logic valid_2_q;
  logic first_1_q;
  logic last_1_q;
  logic last_2_q;
  logic last_3_q;
  logic last_4_q;
  logic antenna_1_q;
  logic antenna_2_q;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      first_1_q <= 1'b0;
      last_1_q <= 1'b0;
      last_2_q <= 1'b0;
      last_3_q <= 1'b0;
      last_4_q <= 1'b0;
    end else begin
      valid_1_q <= reading_q;
      valid_2_q <= valid_1_q;
      first_1_q <= read_first;
      last_1_q <= read_last;
      last_2_q <= last_1_q;
      last_3_q <= last_2_q;
      last_4_q <= last_3_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    antenna_1_q <= pass_antenna_q;
    antenna_2_q <= antenna_1_q;
  end

  // Estimate broadcast and lane controls, registered again at each lane group
  // Estimates lie within -4096 to 4096, so the lanes take 14 bits of each, as
  // seven radix-4 digits. Digits 0 to 5 lie in -1 to 2: a pair of bits plus
  // the carry from below that is 3 or 4 gives -1 or 0 and carries one. The
  // top digit, from the sign pair, lies in -2 to 2. Each digit comes as one
  // bit per value it can take.
  logic [31:0] est_word;

  assign est_word = antenna_2_q ? est_rd_data[63:32] : est_rd_data[31:0];

  function automatic logic [21:0] radix4_digits(input logic [13:0] value);
    logic [6:0] carry;
    logic [6:0] plus;
    logic [6:0] minus;
    logic [6:0] double;
    logic       minus_double;
    logic       high;
    logic       low;
    carry[0] = 1'b0;
    for (int digit = 0; digit < 6; digit++) begin
      high = value[2 * digit + 1];
      low = value[2 * digit];
      plus[digit] = !high & (low ^ carry[digit]);
      minus[digit] = high & (low ^ carry[digit]);
      double[digit] = (high & !low & !carry[digit]) | (!high & low & carry[digit]);
      carry[digit + 1] = high & (low | carry[digit]);
    end
    high = value[13];
    low = value[12];
    plus[6] = !high & (low ^ carry[6]);
    minus[6] = high & (low ^ carry[6]);
    double[6] = !high & low & carry[6];
    minus_double = high & !low & !carry[6];
    return {minus_double, double, minus, plus};
  endfunction

  // Rounding half of the pass's shift, which the lanes add at the start of
  // their accumulation
  logic [30:0] round_half;

  assign round_half = (pass_shift_q == 5'd0) ? 31'd0 : 31'd1 << (pass_shift_q - 5'd1);

  logic [1:0][21:0] group_est_i;
  logic [1:0][21:0] group_est_q;
  logic [1:0][30:0] group_round_half;
  logic [1:0]       group_phase_start;
  logic [1:0]       group_pass_load;
  logic [1:0]       group_phase_valid;
  logic [1:0]       group_acc_valid;
  logic [1:0]       group_acc_first;

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic group_clk;

    clock_gate u_group_gate (
      .clk         (unit_clk),
      .enable      (valid_2_q | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_est_i[group] <= radix4_digits(est_word[13:0]);
      group_est_q[group] <= radix4_digits(est_word[29:16]);
      group_round_half[group] <= round_half;
    end

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        group_phase_start[group] <= 1'b0;
        group_pass_load[group] <= 1'b0;
        group_phase_valid[group] <= 1'b0;
        group_acc_valid[group] <= 1'b0;
        group_acc_first[group] <= 1'b0;
      end else begin
        group_phase_start[group] <= start_pass;
        group_pass_load[group] <= read_first;
        group_phase_valid[group] <= valid_1_q;
        group_acc_valid[group] <= valid_2_q;
        group_acc_first[group] <= first_1_q;
      end
    end
  end

  // Pass results waiting for the result chain
  logic       final_load;
  logic       acc_pending_q;
  logic [3:0] final_count_q;
  logic [7:0] final_addr_q;
  logic       final_first_q;
  logic       final_last_q;
  logic [4:0] final_shift_q;
  logic [7:0] remaining_hyps;

  assign remaining_hyps = pass_hyps_q - pass_base_q;
  assign final_load = (last_4_q || acc_pending_q) && (write_count_q == 4'd0);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      final_pending_q <= 1'b0;
      acc_pending_q <= 1'b0;
    end else begin
      if (read_last) begin
        final_pending_q <= 1'b1;
      end else if (final_load) begin
        final_pending_q <= 1'b0;
      end

      if (final_load) begin
        acc_pending_q <= 1'b0;
      end else if (last_4_q) begin
        acc_pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_last) begin
      final_count_q <= (remaining_hyps > LANE_COUNT) ? 4'(LANES) : remaining_hyps[3:0];
      final_addr_q <= {pass_base_q[6:0], pass_antenna_q};
      final_first_q <= pass_first;
      final_last_q <= pass_last;
      final_shift_q <= pass_shift_q;
    end
  end

  // Result chain and profile writes
  logic       profile_busy_q;
  logic       wait_noted_q;
  logic [7:0] write_addr_q;
  logic       write_first_q;
  logic       write_last_q;
  logic [4:0] write_shift_q;
  logic       writing;
  logic       write_wait;
  logic       done_event;
  logic       head_valid_q;
  logic       head_done_q;
  logic       done_stage_q;

  assign writing = (write_count_q != 4'd0) && !(write_first_q && profile_busy_q);
  assign write_wait = (write_count_q != 4'd0) && write_first_q && profile_busy_q && !wait_noted_q;
  assign done_event = writing && write_last_q && (write_count_q == 4'd1);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_count_q <= 4'd0;
      write_first_q <= 1'b0;
      write_last_q <= 1'b0;
      wait_noted_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_done_q <= 1'b0;
      done_stage_q <= 1'b0;
      prof_done_pulse <= 1'b0;
      ev_profile_wait <= 1'b0;
    end else begin
      if (final_load) begin
        write_count_q <= final_count_q;
        write_first_q <= final_first_q;
        write_last_q <= final_last_q;
      end else if (writing) begin
        write_count_q <= write_count_q - 4'd1;
        write_first_q <= 1'b0;
      end

      if (final_load) begin
        wait_noted_q <= 1'b0;
      end else if (write_wait) begin
        wait_noted_q <= 1'b1;
      end

      head_valid_q <= writing;
      head_done_q <= done_event;
      done_stage_q <= head_done_q;
      prof_done_pulse <= done_stage_q;
      ev_profile_wait <= write_wait;
    end
  end

  // The detector's release pulse can come while the unit is idle, so the
  // profile's hold flag stays on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_busy_q <= 1'b0;
    end else if (done_stage_q) begin
      profile_busy_q <= 1'b1;
    end else if (prof_release_pulse) begin
      profile_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (final_load) begin
      write_addr_q <= final_addr_q;
      write_shift_q <= final_shift_q;
    end else if (writing) begin
      write_addr_q <= write_addr_q + 8'd2;
    end
  end

  // Lanes
  // Lane 0 ends the parameter chain, so the outputs of its parameter
  // registers have no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0][19:0] chain_step;
  logic [LANES:0][21:0] chain_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES:0][37:0] chain_result_i;
  logic [LANES:0][37:0] chain_result_q;

  assign chain_step[LANES] = param_step_out_q;
  assign chain_start[LANES] = param_start_out_q;
  assign chain_result_i[LANES] = 38'd0;
  assign chain_result_q[LANES] = 38'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = (lane < GROUP_LANES) ? 0 : 1;

    corr_lane u_lane (
      .clk            (unit_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .param_shift    (param_shift),
      .param_step_in  (chain_step[lane+1]),
      .param_start_in (chain_start[lane+1]),
      .param_step     (chain_step[lane]),
      .param_start    (chain_start[lane]),
      .phase_start    (group_phase_start[GROUP]),
      .pass_load      (group_pass_load[GROUP]),
      .phase_valid    (group_phase_valid[GROUP]),
      .acc_valid      (group_acc_valid[GROUP]),
      .acc_first      (group_acc_first[GROUP]),
      .est_i_digits   (group_est_i[GROUP]),
      .est_q_digits   (group_est_q[GROUP]),
      .round_half     (group_round_half[GROUP]),
      .result_load    (final_load),
      .result_shift   (writing),
      .result_i_in    (chain_result_i[lane+1]),
      .result_q_in    (chain_result_q[lane+1]),
      .result_i       (chain_result_i[lane]),
      .result_q       (chain_result_q[lane])
    );
  end

  // Head of the chain: the carries between the three parts of a result are
  // passed on, then the result is shifted and saturated a cycle later. The
  // rounding half is already in the result.
  logic             head_clk;
  logic [1:0][35:0] head_value;
  logic [1:0][35:0] head_value_q;
  logic [7:0]       head_addr_q;

  for (genvar part = 0; part < 2; part++) begin : g_head
    logic [37:0] parts;
    logic        middle_carry;
    logic        high_carry;

    assign parts = (part == 0) ? chain_result_i[0] : chain_result_q[0];
    assign middle_carry = parts[12];
    assign high_carry = parts[25] | (middle_carry & (&parts[24:13]));
    assign head_value[part] = {parts[37:26] + 12'(high_carry), parts[24:13] + 12'(middle_carry), parts[11:0]};
  end

  clock_gate u_head_gate (
    .clk         (unit_clk),
    .enable      (writing | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_value_q <= head_value;
    head_addr_q <= write_addr_q;
  end

  // Shift and saturate
  logic [1:0][15:0] head_rounded;

  for (genvar part = 0; part < 2; part++) begin : g_round
    logic signed [35:0] shifted;

    assign shifted = signed'(head_value_q[part]) >>> write_shift_q;

    always_comb begin
      if (shifted > 36'sd32767) begin
        head_rounded[part] = 16'h7fff;
      end else if (shifted < -36'sd32768) begin
        head_rounded[part] = 16'h8000;
      end else begin
        head_rounded[part] = shifted[15:0];
      end
    end
  end

  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (unit_clk),
    .enable      (head_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    prof_wr_addr <= head_addr_q;
    prof_wr_data <= {head_rounded[1], head_rounded[0]};
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      prof_wr_en <= 1'b0;
    end else begin
      prof_wr_en <= head_valid_q;
    end
  end

  // Occasion fields, taken when the previous profile is handed on
  logic handshake;
  logic report_full_q;

  assign occ_ready = port_started_q && (!report_full_q || done_stage_q);
  assign handshake = occ_valid && occ_ready;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      port_started_q <= 1'b0;
      report_full_q <= 1'b0;
    end else begin
      if (commit) begin
        port_started_q <= 1'b1;
      end else if (handshake) begin
        port_started_q <= 1'b0;
      end

      if (handshake) begin
        report_full_q <= 1'b1;
      end else if (done_stage_q) begin
        report_full_q <= 1'b0;
      end
    end
  end

  logic        report_clk;
  logic        profile_clk;
  logic [6:0]  report_peer_q;
  logic [3:0]  report_tag_q;
  logic [7:0]  report_hyps_q;
  logic [31:0] report_rx_time_q;
  logic [31:0] report_tx_time_q;
  logic [31:0] report_turnaround_q;

  clock_gate u_report_gate (
    .clk         (unit_clk),
    .enable      (handshake | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_peer_q <= occ_peer;
    report_tag_q <= occ_tag;
    report_hyps_q <= occ_hyps;
    report_rx_time_q <= occ_rx_time;
    report_tx_time_q <= occ_tx_time;
    report_turnaround_q <= occ_turnaround;
  end

  clock_gate u_profile_gate (
    .clk         (unit_clk),
    .enable      (done_stage_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    prof_peer <= report_peer_q;
    prof_tag <= report_tag_q;
    prof_hyps <= report_hyps_q;
    prof_rx_time <= report_rx_time_q;
    prof_tx_time <= report_tx_time_q;
    prof_turnaround <= report_turnaround_q;
  end

  // A pass is 816 reads in a row
  // Upper clock gate
  // The unit is busy while any pass, step, write or report stage holds work,
  // and in the cycle after an occasion is offered, which the step generator
  // takes only once the gate is open.
  logic upper_busy_next;

  assign upper_busy_next = occ_valid | reading_q | prepared_q | param_busy | param_high_load_q
    | valid_1_q | valid_2_q | first_1_q | last_1_q | last_2_q | last_3_q | last_4_q
    | (|group_phase_start) | (|group_pass_load) | (|group_phase_valid) | (|group_acc_valid) | (|group_acc_first)
    | final_pending_q | acc_pending_q | (write_count_q != 4'd0) | head_valid_q | head_done_q | done_stage_q
    | prof_done_pulse | prof_wr_en | ev_profile_wait | bank_release_pulse | port_started_q | report_full_q;

  always_ff @(posedge clk) begin
    upper_busy_q <= upper_busy_next | !rst_n;
  end

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_busy_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    commit | param_begin | param_busy | valid_2_q | writing | head_valid_q | handshake | done_stage_q
    | param_shift | (|group_phase_start) | (|group_pass_load) | (|group_phase_valid) | (|group_acc_valid)
    | final_load |-> upper_busy_q);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reading_q && !read_last |=> reading_q && (position_q == $past(position_q) + 10'd1));

  // The lanes take their parameters only after the generator has finished
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_first || first_1_q |-> !param_shift);

  // A finished accumulation is never overwritten before it reaches the chain
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (last_4_q || acc_pending_q) && !final_load |-> !group_acc_valid[0]);

  // Estimates fit the 14 bits that the lanes take
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    valid_2_q |-> (est_word[15:13] == {3{est_word[13]}}) && (est_word[31:29] == {3{est_word[29]}}));

  // The first write of an occasion follows the release of the previous profile
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    writing && write_first_q |-> !profile_busy_q);

endmodule
