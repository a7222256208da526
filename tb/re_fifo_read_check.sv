// RE FIFO read checker: no read of an entry not written since its last read, no push in reset

// counts shared with the bench
package re_fifo_read_check_pkg;
  int failures = 0;
  longint writes = 0;
  longint reads = 0;
  longint pushes = 0;
  longint pops = 0;
  longint stale_reads = 0;
  longint pushes_in_reset = 0;
  // sides in reset, as last seen
  bit write_in_reset = 1'b1;
  bit read_in_reset = 1'b1;
  // messages printed at most
  localparam int REPORT_LIMIT = 8;

  function automatic void fail(string message);
    if (failures < REPORT_LIMIT) begin
      $display("[%0.3f ns] BENCH FAIL %s", $realtime, message);
    end
    failures++;
  endfunction
endpackage

module re_fifo_read_check (
  input logic       clk_smp,
  input logic       clk_core,
  input logic       wr_rst_n,
  input logic       rd_rst_n,
  input logic       re_valid,
  input logic       re_ready,
  input logic       out_valid,
  input logic       out_ready,
  input logic       write_clock,
  input logic       write_enable,
  input logic [5:0] write_address,
  input logic       read_clock,
  input logic       read_enable,
  input logic [5:0] read_address
);
  timeunit 1ns;
  timeprecision 1ps;

  import re_fifo_read_check_pkg::*;

  // writes per entry, and the write count at each entry's last read and last emptying
  int written[64];
  int read_mark[64];
  int empty_mark[64];
  bit trace;

  function automatic string side_state(logic rst_n);
    if (rst_n === 1'b1) begin
      return "running";
    end
    return "in reset";
  endfunction

  initial begin
    trace = $test$plusargs("fifo_trace");
    for (int entry = 0; entry < 64; entry++) begin
      written[entry] = 0;
      read_mark[entry] = 0;
      empty_mark[entry] = 0;
    end
  end

  always @(wr_rst_n or rd_rst_n) begin
    write_in_reset = wr_rst_n !== 1'b1;
    read_in_reset = rd_rst_n !== 1'b1;
  end

  // macro write port
  always @(posedge write_clock) begin
    if (write_enable === 1'b1) begin
      written[write_address] = written[write_address] + 1;
      writes++;
      if (trace) begin
        $display("[%0.3f ns] FIFO write %0d", $realtime, write_address);
      end
    end
  end

  // macro read port: a read with the read side running takes the entry,
  // unless it repeats the last read with no pop between
  int last_read = -1;
  logic popped_since_read = 1'b1;

  always @(posedge read_clock) begin
    if (read_enable === 1'b1 && rd_rst_n === 1'b1 && (read_address != last_read || popped_since_read)) begin
      reads++;
      last_read = read_address;
      popped_since_read = 1'b0;
      if (trace) begin
        $display("[%0.3f ns] FIFO read %0d", $realtime, read_address);
      end
      if (written[read_address] <= read_mark[read_address] || written[read_address] <= empty_mark[read_address]) begin
        stale_reads++;
        fail($sformatf("RE FIFO entry %0d read, not written since its last read (write side %s)", read_address,
                       side_state(wr_rst_n)));
      end
      read_mark[read_address] = written[read_address];
    end
  end

  // read side's pop; both sides in reset empty the FIFO
  always @(posedge clk_core) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      pops++;
      popped_since_read = 1'b1;
      if (trace) begin
        $display("[%0.3f ns] FIFO pop", $realtime);
      end
    end
    if (rd_rst_n !== 1'b1) begin
      last_read = -1;
    end
    if (wr_rst_n !== 1'b1 && rd_rst_n !== 1'b1) begin
      for (int entry = 0; entry < 64; entry++) begin
        empty_mark[entry] = written[entry];
      end
    end
  end

  // write side's push
  always @(posedge clk_smp) begin
    if (re_valid === 1'b1 && re_ready === 1'b1) begin
      pushes++;
      if (trace) begin
        $display("[%0.3f ns] FIFO push", $realtime);
      end
      if (wr_rst_n !== 1'b1 || rd_rst_n !== 1'b1) begin
        pushes_in_reset++;
        fail($sformatf("RE taken into the FIFO with its write side %s and its read side %s", side_state(wr_rst_n),
                       side_state(rd_rst_n)));
      end
    end
  end

endmodule

bind re_fifo re_fifo_read_check u_read_check (
  .clk_smp       (clk_smp),
  .clk_core      (clk_core),
  .wr_rst_n      (wr_rst_n),
  .rd_rst_n      (rd_rst_n),
  .re_valid      (re_valid),
  .re_ready      (re_ready),
  .out_valid     (out_valid),
  .out_ready     (out_ready),
  .write_clock   (u_storage.u_macro.wclk),
  .write_enable  (u_storage.u_macro.wen_in),
  .write_address (u_storage.u_macro.waddr_in),
  .read_clock    (u_storage.u_macro.rclk),
  .read_enable   (u_storage.u_macro.ren_in),
  .read_address  (u_storage.u_macro.raddr_in)
);
