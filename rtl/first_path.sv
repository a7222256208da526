// First-path detector: noise floor, threshold, earliest tap, interpolation and phase
//
// A detection reads the profile twice: once to sum the powers for the noise
// floor, and once to find the earliest hypothesis whose combined power
// exceeds the threshold and is no sidelobe of a later tap. The floor divide
// and the threshold product run bit-serially between the two reads. The
// entries at the found tap and its successor are then read again for the
// CORDIC and the parabola, the profile is released, and the fraction is
// divided out while the CORDIC finishes.
module first_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        prof_done_pulse,
  input  logic [6:0]  prof_peer,
  input  logic [3:0]  prof_tag,
  input  logic [7:0]  prof_hyps,
  input  logic [31:0] prof_rx_time,
  input  logic [31:0] prof_tx_time,
  input  logic [31:0] prof_turnaround,
  output logic        prof_release_pulse,

  output logic        prof_rd_en,
  output logic [7:0]  prof_rd_addr,
  input  logic [31:0] prof_rd_data,

  input  logic [7:0]  cfg_factor,

  output logic        det_valid,
  input  logic        det_ready,
  output logic [6:0]  det_peer,
  output logic [3:0]  det_tag,
  output logic [31:0] det_rx_time,
  output logic [31:0] det_tx_time,
  output logic [31:0] det_turnaround,
  output logic        det_found,
  output logic [15:0] det_delay,
  output logic [15:0] det_phase0,
  output logic [15:0] det_phase1,
  output logic        det_antenna
);

  typedef enum logic [2:0] {
    IDLE,
    FLOOR,
    DIVIDE,
    SCALE,
    SCAN,
    NEAR,
    INTERPOLATE,
    REPORT
  } state_t;

  typedef enum logic [1:0] {
    READ_FLOOR,
    READ_SCAN,
    READ_NEAR
  } read_kind_t;

  // Sum with the carries by parallel prefix
  // Synthesis builds a plain sum as a ripple chain wherever its own estimate
  // allows it, and the placed wires then exceed the period; the prefix keeps
  // every carry at six levels. Bit 40 is the carry out.
  function automatic logic [40:0] prefix_sum(input logic [39:0] a, input logic [39:0] b, input logic carry);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] group_generate;
    logic [39:0] group_propagate;
    int          low;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry);
    for (int level = 0; level < 6; level++) begin
      for (int position = 0; position < 40; position++) begin
        if (((position >> level) & 1) == 1) begin
          low = ((position >> level) << level) - 1;
          group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[low]);
          group_propagate[position] = group_propagate[position] & group_propagate[low];
        end
      end
    end
    return {group_generate[39], propagate_bits ^ {group_generate[38:0], carry}};
  endfunction

  // a >= b, unsigned
  function automatic logic at_least(input logic [39:0] a, input logic [39:0] b);
    logic [40:0] difference;
    difference = prefix_sum(a, ~b, 1'b1);
    return difference[40];
  endfunction

  state_t     state_q;
  logic       pending_q;
  logic [7:0] hyps_q;
  logic [7:0] factor_q;
  logic [5:0] step_q;
  logic       start;

  assign start = (state_q == IDLE) && pending_q && !det_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (prof_done_pulse) begin
      pending_q <= 1'b1;
    end else if (start) begin
      pending_q <= 1'b0;
    end
  end

  // Descriptor of the detection
  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    det_peer <= prof_peer;
    det_tag <= prof_tag;
    det_rx_time <= prof_rx_time;
    det_tx_time <= prof_tx_time;
    det_turnaround <= prof_turnaround;
    hyps_q <= prof_hyps;
  end

  // Detection registers, clocked only while a detection runs
  // The result waits in REPORT with the gate closed. The reads have drained
  // by then, and the result fields were loaded on the way in.
  logic work_clk;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (((state_q != IDLE) & (state_q != REPORT)) | start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // Profile reads
  // Read data returns two cycles after the read and is registered here, so
  // an entry's squares are ready in carry-save form at stage 4, merged to
  // one sum and carry at stage 5 and summed at stage 6, and its pair power is
  // ready at stage 7.
  typedef struct packed {
    read_kind_t kind;
    logic       odd;
    logic       after;
  } read_tag_t;

  logic       read_issue;
  logic [8:0] read_left_q;
  logic [7:0] read_next_q;
  logic       found_q;
  logic [6:0] peak_hyp_q;
  logic       read_drained;
  logic       reads_done;
  logic [6:1] read_valid_q;
  read_tag_t  read_tag_q [7];
  read_tag_t  issue_tag;
  logic       pair_valid_q;

  assign read_issue = (read_left_q != 9'd0) && !((state_q == SCAN) && found_q);
  assign read_drained = !prof_rd_en && (read_valid_q == 6'd0) && !pair_valid_q;
  assign reads_done = ((read_left_q == 9'd0) || ((state_q == SCAN) && found_q)) && read_drained;

  always_comb begin
    case (state_q)
      FLOOR: issue_tag.kind = READ_FLOOR;
      SCAN: issue_tag.kind = READ_SCAN;
      default: issue_tag.kind = READ_NEAR;
    endcase
    issue_tag.odd = read_next_q[0];
    issue_tag.after = read_next_q[7:1] != peak_hyp_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_rd_en <= 1'b0;
      read_valid_q <= 6'd0;
    end else begin
      prof_rd_en <= read_issue;
      read_valid_q <= {read_valid_q[5:1], prof_rd_en};
    end
  end

  always_ff @(posedge work_clk) begin
    if (read_issue) begin
      prof_rd_addr <= read_next_q;
      read_tag_q[0] <= issue_tag;
    end
    for (int stage = 1; stage < 7; stage++) begin
      read_tag_q[stage] <= read_tag_q[stage-1];
    end
  end

  // Entry and its power
  // Each square is reduced to a sum and a carry word at stage 4, both pairs
  // are merged into one at stage 5 and summed at stage 6. With c the ones'
  // complement of a negative component, its square is c^2 + 2c + 1, so the
  // rows need no negation.
  logic               entry_clk;
  logic               square_clk;
  logic               merge_clk;
  logic               power_clk;
  logic [31:0]        entry_word_q;
  logic signed [15:0] entry_inphase;
  logic signed [15:0] entry_quadrature;
  logic [31:0]        square_sum_q [2];
  logic [31:0]        square_carry_q [2];
  logic [31:0]        merge_sum;
  logic [31:0]        merge_carry;
  logic [31:0]        power_sum_q;
  logic [31:0]        power_carry_q;
  logic [40:0]        power_total;
  logic [31:0]        power_q;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_valid_q[2] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (read_valid_q[3] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (read_valid_q[4] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (read_valid_q[5] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_word_q <= prof_rd_data;
  end

  assign entry_inphase = entry_word_q[15:0];
  assign entry_quadrature = entry_word_q[31:16];

  // Squares of I and Q, 9 rows to 2 in 4 levels
  // Row r holds c[r] at 2r and c[r] c[k] at r + k + 1 for k > r, which is
  // c^2 with each cross product counted once at twice its weight. Rows r
  // and r + 8 share no column and are merged.
  localparam int TREE_ROWS [5] = '{9, 6, 4, 3, 2};

  for (genvar component = 0; component < 2; component++) begin : g_square
    logic        negative;
    logic [14:0] magnitude;

    assign negative = entry_word_q[16 * component + 15];
    assign magnitude = negative ? ~entry_word_q[16 * component +: 15] : entry_word_q[16 * component +: 15];

    for (genvar level = 0; level < 5; level++) begin : g_tree
      logic [31:0] rows [TREE_ROWS[level]];

      if (level == 0) begin : g_rows
        for (genvar row = 0; row < 8; row++) begin : g_row
          logic [31:0] low_part;
          logic [31:0] high_part;

          assign low_part = magnitude[row] ? (((32'(magnitude) >> (row + 1)) << (2 * row + 2)) | (32'd1 << (2 * row))) : 32'd0;
          if (row < 7) begin : g_merged
            assign high_part = magnitude[row + 8] ? (((32'(magnitude) >> (row + 9)) << (2 * row + 18)) | (32'd1 << (2 * row + 16))) : 32'd0;
          end else begin : g_single
            assign high_part = 32'd0;
          end
          assign rows[row] = low_part | high_part;
        end
        assign rows[8] = negative ? {16'd0, magnitude, 1'b1} : 32'd0;
      end else begin : g_reduce
        for (genvar group = 0; group < TREE_ROWS[level - 1] / 3; group++) begin : g_group
          logic [31:0] row_a;
          logic [31:0] row_b;
          logic [31:0] row_c;

          assign row_a = g_tree[level - 1].rows[3 * group];
          assign row_b = g_tree[level - 1].rows[3 * group + 1];
          assign row_c = g_tree[level - 1].rows[3 * group + 2];
          assign rows[2 * group] = row_a ^ row_b ^ row_c;
          assign rows[2 * group + 1] = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
        end
        for (genvar left = 0; left < TREE_ROWS[level - 1] % 3; left++) begin : g_left
          assign rows[2 * (TREE_ROWS[level - 1] / 3) + left] = g_tree[level - 1].rows[3 * (TREE_ROWS[level - 1] / 3) + left];
        end
      end
    end

    always_ff @(posedge square_clk) begin
      square_sum_q[component] <= g_tree[4].rows[0];
      square_carry_q[component] <= g_tree[4].rows[1];
    end
  end

  // Both squares, 4 words to 2, then the sum
  assign merge_sum = square_sum_q[0] ^ square_carry_q[0] ^ square_sum_q[1];
  assign merge_carry = ((square_sum_q[0] & square_carry_q[0]) | (square_sum_q[0] & square_sum_q[1]) |
                        (square_carry_q[0] & square_sum_q[1])) << 1;

  always_ff @(posedge merge_clk) begin
    power_sum_q <= merge_sum ^ merge_carry ^ square_carry_q[1];
    power_carry_q <= ((merge_sum & merge_carry) | (merge_sum & square_carry_q[1]) | (merge_carry & square_carry_q[1])) << 1;
  end

  assign power_total = prefix_sum(40'(power_sum_q), 40'(power_carry_q), 1'b0);

  always_ff @(posedge power_clk) begin
    power_q <= power_total[31:0];
  end

  // Sum of powers, then floor and threshold in place
  // The threshold product runs from the low factor bit up, so the sum keeps
  // one adder with a choice of addend.
  logic [39:0] acc_q;
  logic [39:0] floor_q;
  logic [7:0]  floor_remainder_q;
  logic [8:0]  floor_partial;
  logic        floor_bit;
  logic        floor_add_q;
  logic        scaling_q;
  logic [39:0] addend;
  logic [40:0] acc_sum;
  logic [35:0] threshold;

  assign floor_partial = {floor_remainder_q, acc_q[39]};
  assign floor_bit = floor_partial >= {1'b0, hyps_q};
  assign addend = scaling_q ? (factor_q[0] ? floor_q : 40'd0) : 40'(power_q);
  assign acc_sum = prefix_sum(acc_q, addend, 1'b0);
  assign threshold = acc_q[39:4];

  always_ff @(posedge work_clk) begin
    floor_add_q <= read_valid_q[5] && (read_tag_q[5].kind == READ_FLOOR);
  end

  // SCALE as a flag of its own, which selects the addend without a decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaling_q <= 1'b0;
    end else begin
      scaling_q <= ((state_q == DIVIDE) && (step_q == 6'd1)) || ((state_q == SCALE) && (step_q != 6'd1));
    end
  end

  always_ff @(posedge work_clk) begin
    if (start) begin
      acc_q <= 40'd0;
    end else if (floor_add_q || scaling_q) begin
      acc_q <= acc_sum[39:0];
    end else if (state_q == DIVIDE) begin
      acc_q <= acc_q << 1;
    end
  end

  always_ff @(posedge work_clk) begin
    if (start) begin
      factor_q <= cfg_factor;
    end else if (scaling_q) begin
      factor_q <= factor_q >> 1;
    end
  end

  always_ff @(posedge work_clk) begin
    if (state_q == FLOOR) begin
      floor_remainder_q <= 8'd0;
    end else if (state_q == DIVIDE) begin
      floor_remainder_q <= floor_bit ? 8'(floor_partial - {1'b0, hyps_q}) : floor_partial[7:0];
      floor_q <= {floor_q[38:0], floor_bit};
    end else if (scaling_q) begin
      floor_q <= floor_q << 1;
    end
  end

  // Scan for the first tap above the threshold
  // The pair power is registered before it is compared, and so is the
  // choice of the antenna with the larger power, P(h, 1) > P(h, 0).
  // A tap above the threshold is taken only once the next two are known and
  // neither exceeds four times its power, so a sidelobe before a stronger
  // path is passed over. Two empty steps after the last pair settle the
  // last two taps against W(h) = 0 beyond H.
  logic [31:0] power_even_q;
  logic [40:0] pair_sum;
  logic [32:0] pair_power_q;
  logic        pair_odd_larger_q;
  read_kind_t  pair_kind_q;
  logic        pair_after_q;
  logic [6:0]  scan_hyp_q;
  logic        antenna_q;
  logic        pair_scan;
  logic        pair_after;
  logic        above;
  logic        scan_setup;
  logic [1:0]  flush_left_q;
  logic        scan_flush;
  logic        scan_step;
  logic [32:0] scan_power;
  logic [32:0] next_power_q;
  logic [32:0] candidate_power_q;
  logic        next_above_q;
  logic        next_larger_q;
  logic        candidate_q;
  logic        candidate_larger_q;
  logic        confirm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= read_valid_q[6] && read_tag_q[6].odd;
    end
  end

  assign pair_sum = prefix_sum(40'(power_even_q), 40'(power_q), 1'b0);

  always_ff @(posedge work_clk) begin
    if (read_valid_q[6] && read_tag_q[6].odd) begin
      pair_power_q <= pair_sum[32:0];
      pair_odd_larger_q <= !at_least(40'(power_even_q), 40'(power_q));
      pair_kind_q <= read_tag_q[6].kind;
      pair_after_q <= read_tag_q[6].after;
    end else if (read_valid_q[6]) begin
      power_even_q <= power_q;
    end
  end

  assign pair_scan = pair_valid_q && (pair_kind_q == READ_SCAN) && !found_q;
  assign scan_flush = (state_q == SCAN) && (read_left_q == 9'd0) && read_drained && !found_q && (flush_left_q != 2'd0);
  assign scan_step = pair_scan || scan_flush;
  assign scan_power = scan_flush ? 33'd0 : pair_power_q;
  assign pair_after = pair_valid_q && (pair_kind_q == READ_NEAR) && pair_after_q;
  assign above = !at_least(40'(threshold), 40'(scan_power));
  assign confirm = scan_step && candidate_q && at_least(40'({candidate_power_q, 2'b00}), 40'(scan_power));
  assign scan_setup = (state_q == SCALE) && (step_q == 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else if (scan_setup) begin
      found_q <= 1'b0;
    end else if (confirm) begin
      found_q <= 1'b1;
    end
  end

  always_ff @(posedge work_clk) begin
    if (scan_setup) begin
      scan_hyp_q <= 7'd0;
      flush_left_q <= 2'd2;
      next_power_q <= 33'd0;
      next_above_q <= 1'b0;
      candidate_power_q <= 33'd0;
      candidate_q <= 1'b0;
    end else if (scan_step) begin
      scan_hyp_q <= scan_hyp_q + 7'd1;
      if (scan_flush) begin
        flush_left_q <= flush_left_q - 2'd1;
      end
      next_power_q <= scan_power;
      next_above_q <= above;
      next_larger_q <= pair_odd_larger_q;
      candidate_power_q <= next_power_q;
      candidate_q <= next_above_q && at_least(40'({next_power_q, 2'b00}), 40'(scan_power));
      candidate_larger_q <= next_larger_q;
      if (confirm) begin
        peak_hyp_q <= scan_hyp_q - 7'd2;
        antenna_q <= candidate_larger_q;
      end
    end
  end

  // Parabola through the neighbours
  // The divide runs in place: w_after_q turns into the remainder and
  // w_peak_q into the divisor. |N| >= D holds exactly when the larger
  // neighbour reaches W(h0), which also covers D <= 0, so the clamp needs
  // no chained sums. D takes two steps, 2 W(h0) - Wm and then less Wp.
  logic [32:0] w_before_q;
  logic [34:0] w_after_q;
  logic [33:0] w_peak_q;
  logic        peak_setup;
  logic        fraction_setup;
  logic        fraction_step;
  logic        after_larger;
  logic [40:0] after_less_before;
  logic [40:0] before_less_after;
  logic [32:0] numerator_magnitude;
  logic [40:0] peak_less_before;
  logic [40:0] denominator;
  logic [39:0] divisor_term;
  logic [40:0] remainder_next;
  logic        quotient_bit;
  logic        numerator_negative_q;
  logic        numerator_zero_q;
  logic        fraction_clamp_q;
  logic [6:0]  quotient_q;

  assign peak_setup = (state_q == INTERPOLATE) && (step_q == 6'd9);
  assign fraction_setup = (state_q == INTERPOLATE) && (step_q == 6'd8);
  assign fraction_step = (state_q == INTERPOLATE) && (step_q < 6'd8) && (step_q != 6'd0);
  assign after_larger = at_least(40'(w_after_q), 40'(w_before_q));
  assign after_less_before = prefix_sum(40'(w_after_q), ~40'(w_before_q), 1'b1);
  assign before_less_after = prefix_sum(40'(w_before_q), ~40'(w_after_q), 1'b1);
  assign numerator_magnitude = after_larger ? after_less_before[32:0] : before_less_after[32:0];
  assign peak_less_before = prefix_sum({6'd0, w_peak_q[32:0], 1'b0}, ~40'(w_before_q), 1'b1);
  assign denominator = prefix_sum(40'(w_peak_q), ~40'(w_after_q), 1'b1);

  // Non-restoring steps: the remainder r turns into 2r - D while r >= 0 and
  // into 2r + D otherwise, so no step waits for a compare. Its sign after
  // each step is the inverse of the restoring quotient bit.
  assign divisor_term = w_after_q[34] ? 40'(w_peak_q) : ~40'(w_peak_q);
  assign remainder_next = prefix_sum(40'(signed'({w_after_q, 1'b0})), divisor_term, !w_after_q[34]);
  assign quotient_bit = !remainder_next[39];

  always_ff @(posedge work_clk) begin
    if (scan_setup) begin
      w_before_q <= 33'd0;
      w_after_q <= 35'd0;
    end else if (confirm) begin
      w_peak_q <= 34'(candidate_power_q);
    end else if (scan_step) begin
      w_before_q <= candidate_power_q;
    end else if (pair_after) begin
      w_after_q <= 35'(pair_power_q);
    end else if (peak_setup) begin
      w_peak_q <= peak_less_before[33:0];
    end else if (fraction_setup) begin
      w_after_q <= 35'(numerator_magnitude);
      w_peak_q <= denominator[33:0];
    end else if (fraction_step) begin
      w_after_q <= remainder_next[34:0];
    end
  end

  always_ff @(posedge work_clk) begin
    if (peak_setup) begin
      numerator_negative_q <= !after_larger;
      numerator_zero_q <= w_after_q == 35'(w_before_q);
      fraction_clamp_q <= after_larger ? at_least(40'(w_after_q), 40'(w_peak_q)) : at_least(40'(w_before_q), 40'(w_peak_q));
      quotient_q <= 7'd0;
    end else if (fraction_step) begin
      quotient_q <= {quotient_q[5:0], quotient_bit};
    end
  end

  // Phase of both antennas at the tap
  logic        cordic_valid;
  logic        phase_valid;
  logic [15:0] phase;
  logic        phase_count_q;
  logic        phases_done_q;

  assign cordic_valid = read_valid_q[3] && (read_tag_q[3].kind == READ_NEAR) && !read_tag_q[3].after;

  cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cordic_valid),
    .in_i      (entry_word_q[15:0]),
    .in_q      (entry_word_q[31:16]),
    .out_valid (phase_valid),
    .out_phase (phase)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_count_q <= 1'b0;
      phases_done_q <= 1'b0;
    end else if (start) begin
      phase_count_q <= 1'b0;
      phases_done_q <= 1'b0;
    end else if (phase_valid) begin
      phase_count_q <= 1'b1;
      phases_done_q <= phase_count_q;
    end
  end

  // Sequence
  logic finish;
  logic missed;

  assign finish = (state_q == INTERPOLATE) && (step_q == 6'd0) && phases_done_q;
  assign missed = (state_q == SCAN) && reads_done && !found_q && (flush_left_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= 6'd0;
      read_left_q <= 9'd0;
      prof_release_pulse <= 1'b0;
    end else begin
      prof_release_pulse <= 1'b0;
      if (read_issue) begin
        read_left_q <= read_left_q - 9'd1;
      end
      if (step_q != 6'd0) begin
        step_q <= step_q - 6'd1;
      end
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= FLOOR;
            read_left_q <= {prof_hyps, 1'b0};
          end
        end
        FLOOR: begin
          if (reads_done) begin
            state_q <= DIVIDE;
            step_q <= 6'd40;
          end
        end
        DIVIDE: begin
          if (step_q == 6'd1) begin
            state_q <= SCALE;
            step_q <= 6'd8;
          end
        end
        SCALE: begin
          if (step_q == 6'd1) begin
            state_q <= SCAN;
            read_left_q <= {hyps_q, 1'b0};
          end
        end
        SCAN: begin
          if (reads_done && found_q) begin
            state_q <= NEAR;
            read_left_q <= (({1'b0, peak_hyp_q} + 8'd1) < hyps_q) ? 9'd4 : 9'd2;
          end else if (reads_done && (flush_left_q == 2'd0)) begin
            prof_release_pulse <= 1'b1;
            state_q <= REPORT;
          end
        end
        NEAR: begin
          if (reads_done) begin
            prof_release_pulse <= 1'b1;
            state_q <= INTERPOLATE;
            step_q <= 6'd9;
          end
        end
        INTERPOLATE: begin
          if (finish) begin
            state_q <= REPORT;
          end
        end
        default: begin
          if (det_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge work_clk) begin
    if (start) begin
      read_next_q <= 8'd0;
    end else if (scan_setup) begin
      read_next_q <= 8'd0;
    end else if ((state_q == SCAN) && reads_done) begin
      read_next_q <= {peak_hyp_q, 1'b0};
    end else if (read_issue) begin
      read_next_q <= read_next_q + 8'd1;
    end
  end

  // Detection
  logic [7:0]  fraction;
  logic [15:0] delay;

  assign fraction = fraction_clamp_q ? (numerator_zero_q ? 8'd0 : 8'd128) : {1'b0, quotient_q};
  assign delay = {1'b0, peak_hyp_q, 8'd0} + (numerator_negative_q ? -16'(fraction) : 16'(fraction));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else if (finish || missed) begin
      det_valid <= 1'b1;
    end else if (det_ready) begin
      det_valid <= 1'b0;
    end
  end

  always_ff @(posedge work_clk) begin
    if (finish || missed) begin
      det_found <= finish;
      det_delay <= finish ? delay : 16'd0;
      det_antenna <= finish && antenna_q;
    end
  end

  always_ff @(posedge work_clk) begin
    if (missed) begin
      det_phase0 <= 16'd0;
      det_phase1 <= 16'd0;
    end else if (phase_valid && !phase_count_q) begin
      det_phase0 <= phase;
    end else if (phase_valid) begin
      det_phase1 <= phase;
    end
  end

  // A detection holds its fields until it is taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    det_valid && !det_ready |=> det_valid && $stable(det_delay) && $stable(det_phase0) && $stable(det_phase1) && $stable(det_found));

  // A profile is never done while the previous one waits for its detection
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    prof_done_pulse |-> !pending_q);

  // No profile read after the release
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    prof_release_pulse |-> !prof_rd_en && read_left_q == 9'd0);

  // The SCALE flag follows the state
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    scaling_q == (state_q == SCALE));

endmodule
