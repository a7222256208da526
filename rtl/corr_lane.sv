// One correlator lane: steering phase, sine and cosine, complex multiply-accumulate
//
// The lane correlates the broadcast estimates of a pass against its own
// hypothesis. Its phase accumulator starts each pass at the value that the
// correlator shifted into the parameter chain during the previous pass, so
// passes abut. The accumulators are loaded into the result registers when a
// pass ends; these form a chain toward lane 0, where the writes leave.
module corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               param_shift,
  input  logic [19:0]        param_step_in,
  input  logic [21:0]        param_start_in,
  output logic [19:0]        param_step,
  output logic [21:0]        param_start,

  input  logic               phase_start,
  input  logic               pass_load,
  input  logic               phase_valid,
  input  logic               acc_valid,
  input  logic               acc_first,
  input  logic [21:0]        est_i_digits,
  input  logic [21:0]        est_q_digits,
  input  logic [30:0]        round_half,

  input  logic               result_load,
  input  logic               result_shift,
  input  logic [37:0]        result_i_in,
  input  logic [37:0]        result_q_in,
  output logic [37:0]        result_i,
  output logic [37:0]        result_q
);

  // Clock gates
  logic param_clk;
  logic step_clk;
  logic pipe_clk;
  logic acc_clk;
  logic result_clk;

  clock_gate u_param_gate (
    .clk         (clk),
    .enable      (param_shift | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (phase_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (phase_start | pass_load | phase_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | result_shift | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Parameters of the next pass
  always_ff @(posedge param_clk) begin
    param_step <= param_step_in;
    param_start <= param_start_in;
  end

  // Phase accumulator
  // Bit 0 of the 21-bit phase never changes within a pass and never reaches
  // the table index, so only bits 20:1 are kept and the step is added as is.
  // The phase is added in two halves of 10 bits. The low half runs one cycle
  // ahead of the high half and hands its carry over in a register, so the
  // low half is loaded one cycle before the high half. The start phase comes
  // as two halves with two carries: bit 10 from the low half into the high
  // half, bit 11 into bit 5 of the high half.
  logic [19:0] step;
  logic [9:0]  phase_low;
  logic        phase_carry;
  logic [9:0]  phase_high;
  logic [10:0] phase_low_sum;
  logic [9:0]  phase_high_base;
  logic [9:0]  phase_high_step;
  logic [9:0]  phase_high_sum;

  always_ff @(posedge step_clk) begin
    step <= param_step;
  end

  assign phase_low_sum = 11'(phase_low) + 11'(step[9:0]);
  assign phase_high_base = pass_load ? param_start[21:12] : phase_high;
  assign phase_high_step = pass_load ? 10'(param_start[11]) << 5 : step[19:10];
  assign phase_high_sum = phase_high_base + phase_high_step + 10'(phase_carry);

  always_ff @(posedge pipe_clk) begin
    if (phase_start) begin
      phase_low <= param_start[9:0];
      phase_carry <= param_start[10];
    end else begin
      phase_low <= phase_low_sum[9:0];
      phase_carry <= phase_low_sum[10];
    end
    phase_high <= phase_high_sum;
  end

  // Quarter-wave lookups
  // T[j] and T[255 - j] are looked up as the entries below and above 128, so
  // each table instance holds only half of the quarter wave.
  logic [1:0]  quadrant;
  logic [7:0]  fine;
  logic [6:0]  octant_index;
  logic        swap;
  logic [10:0] near_value;
  logic [10:0] far_value;
  logic [10:0] cos_value;
  logic [10:0] sin_value;

  assign quadrant = phase_high[9:8];
  assign fine = phase_high[7:0];
  assign octant_index = fine[6:0] ^ {7{fine[7]}};
  assign swap = quadrant[0] ^ fine[7];

  sine_table u_near_table (
    .index ({1'b0, octant_index}),
    .value (near_value)
  );

  sine_table u_far_table (
    .index ({1'b1, ~octant_index}),
    .value (far_value)
  );

  assign cos_value = swap ? far_value : near_value;
  assign sin_value = swap ? near_value : far_value;

  // The magnitudes are kept with their sign applied to every bit, as the
  // complement of the magnitude when the sign is negative
  logic        cos_sign;
  logic        sin_sign;
  logic [10:0] cos_word;
  logic [10:0] sin_word;
  logic        cos_negative;
  logic        sin_negative;
  logic        acc_first_q;

  assign cos_sign = quadrant[1] ^ quadrant[0];
  assign sin_sign = quadrant[1];

  always_ff @(posedge pipe_clk) begin
    cos_word <= cos_value ^ {11{cos_sign}};
    sin_word <= sin_value ^ {11{sin_sign}};
    cos_negative <= cos_sign;
    sin_negative <= sin_sign;
    acc_first_q <= acc_first;
  end

  // Complex multiply-accumulate in carry-save form
  // The estimates arrive as radix-4 digits, one bit per value: plus one,
  // minus one, plus two and, for the top digit only, minus two. Digit j of a
  // product gives a row of 13 bits at bit 2j, {!n, multiple}, and the bit n
  // at bit 2j, where n tells a negative row, whose multiple is the complement
  // of the magnitude or of its double. Their sum is the signed row plus
  // 2^(12 + 2j), so every row is positive; the start value of the accumulator
  // takes out the offsets of the 816 estimates of a pass and adds the
  // rounding half of the profile write. The accumulator keeps a sum and a
  // carry word, so no carry runs through a cycle.
  // Offsets of one estimate: 2 x 2^12 x (1 + 4 + ... + 4^6)
  localparam logic [35:0] ROW_OFFSET = 36'd44736512;
  localparam logic [35:0] ACC_START = 36'd0 - 36'd816 * ROW_OFFSET;

  // The magnitude words carry the product's sign already, so a digit only
  // picks one of them or its complement.
  function automatic logic row_negative(input logic [21:0] digits, input logic sign, input int digit);
    logic minus_double;
    minus_double = (digit == 6) ? digits[21] : 1'b0;
    return ((digits[7 + digit] | minus_double) & !sign) | ((digits[digit] | digits[14 + digit]) & sign);
  endfunction

  function automatic logic [35:0] row_word(input logic [11:0] single, input logic [11:0] double,
                                           input logic [21:0] digits, input logic sign, input int digit);
    logic [11:0] multiple;
    logic        minus_double;
    minus_double = (digit == 6) ? digits[21] : 1'b0;
    multiple = ({12{digits[digit]}} & single) | ({12{digits[7 + digit]}} & ~single)
             | ({12{digits[14 + digit]}} & double) | ({12{minus_double}} & ~double);
    return 36'({!row_negative(digits, sign, digit), multiple}) << (2 * digit);
  endfunction

  function automatic logic [35:0] save_sum(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [35:0] save_carry(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Magnitude words with the sign of each product: the cosine goes with the
  // same sign into both parts, the sine with opposite signs
  logic        minus_sin;
  logic [11:0] cos_single;
  logic [11:0] cos_double;
  logic [11:0] sin_single;
  logic [11:0] sin_double;

  assign minus_sin = !sin_negative;
  assign cos_single = {cos_negative, cos_word};
  assign cos_double = {cos_word, cos_negative};
  assign sin_single = {sin_negative, sin_word};
  assign sin_double = {sin_word, sin_negative};

  // The carry word's bit 0 is always zero and is not kept
  logic [35:0] acc_i_sum;
  logic [35:1] acc_i_carry;
  logic [35:0] acc_q_sum;
  logic [35:1] acc_q_carry;
  logic [35:0] start_sum;
  logic [35:0] start_carry;

  assign start_sum = ACC_START;
  assign start_carry = 36'(round_half);

  // Rows of both parts: 0 to 6 estimate I digits, 7 to 13 estimate Q digits,
  // then the two words of sign bits
  logic [15:0][35:0] rows_i;
  logic [15:0][35:0] rows_q;
  logic [35:0]       signs_i_first;
  logic [35:0]       signs_i_second;
  logic [35:0]       signs_q_first;
  logic [35:0]       signs_q_second;

  always_comb begin
    signs_i_first = 36'd0;
    signs_i_second = 36'd0;
    signs_q_first = 36'd0;
    signs_q_second = 36'd0;
    for (int digit = 0; digit < 7; digit++) begin
      rows_i[digit] = row_word(cos_single, cos_double, est_i_digits, cos_negative, digit);
      rows_i[digit + 7] = row_word(~sin_single, ~sin_double, est_q_digits, minus_sin, digit);
      rows_q[digit] = row_word(sin_single, sin_double, est_i_digits, sin_negative, digit);
      rows_q[digit + 7] = row_word(cos_single, cos_double, est_q_digits, cos_negative, digit);
      signs_i_first[2 * digit] = row_negative(est_i_digits, cos_negative, digit);
      signs_i_second[2 * digit] = row_negative(est_q_digits, minus_sin, digit);
      signs_q_first[2 * digit] = row_negative(est_i_digits, sin_negative, digit);
      signs_q_second[2 * digit] = row_negative(est_q_digits, cos_negative, digit);
    end
    rows_i[14] = signs_i_first;
    rows_i[15] = signs_i_second;
    rows_q[14] = signs_q_first;
    rows_q[15] = signs_q_second;
  end

  // Carry-save tree, 18 words to 2 in six levels; the accumulator words join
  // at the second level. Above bit 24 only the accumulator words and the
  // carries from below have bits, so the two words travel in separate
  // groups and meet only at the last level.
  logic [1:0][35:0] acc_base_sum;
  logic [1:0][35:0] acc_base_carry;
  logic [1:0][35:0] acc_next_sum;
  logic [1:0][35:0] acc_next_carry;

  assign acc_base_sum[0] = acc_first_q ? start_sum : acc_i_sum;
  assign acc_base_carry[0] = acc_first_q ? start_carry : {acc_i_carry, 1'b0};
  assign acc_base_sum[1] = acc_first_q ? start_sum : acc_q_sum;
  assign acc_base_carry[1] = acc_first_q ? start_carry : {acc_q_carry, 1'b0};

  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [15:0][35:0] rows;
    logic [10:0][35:0] level_1;
    logic [8:0][35:0]  level_2;
    logic [5:0][35:0]  level_3;
    logic [3:0][35:0]  level_4;
    logic [2:0][35:0]  level_5;

    assign rows = (part == 0) ? rows_i : rows_q;

    for (genvar n = 0; n < 5; n++) begin : g_level_1
      assign level_1[2 * n] = save_sum(rows[3 * n], rows[3 * n + 1], rows[3 * n + 2]);
      assign level_1[2 * n + 1] = save_carry(rows[3 * n], rows[3 * n + 1], rows[3 * n + 2]);
    end
    assign level_1[10] = rows[15];

    assign level_2[0] = save_sum(level_1[0], level_1[1], acc_base_sum[part]);
    assign level_2[1] = save_carry(level_1[0], level_1[1], acc_base_sum[part]);
    assign level_2[2] = save_sum(level_1[2], level_1[3], acc_base_carry[part]);
    assign level_2[3] = save_carry(level_1[2], level_1[3], acc_base_carry[part]);
    assign level_2[4] = save_sum(level_1[4], level_1[5], level_1[6]);
    assign level_2[5] = save_carry(level_1[4], level_1[5], level_1[6]);
    assign level_2[6] = save_sum(level_1[7], level_1[8], level_1[9]);
    assign level_2[7] = save_carry(level_1[7], level_1[8], level_1[9]);
    assign level_2[8] = level_1[10];

    assign level_3[0] = save_sum(level_2[0], level_2[4], level_2[5]);
    assign level_3[1] = save_carry(level_2[0], level_2[4], level_2[5]);
    assign level_3[2] = save_sum(level_2[2], level_2[6], level_2[7]);
    assign level_3[3] = save_carry(level_2[2], level_2[6], level_2[7]);
    assign level_3[4] = save_sum(level_2[1], level_2[3], level_2[8]);
    assign level_3[5] = save_carry(level_2[1], level_2[3], level_2[8]);

    assign level_4[0] = save_sum(level_3[0], level_3[4], level_3[5]);
    assign level_4[1] = save_carry(level_3[0], level_3[4], level_3[5]);
    assign level_4[2] = save_sum(level_3[2], level_3[1], level_3[3]);
    assign level_4[3] = save_carry(level_3[2], level_3[1], level_3[3]);

    assign level_5[0] = save_sum(level_4[0], level_4[1], level_4[3]);
    assign level_5[1] = save_carry(level_4[0], level_4[1], level_4[3]);
    assign level_5[2] = level_4[2];

    assign acc_next_sum[part] = save_sum(level_5[0], level_5[1], level_5[2]);
    assign acc_next_carry[part] = save_carry(level_5[0], level_5[1], level_5[2]);
  end

  always_ff @(posedge acc_clk) begin
    acc_i_sum <= acc_next_sum[0];
    acc_i_carry <= acc_next_carry[0][35:1];
    acc_q_sum <= acc_next_sum[1];
    acc_q_carry <= acc_next_carry[1][35:1];
  end

  // Result chain
  // A loaded result adds the two accumulator words in three parts of 12 bits,
  // each with its own carry out, and the head of the chain passes the carries
  // on. The carry out of the top part falls outside the 36 bits.
  function automatic logic [37:0] part_sums(input logic [35:0] sum, input logic [35:0] carry);
    logic [12:0] low;
    logic [12:0] middle;
    logic [11:0] high;
    low = 13'(sum[11:0]) + 13'(carry[11:0]);
    middle = 13'(sum[23:12]) + 13'(carry[23:12]);
    high = sum[35:24] + carry[35:24];
    return {high, middle, low};
  endfunction

  always_ff @(posedge result_clk) begin
    if (result_load) begin
      result_i <= part_sums(acc_i_sum, {acc_i_carry, 1'b0});
      result_q <= part_sums(acc_q_sum, {acc_q_carry, 1'b0});
    end else begin
      result_i <= result_i_in;
      result_q <= result_q_in;
    end
  end

endmodule
