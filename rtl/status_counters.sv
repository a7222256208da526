// 16-bit event counters of the core domain. A counter whose bit in SATURATE
// is set stops at 0xFFFF until the reset; the others wrap. The hold term is on
// the clock gate's enable, so a full counter keeps its gate closed, and
// counting shows the cycles in which a counter actually changes.
module status_counters #(
  parameter int               COUNT    = 9,
  parameter logic [COUNT-1:0] SATURATE = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [COUNT-1:0]       events,
  output logic [COUNT-1:0]       counting,
  output logic [COUNT-1:0][15:0] counts
);

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    logic        counter_clk;
    logic        full;
    logic [15:0] value;

    assign full = SATURATE[i] & (&value);
    assign counting[i] = events[i] & !full;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counting[i] | !rst_n),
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
