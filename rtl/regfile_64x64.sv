// Register file, 64 words of 64 bits, one write and one read port, with a clock gate of its own on the read side
module regfile_64x64 (
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_clock_enable,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Read clock, open while a read can be issued and during the read side's reset
  logic gate_enable;
  logic read_clk;

  assign gate_enable = read_clock_enable | !rst_n;

  clock_gate u_clock_gate (
    .clk         (rclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // A read outside the gate's cycles would be lost
  assert property (@(posedge rclk) disable iff (rst_n !== 1'b1)
    re |-> read_clock_enable);

endmodule
