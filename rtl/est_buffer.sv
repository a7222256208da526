// Two banks of channel estimates, four 256 x 64 SRAMs each
module est_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        est_wr_en,
  input  logic        est_wr_bank,
  input  logic [9:0]  est_wr_addr,
  input  logic [63:0] est_wr_data,

  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [9:0]  rd_addr,
  output logic [63:0] rd_data
);

  localparam int unsigned WORDS = 816;

  logic [63:0] part_data [2][4];

  // SRAM ports, one address per bank since a bank is never read and written together
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic [7:0] address;

    assign bank_write = est_wr_en && (est_wr_bank == 1'(bank));
    assign address = bank_write ? est_wr_addr[7:0] : rd_addr[7:0];

    for (genvar part = 0; part < 4; part++) begin : g_part
      logic write_select;
      logic read_select;
      logic access;

      assign write_select = bank_write && (est_wr_addr[9:8] == 2'(part));
      assign read_select = rd_en && (rd_bank == 1'(bank)) && (rd_addr[9:8] == 2'(part));
      assign access = write_select | read_select;

      // The access comes from registers, so it also opens the macro's clock gate
      sram_256x64 u_ram (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (access),
        .ce           (access),
        .we           (write_select),
        .addr         (address),
        .wdata        (est_wr_data),
        .rdata        (part_data[bank][part])
      );
    end

    // The descrambler fills only banks that the correlator does not own
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(bank_write && rd_en && rd_bank == 1'(bank)));
  end

  // Read select, one cycle behind the SRAM access
  logic       read_pending_q;
  logic       read_bank_q;
  logic [1:0] read_part_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= rd_bank;
    read_part_q <= rd_addr[9:8];
  end

  // Output register
  logic output_gate_enable;
  logic output_clk;

  assign output_gate_enable = read_pending_q | !rst_n;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= part_data[read_bank_q][read_part_q];
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    est_wr_en |-> est_wr_addr < 10'(WORDS));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_en |-> rd_addr < 10'(WORDS));

endmodule
