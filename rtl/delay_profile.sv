// Delay profile: one 256 x 32 SRAM, written by the correlator and read by the detector
module delay_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] ram_data;
  logic        access;

  // Both requests are registers, so the access also opens the macro's clock gate
  assign access = wr_en | rd_en;

  sram_256x32 u_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (access),
    .ce           (access),
    .we           (wr_en),
    .addr         (wr_en ? wr_addr : rd_addr),
    .wdata        (wr_data),
    .rdata        (ram_data)
  );

  // Output register, loaded one cycle after a read
  logic read_pending_q;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= rd_en;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= ram_data;
  end

  // The profile handoff keeps the correlator's writes and the detector's reads apart
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(wr_en && rd_en));

endmodule
