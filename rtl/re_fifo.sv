// The RE FIFO carries REs from clk_smp to clk_core through the 64-entry
// register file. Each side keeps a 7-bit binary and Gray pointer and sees the
// other side's Gray pointer through a two-stage synchronizer. The register
// file's read output is the output stage, so a read is issued only when the
// output is empty or being taken, and the word then holds until taken.
module re_fifo (
  input  logic        clk_smp,
  input  logic        wr_rst_n,
  input  logic        wr_closing,
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [47:0] re_data,
  input  logic [15:0] re_index,

  input  logic        clk_core,
  input  logic        rd_rst_n,
  input  logic        rd_closing,
  input  logic        scan_en,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  logic [6:0] write_binary_q;
  logic [6:0] write_gray_q;
  logic [6:0] read_binary_q;
  logic [6:0] read_gray_q;
  logic [6:0] read_gray_smp;
  logic [6:0] write_gray_core;

  // Write side
  logic       ready_q;
  logic       push;
  logic [6:0] write_binary_next;
  logic [6:0] write_gray_next;
  logic       full_next;

  // The port closes while smp is busy, before core resets the read side.
  assign re_ready = ready_q & wr_rst_n & !wr_closing;
  assign push = re_valid & re_ready;
  assign write_binary_next = write_binary_q + 7'(push);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_smp[6:5], read_gray_smp[4:0]};

  always_ff @(posedge clk_smp) begin
    if (!wr_rst_n) begin
      write_binary_q <= 7'd0;
      write_gray_q <= 7'd0;
      ready_q <= 1'b0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_gray_next;
      ready_q <= !full_next;
    end
  end

  sync_bits #(.WIDTH(7)) u_read_pointer_sync (
    .clk (clk_smp),
    .d   (read_gray_q),
    .q   (read_gray_smp)
  );

  // Storage
  logic issue;
  logic empty;

  regfile_64x64 u_storage (
    .wclk              (clk_smp),
    .we                (push),
    .waddr             (write_binary_q[5:0]),
    .wdata             ({re_index, re_data}),
    .rclk              (clk_core),
    .rst_n             (rd_rst_n),
    .scan_en           (scan_en),
    .read_clock_enable (!empty),
    .re                (issue),
    .raddr             (read_binary_q[5:0]),
    .rdata             (out_data)
  );

  // Read side
  logic [6:0] read_binary_next;

  assign empty = read_gray_q == write_gray_core;
  // No read while core is busy, since smp then resets the write pointer.
  assign issue = !empty && (!out_valid || out_ready) && !rd_closing;
  assign read_binary_next = read_binary_q + 7'(issue);

  always_ff @(posedge clk_core) begin
    if (!rd_rst_n) begin
      read_binary_q <= 7'd0;
      read_gray_q <= 7'd0;
      out_valid <= 1'b0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      out_valid <= issue || (out_valid && !out_ready);
    end
  end

  sync_bits #(.WIDTH(7)) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  // Output holds until taken
  assert property (@(posedge clk_core) disable iff (rd_rst_n !== 1'b1)
    out_valid && !out_ready |=> out_valid && $stable(out_data));

  assert property (@(posedge clk_smp) disable iff (wr_rst_n !== 1'b1)
    push |-> write_gray_q != {~read_gray_smp[6:5], read_gray_smp[4:0]});

endmodule
