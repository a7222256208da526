// Vectoring CORDIC: phase of (I, Q) in 2^-16 cycle
//
// Sixteen iterations, one per stage; stages 0 to 14 are registered and the
// last one feeds the reader's register. Instead of carrying z through the
// pipeline, each stage records its turn, and z is summed from the turns at the
// end. Every stage register sits behind one clock gate that opens while
// anything is in flight.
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

  logic [STAGES-2:0] valid_q;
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
      valid_q <= {valid_q[STAGES-3:0], in_valid};
    end
  end

  // Fold into the right half plane
  // The vector grows by the CORDIC gain of 1.65 at most, so |x| and |y| stay
  // below 2^17 and 18 bits hold the 20-bit arithmetic exactly.
  logic signed [17:0] x_start;
  logic signed [17:0] y_start;
  logic               left_half;

  assign left_half = in_i[15];
  assign x_start = left_half ? -18'(signed'(in_i)) : 18'(signed'(in_i));
  assign y_start = left_half ? -18'(signed'(in_q)) : 18'(signed'(in_q));

  // Iterations 0 to 14
  logic signed [17:0] x_q [STAGES-1];
  logic signed [17:0] y_q [STAGES-1];
  logic [STAGES:0]    turns;

  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_stage
    logic signed [17:0] x_in;
    logic signed [17:0] y_in;
    logic [stage:0]     turns_in;
    logic [stage+1:0]   turns_q;

    if (stage == 0) begin : g_first
      assign x_in = x_start;
      assign y_in = y_start;
      assign turns_in = left_half;
    end else begin : g_next
      assign x_in = x_q[stage-1];
      assign y_in = y_q[stage-1];
      assign turns_in = g_stage[stage-1].turns_q;
    end

    always_ff @(posedge pipe_clk) begin
      if (!y_in[17]) begin
        x_q[stage] <= x_in + (y_in >>> stage);
        y_q[stage] <= y_in - (x_in >>> stage);
      end else begin
        x_q[stage] <= x_in - (y_in >>> stage);
        y_q[stage] <= y_in + (x_in >>> stage);
      end
      turns_q <= {turns_in, !y_in[17]};
    end
  end

  // Iteration 15 and the angle sum
  // z = 2^19 (left half) + sum of +A[i] for turns with y >= 0 and -A[i] for
  // the others, which is a sum of 2A[i] over the first kind less all A[i].
  // x only grows once the input is not (0, 0), so a zero x marks that input,
  // whose phase is 0.
  logic [19:0] z_sum;
  logic        zero_input;

  assign turns = {g_stage[STAGES-2].turns_q, !y_q[STAGES-2][17]};

  always_comb begin
    z_sum = turns[STAGES] ? 20'h80000 : 20'h00000;
    for (int i = 0; i < STAGES; i++) begin
      z_sum = z_sum - ANGLE[i] + (turns[STAGES-1-i] ? 20'(ANGLE[i] << 1) : 20'd0);
    end
  end

  assign zero_input = x_q[STAGES-2] == 18'sd0;

  assign out_valid = valid_q[STAGES-2];
  assign out_phase = zero_input ? 16'd0 : 16'((z_sum + 20'd8) >> 4);

endmodule
