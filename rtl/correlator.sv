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
  localparam logic [9:0] PARAM_POSITION = 10'(816 - LANES - 4);
  localparam logic [7:0] LANE_COUNT = 8'(LANES);
  localparam int GROUP_LANES = 4;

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
  // later than that starts after a gap of a few cycles.
  logic        commit_bank_q;
  logic [7:0]  commit_hyps_q;
  logic [4:0]  commit_shift_q;
  logic [19:0] hyp_step_q;
  logic [19:0] hyp_base_q;
  logic        port_started_q;
  logic [3:0]  param_count_q;
  logic [19:0] param_step_q;

  logic        param_window;
  logic        param_begin;
  logic        commit;
  logic        param_shift;

  assign param_window = !reading_q || (position_q >= PARAM_POSITION);
  assign param_begin = !prepared_q && (param_count_q == 4'd0) && param_window && (!next_occasion || (occ_valid && !port_started_q));
  assign commit = param_begin && next_occasion;
  assign param_shift = param_count_q != 4'd0;

  logic commit_clk;

  clock_gate u_commit_gate (
    .clk         (clk),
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

  logic param_clk;

  clock_gate u_param_gate (
    .clk         (clk),
    .enable      (param_begin | param_shift | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (commit) begin
      param_step_q <= cfg_hyp_base;
    end else if (param_begin && next_antenna) begin
      param_step_q <= hyp_base_q;
    end else if (param_shift) begin
      param_step_q <= param_step_q + hyp_step_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_count_q <= 4'd0;
      prepared_q <= 1'b0;
    end else begin
      if (param_begin) begin
        param_count_q <= 4'(LANES);
      end else if (param_shift) begin
        param_count_q <= param_count_q - 4'd1;
      end

      if (start_pass) begin
        prepared_q <= 1'b0;
      end else if (param_count_q == 4'd1) begin
        prepared_q <= 1'b1;
      end
    end
  end

  // Start phase (-815 * step) mod 2^21 without its bit 0
  logic [19:0] param_start_phase;

  assign param_start_phase = 20'((21'd0 - 21'(param_step_q) * 21'd815) >> 1);

  // Pass sequence
  logic       final_pending_q;
  logic [3:0] write_count_q;

  assign continue_pass = read_last && prepared_q && (write_count_q == 4'd0);
  assign start_pass = continue_pass || (!reading_q && prepared_q && !final_pending_q);

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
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
  // estimate into the group registers, stage 3 multiplies, stage 4 accumulates.
  logic valid_1_q;
  logic valid_2_q;
  logic valid_3_q;
  logic first_1_q;
  logic first_2_q;
  logic first_3_q;
  logic last_1_q;
  logic last_2_q;
  logic last_3_q;
  logic last_4_q;
  logic last_5_q;
  logic antenna_1_q;
  logic antenna_2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      first_1_q <= 1'b0;
      first_2_q <= 1'b0;
      first_3_q <= 1'b0;
      last_1_q <= 1'b0;
      last_2_q <= 1'b0;
      last_3_q <= 1'b0;
      last_4_q <= 1'b0;
      last_5_q <= 1'b0;
    end else begin
      valid_1_q <= reading_q;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      first_1_q <= read_first;
      first_2_q <= first_1_q;
      first_3_q <= first_2_q;
      last_1_q <= read_last;
      last_2_q <= last_1_q;
      last_3_q <= last_2_q;
      last_4_q <= last_3_q;
      last_5_q <= last_4_q;
    end
  end

  always_ff @(posedge clk) begin
    antenna_1_q <= pass_antenna_q;
    antenna_2_q <= antenna_1_q;
  end

  // Estimate broadcast and lane controls, registered again at each lane group
  // Estimates lie within -4096 to 4096, so the lanes take 14 bits of each.
  logic [31:0] est_word;

  assign est_word = antenna_2_q ? est_rd_data[63:32] : est_rd_data[31:0];

  logic [1:0][13:0] group_est_i;
  logic [1:0][13:0] group_est_q;
  logic [1:0]       group_pass_load;
  logic [1:0]       group_phase_valid;
  logic [1:0]       group_product_valid;
  logic [1:0]       group_acc_valid;
  logic [1:0]       group_acc_first;

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic group_clk;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (valid_2_q | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_est_i[group] <= est_word[13:0];
      group_est_q[group] <= est_word[29:16];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_pass_load[group] <= 1'b0;
        group_phase_valid[group] <= 1'b0;
        group_product_valid[group] <= 1'b0;
        group_acc_valid[group] <= 1'b0;
        group_acc_first[group] <= 1'b0;
      end else begin
        group_pass_load[group] <= read_first;
        group_phase_valid[group] <= valid_1_q;
        group_product_valid[group] <= valid_2_q;
        group_acc_valid[group] <= valid_3_q;
        group_acc_first[group] <= first_3_q;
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
  assign final_load = (last_5_q || acc_pending_q) && (write_count_q == 4'd0);

  always_ff @(posedge clk) begin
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
      end else if (last_5_q) begin
        acc_pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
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
  logic       done_stage_q;

  assign writing = (write_count_q != 4'd0) && !(write_first_q && profile_busy_q);
  assign write_wait = (write_count_q != 4'd0) && write_first_q && profile_busy_q && !wait_noted_q;
  assign done_event = writing && write_last_q && (write_count_q == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count_q <= 4'd0;
      write_first_q <= 1'b0;
      write_last_q <= 1'b0;
      wait_noted_q <= 1'b0;
      profile_busy_q <= 1'b0;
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

      if (done_stage_q) begin
        profile_busy_q <= 1'b1;
      end else if (prof_release_pulse) begin
        profile_busy_q <= 1'b0;
      end

      done_stage_q <= done_event;
      prof_done_pulse <= done_stage_q;
      ev_profile_wait <= write_wait;
    end
  end

  always_ff @(posedge clk) begin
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
  logic [LANES:0][19:0] chain_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES:0][35:0] chain_result_i;
  logic [LANES:0][35:0] chain_result_q;

  assign chain_step[LANES] = param_step_q;
  assign chain_start[LANES] = param_start_phase;
  assign chain_result_i[LANES] = 36'd0;
  assign chain_result_q[LANES] = 36'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = (lane < GROUP_LANES) ? 0 : 1;

    corr_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .param_shift    (param_shift),
      .param_step_in  (chain_step[lane+1]),
      .param_start_in (chain_start[lane+1]),
      .param_step     (chain_step[lane]),
      .param_start    (chain_start[lane]),
      .pass_load      (group_pass_load[GROUP]),
      .phase_valid    (group_phase_valid[GROUP]),
      .product_valid  (group_product_valid[GROUP]),
      .acc_valid      (group_acc_valid[GROUP]),
      .acc_first      (group_acc_first[GROUP]),
      .est_i          (group_est_i[GROUP]),
      .est_q          (group_est_q[GROUP]),
      .result_load    (final_load),
      .result_shift   (writing),
      .result_i_in    (chain_result_i[lane+1]),
      .result_q_in    (chain_result_q[lane+1]),
      .result_i       (chain_result_i[lane]),
      .result_q       (chain_result_q[lane])
    );
  end

  // Round and saturate the head of the chain
  logic [1:0][35:0] head;
  logic [1:0][15:0] head_rounded;
  logic signed [36:0] round_half;

  assign head[0] = chain_result_i[0];
  assign head[1] = chain_result_q[0];
  assign round_half = (write_shift_q == 5'd0) ? 37'sd0 : 37'sd1 <<< (write_shift_q - 5'd1);

  for (genvar part = 0; part < 2; part++) begin : g_round
    logic signed [36:0] rounded;

    assign rounded = (37'(signed'(head[part])) + round_half) >>> write_shift_q;

    always_comb begin
      if (rounded > 37'sd32767) begin
        head_rounded[part] = 16'h7fff;
      end else if (rounded < -37'sd32768) begin
        head_rounded[part] = 16'h8000;
      end else begin
        head_rounded[part] = rounded[15:0];
      end
    end
  end

  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (writing | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    prof_wr_addr <= write_addr_q;
    prof_wr_data <= {head_rounded[1], head_rounded[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_wr_en <= 1'b0;
    end else begin
      prof_wr_en <= writing;
    end
  end

  // Occasion fields, taken when the previous profile is handed on
  logic handshake;
  logic report_full_q;

  assign occ_ready = port_started_q && (!report_full_q || done_stage_q);
  assign handshake = occ_valid && occ_ready;

  always_ff @(posedge clk) begin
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
    .clk         (clk),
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
    .clk         (clk),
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reading_q && !read_last |=> reading_q && (position_q == $past(position_q) + 10'd1));

  // The lanes take their parameters only after the generator has finished
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    first_1_q |-> !param_shift);

  // A finished accumulation is never overwritten before it reaches the chain
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (last_5_q || acc_pending_q) && !final_load |-> !group_acc_valid[0]);

  // Estimates fit the 14 bits that the lanes take
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    valid_2_q |-> (est_word[15:13] == {3{est_word[13]}}) && (est_word[31:29] == {3{est_word[29]}}));

  // The first write of an occasion follows the release of the previous profile
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    writing && write_first_q |-> !profile_busy_q);

endmodule
