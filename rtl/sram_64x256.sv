// Single-port SRAM, 64 words of 256 bits, with a clock gate of its own
module sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Macro clock, open in the cycles of an access and during reset
  logic gate_enable;
  logic macro_clk;

  assign gate_enable = clock_enable | !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // An access outside the gate's cycles would be lost
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ce |-> clock_enable);

endmodule
