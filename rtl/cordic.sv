// Vectoring CORDIC: phase of (I, Q) in 2^-16 cycle
//
// A fold stage, then sixteen iterations, one per stage; the fold and
// iterations 0 to 14 are registered and the last iteration feeds the reader's
// register. z is carried through the pipeline with the rounding term added
// at the fold, so the phase is its top 16 bits. Every stage register sits
// behind one clock gate that opens while anything is in flight.
module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_phase
);

  localparam int STAGES = 16;
  localparam logic [19:0] ANGLE [STAGES] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  // Sum with the carries by parallel prefix
  // Synthesis builds a plain sum as a ripple chain wherever its own estimate
  // allows it, and the placed wires then exceed the period; the prefix keeps
  // every carry at five levels.
  function automatic logic [19:0] prefix_sum(input logic [19:0] a, input logic [19:0] b, input logic carry);
    logic [19:0] generate_bits;
    logic [19:0] propagate_bits;
    logic [19:0] group_generate;
    logic [19:0] group_propagate;
    int          low;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry);
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < 20; position++) begin
        if (((position >> level) & 1) == 1) begin
          low = ((position >> level) << level) - 1;
          group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[low]);
          group_propagate[position] = group_propagate[position] & group_propagate[low];
        end
      end
    end
    return propagate_bits ^ {group_generate[18:0], carry};
  endfunction

  logic [STAGES-1:0] valid_q;
  logic              pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid_q) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  // Fold into the right half plane
  // The vector grows by the CORDIC gain of 1.65 at most, so |x| and |y| stay
  // below 2^17 and 18 bits hold the 20-bit arithmetic exactly.
  logic signed [17:0] x_fold_q;
  logic signed [17:0] y_fold_q;
  logic               left_half_q;
  logic [19:0]        i_negated;
  logic [19:0]        q_negated;

  assign i_negated = prefix_sum(~20'(signed'(in_i)), 20'd0, 1'b1);
  assign q_negated = prefix_sum(~20'(signed'(in_q)), 20'd0, 1'b1);

  always_ff @(posedge pipe_clk) begin
    left_half_q <= in_i[15];
    x_fold_q <= in_i[15] ? i_negated[17:0] : 18'(signed'(in_i));
    y_fold_q <= in_i[15] ? q_negated[17:0] : 18'(signed'(in_q));
  end

  // Iterations 0 to 14
  // z starts at 2^19 in the left half, plus 8 for the rounding of the phase.
  logic signed [17:0] x_q [STAGES-1];
  logic signed [17:0] y_q [STAGES-1];
  logic [19:0]        z_q [STAGES-1];

  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_stage
    logic signed [17:0] x_in;
    logic signed [17:0] y_in;
    logic [19:0]        z_in;
    logic               turn;
    logic [19:0]        x_step;
    logic [19:0]        y_step;
    logic [19:0]        x_next;
    logic [19:0]        y_next;
    logic [19:0]        z_next;

    if (stage == 0) begin : g_first
      assign x_in = x_fold_q;
      assign y_in = y_fold_q;
      assign z_in = {left_half_q, 19'd8};
    end else begin : g_next
      assign x_in = x_q[stage-1];
      assign y_in = y_q[stage-1];
      assign z_in = z_q[stage-1];
    end

    // Turn down while y >= 0, up otherwise
    assign turn = !y_in[17];
    assign x_step = 20'(y_in >>> stage);
    assign y_step = 20'(x_in >>> stage);
    assign x_next = prefix_sum(20'(x_in), turn ? x_step : ~x_step, !turn);
    assign y_next = prefix_sum(20'(y_in), turn ? ~y_step : y_step, turn);
    assign z_next = prefix_sum(z_in, turn ? ANGLE[stage] : ~ANGLE[stage], !turn);

    always_ff @(posedge pipe_clk) begin
      x_q[stage] <= x_next[17:0];
      y_q[stage] <= y_next[17:0];
      z_q[stage] <= z_next;
    end
  end

  // Iteration 15
  // x only grows once the input is not (0, 0), so a zero x marks that input,
  // whose phase is 0.
  logic [19:0] z_last;
  logic        zero_input;

  assign z_last = prefix_sum(z_q[STAGES-2], y_q[STAGES-2][17] ? ~ANGLE[STAGES-1] : ANGLE[STAGES-1], y_q[STAGES-2][17]);
  assign zero_input = x_q[STAGES-2] == 18'sd0;

  assign out_valid = valid_q[STAGES-1];
  assign out_phase = zero_input ? 16'd0 : z_last[19:4];

endmodule
