// Result queue: 256 records of 128 bits in two SRAMs on clk_fab. A record
// from the Kalman unit waits in a clk_core holding register, flagged to the
// fab side by a toggle, and the fab side answers the write with a toggle of
// its own. The read side keeps the next record in the SRAMs' output and reads
// ahead, so that records stream at one per clk_fab cycle.
module result_queue (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         core_fab_rst_n,
  input  logic         fab_rst_n,
  input  logic         fab_core_rst_n,
  input  logic         scan_en,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,

  output logic         fab_res_tvalid,
  input  logic         fab_res_tready,
  output logic [127:0] fab_res_tdata,
  output logic         fab_res_tlast
);

  // Core side
  logic         core_open_q;
  logic         hold_toggle_q;
  logic [127:0] hold_data_q;
  logic         hold_full;
  logic         hold_take;
  logic         hold_clk;

  // Fab side
  logic         fab_open_q;
  logic         write_toggle_q;
  logic [7:0]   write_pointer_q;
  logic [7:0]   read_pointer_q;
  logic [8:0]   stored_q;
  logic         out_valid_q;
  logic         full;
  logic         read;
  logic         write;
  logic         ram_ce;
  logic [7:0]   ram_addr;

  // Holding register (clk_core)
  assign hold_full = hold_toggle_q != write_toggle_q;
  assign res_ready = core_fab_rst_n & !hold_full;
  assign hold_take = res_valid & res_ready;

  clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (hold_take | !core_fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= res_data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_fab_rst_n) begin
      core_open_q <= 1'b0;
      hold_toggle_q <= 1'b0;
    end else begin
      core_open_q <= 1'b1;
      if (hold_take) begin
        hold_toggle_q <= !hold_toggle_q;
      end
    end
  end

  // Queue (clk_fab)
  // A read for the output goes first, and the record waits. Both open flags
  // keep a side that is being reset from passing a stale toggle as a record.
  assign full = stored_q[8];
  assign read = (stored_q != 9'd0) & (!out_valid_q | fab_res_tready);
  assign write = core_open_q & fab_open_q & hold_full & !full & !read;

  always_ff @(posedge clk_fab) begin
    if (!fab_core_rst_n) begin
      fab_open_q <= 1'b0;
      write_toggle_q <= 1'b0;
    end else begin
      fab_open_q <= 1'b1;
      if (write) begin
        write_toggle_q <= !write_toggle_q;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      write_pointer_q <= 8'd0;
      read_pointer_q <= 8'd0;
      stored_q <= 9'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
      stored_q <= stored_q + {8'd0, write} - {8'd0, read};
      if (read) begin
        out_valid_q <= 1'b1;
      end else if (fab_res_tready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // Records, low and high halves. The access opens the macros' clock gates;
  // its latest term is fab_res_tready, which the port bounds well inside the
  // clk_fab cycle.
  assign ram_ce = read | write;
  assign ram_addr = read ? read_pointer_q : write_pointer_q;

  sram_256x64 u_ram_low (
    .clk          (clk_fab),
    .rst_n        (fab_rst_n),
    .scan_en      (scan_en),
    .clock_enable (ram_ce),
    .ce           (ram_ce),
    .we           (write),
    .addr         (ram_addr),
    .wdata        (hold_data_q[63:0]),
    .rdata        (fab_res_tdata[63:0])
  );

  sram_256x64 u_ram_high (
    .clk          (clk_fab),
    .rst_n        (fab_rst_n),
    .scan_en      (scan_en),
    .clock_enable (ram_ce),
    .ce           (ram_ce),
    .we           (write),
    .addr         (ram_addr),
    .wdata        (hold_data_q[127:64]),
    .rdata        (fab_res_tdata[127:64])
  );

  assign fab_res_tvalid = out_valid_q & fab_rst_n;
  assign fab_res_tlast = 1'b1;

  stored_in_range: assert property (@(posedge clk_fab) disable iff (fab_rst_n !== 1'b1) stored_q <= 9'd256);
  record_held_until_taken: assert property (@(posedge clk_fab) disable iff (fab_rst_n !== 1'b1) fab_res_tvalid && !fab_res_tready |=> fab_res_tvalid && $stable(fab_res_tdata));

endmodule
