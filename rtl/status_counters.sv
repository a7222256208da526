// Wrapping 16-bit event counters of the core domain
module status_counters #(
  parameter int COUNT = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [COUNT-1:0]       events,
  output logic [COUNT-1:0][15:0] counts
);

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (events[i] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counts[i] = value;
  end

endmodule
