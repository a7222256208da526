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
  input  logic [19:0]        param_start_in,
  output logic [19:0]        param_step,
  output logic [19:0]        param_start,

  input  logic               pass_load,
  input  logic               phase_valid,
  input  logic               product_valid,
  input  logic               acc_valid,
  input  logic               acc_first,
  input  logic signed [13:0] est_i,
  input  logic signed [13:0] est_q,

  input  logic               result_load,
  input  logic               result_shift,
  input  logic [35:0]        result_i_in,
  input  logic [35:0]        result_q_in,
  output logic [35:0]        result_i,
  output logic [35:0]        result_q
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
    .enable      (pass_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pass_load | phase_valid | product_valid | !rst_n),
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
  logic [19:0] step;
  logic [19:0] phase;

  always_ff @(posedge step_clk) begin
    step <= param_step;
  end

  always_ff @(posedge pipe_clk) begin
    if (pass_load) begin
      phase <= param_start;
    end else begin
      phase <= phase + step;
    end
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

  assign quadrant = phase[19:18];
  assign fine = phase[17:10];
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

  logic [10:0] cos_magnitude;
  logic [10:0] sin_magnitude;
  logic        cos_negative;
  logic        sin_negative;

  always_ff @(posedge pipe_clk) begin
    cos_magnitude <= cos_value;
    sin_magnitude <= sin_value;
    cos_negative <= quadrant[1] ^ quadrant[0];
    sin_negative <= quadrant[1];
  end

  // Complex multiply
  // A negative factor is applied as the complement of the estimate plus one
  // more row of the magnitude, so the sign costs no carry chain of its own.
  logic               minus_sin;
  logic signed [13:0] ei_cos;
  logic signed [13:0] eq_sin;
  logic signed [13:0] ei_sin;
  logic signed [13:0] eq_cos;
  logic signed [11:0] cos_factor;
  logic signed [11:0] sin_factor;
  logic signed [25:0] cos_fix;
  logic signed [25:0] sin_fix;
  logic signed [25:0] minus_sin_fix;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;

  assign minus_sin = !sin_negative;
  assign ei_cos = est_i ^ $signed({14{cos_negative}});
  assign eq_sin = est_q ^ $signed({14{minus_sin}});
  assign ei_sin = est_i ^ $signed({14{sin_negative}});
  assign eq_cos = est_q ^ $signed({14{cos_negative}});
  assign cos_factor = $signed({1'b0, cos_magnitude});
  assign sin_factor = $signed({1'b0, sin_magnitude});
  assign cos_fix = cos_negative ? 26'(cos_factor) : 26'sd0;
  assign sin_fix = sin_negative ? 26'(sin_factor) : 26'sd0;
  assign minus_sin_fix = minus_sin ? 26'(sin_factor) : 26'sd0;

  always_ff @(posedge pipe_clk) begin
    product_i <= 26'(ei_cos) * 26'(cos_factor) + 26'(eq_sin) * 26'(sin_factor) + cos_fix + minus_sin_fix;
    product_q <= 26'(ei_sin) * 26'(sin_factor) + 26'(eq_cos) * 26'(cos_factor) + sin_fix + cos_fix;
  end

  // Accumulators
  // 816 products below 2^25 in size need 36 bits.
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] acc_i_base;
  logic signed [35:0] acc_q_base;

  assign acc_i_base = acc_first ? 36'sd0 : acc_i;
  assign acc_q_base = acc_first ? 36'sd0 : acc_q;

  always_ff @(posedge acc_clk) begin
    acc_i <= acc_i_base + 36'(product_i);
    acc_q <= acc_q_base + 36'(product_q);
  end

  // Result chain
  always_ff @(posedge result_clk) begin
    if (result_load) begin
      result_i <= acc_i;
      result_q <= acc_q;
    end else begin
      result_i <= result_i_in;
      result_q <= result_q_in;
    end
  end

endmodule
