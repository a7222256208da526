// Macro pin traces of the gated SRAM wrappers, for scripts/mutant_pin_probe.py

package macro_pin_probe_pkg;
  int fd = 0;
  int monitors = 0;
  bit checked = 1'b0;

  // the shared output file, 0 without +pin_probe
  function automatic int output_fd();
    string path;
    if (!checked) begin
      checked = 1'b1;
      if ($value$plusargs("pin_probe=%s", path)) begin
        fd = $fopen(path, "w");
        if (fd == 0) begin
          $display("PIN PROBE cannot open %s", path);
        end
      end
    end
    return fd;
  endfunction
endpackage

module macro_pin_probe #(
  parameter int    AW   = 8,
  parameter int    DW   = 64,
  parameter string PORT    = "rw",
  parameter string WRAPPER = ""
) (
  input logic          src_clk,
  input logic          macro_clk,
  input logic          rst_n,
  input logic          clock_enable,
  input logic          ce,
  input logic          we,
  input logic [AW-1:0] addr,
  input logic [DW-1:0] wdata
);
  import macro_pin_probe_pkg::*;

  int id;
  int out;
  longint cycle = 0;
  string last = "";

  // source edge samples
  realtime start_t = -1.0;
  logic s_rst_n;
  logic s_clock_enable;
  logic s_ce;
  logic [3:0] s_resets;

  // macro edge samples
  realtime edge_t = -2.0;
  logic e_ce;
  logic e_we;
  logic [AW-1:0] e_addr;
  logic [DW-1:0] e_wdata;

  initial begin
    out = output_fd();
    id = monitors;
    monitors++;
    // N id path port wrapper
    if (out != 0) begin
      $fdisplay(out, "N %0d %m %s %s", id, PORT, WRAPPER);
    end
  end

  // R id cycle: rst_n clock_enable ce reset_pins edge [ce we addr wdata at the edge], when it changes
  function automatic void emit(longint at, bit edged);
    string record;
    record = $sformatf("%b %b %b %b %b", s_rst_n, s_clock_enable, s_ce, s_resets, edged);
    if (edged) begin
      record = {record, $sformatf(" %b %b %h %h", e_ce, e_we, e_addr, e_wdata)};
    end
    if (at == 0 || record != last) begin
      $fdisplay(out, "R %0d %0d %s", id, at, record);
      last = record;
    end
  endfunction

  // nonblocking samples, as the macro model takes them
  always @(posedge src_clk) begin
    if (out != 0) begin
      // the cycle that began at the previous source edge
      if (start_t >= 0.0) begin
        emit(cycle - 1, edge_t == start_t);
      end
      start_t <= $realtime;
      s_rst_n <= rst_n;
      s_clock_enable <= clock_enable;
      s_ce <= ce;
      s_resets <= {moonbow_slr_tb.rst_core_n, moonbow_slr_tb.rst_fab_n, moonbow_slr_tb.rst_smp_n,
                   moonbow_slr_tb.rst_ring_n};
      cycle <= cycle + 1;
    end
  end

  always @(posedge macro_clk) begin
    if (out != 0) begin
      edge_t <= $realtime;
      e_ce <= ce;
      e_we <= we;
      e_addr <= addr;
      e_wdata <= wdata;
    end
  end

  // the last cycle, then E id cycles
  final begin
    if (out != 0) begin
      if (start_t >= 0.0) begin
        emit(cycle - 1, edge_t == start_t);
      end
      $fdisplay(out, "E %0d %0d", id, cycle);
      $fflush(out);
    end
  end
endmodule

bind sram_256x64 macro_pin_probe #(.AW(8), .DW(64), .WRAPPER("sram_256x64")) u_pin_probe (
  .src_clk(clk), .macro_clk(u_macro.clk), .rst_n(rst_n), .clock_enable(clock_enable), .ce(u_macro.ce_in),
  .we(u_macro.we_in), .addr(u_macro.addr_in), .wdata(u_macro.wd_in));
bind sram_128x64 macro_pin_probe #(.AW(7), .DW(64), .WRAPPER("sram_128x64")) u_pin_probe (
  .src_clk(clk), .macro_clk(u_macro.clk), .rst_n(rst_n), .clock_enable(clock_enable), .ce(u_macro.ce_in),
  .we(u_macro.we_in), .addr(u_macro.addr_in), .wdata(u_macro.wd_in));
bind sram_256x32 macro_pin_probe #(.AW(8), .DW(32), .WRAPPER("sram_256x32")) u_pin_probe (
  .src_clk(clk), .macro_clk(u_macro.clk), .rst_n(rst_n), .clock_enable(clock_enable), .ce(u_macro.ce_in),
  .we(u_macro.we_in), .addr(u_macro.addr_in), .wdata(u_macro.wd_in));
bind sram_64x256 macro_pin_probe #(.AW(6), .DW(256), .WRAPPER("sram_64x256")) u_pin_probe (
  .src_clk(clk), .macro_clk(u_macro.clk), .rst_n(rst_n), .clock_enable(clock_enable), .ce(u_macro.ce_in),
  .we(u_macro.we_in), .addr(u_macro.addr_in), .wdata(u_macro.wd_in));
// read side on rclk, the gated one; write side on wclk, ungated, its enable standing for both terms
bind regfile_64x64 macro_pin_probe #(.AW(6), .DW(1), .PORT("read"), .WRAPPER("regfile_64x64")) u_pin_probe_read (
  .src_clk(rclk), .macro_clk(u_macro.rclk), .rst_n(rst_n), .clock_enable(read_clock_enable), .ce(u_macro.ren_in),
  .we(1'b0), .addr(u_macro.raddr_in), .wdata(1'b0));
bind regfile_64x64 macro_pin_probe #(.AW(6), .DW(64), .PORT("write"), .WRAPPER("regfile_64x64")) u_pin_probe_write (
  .src_clk(wclk), .macro_clk(u_macro.wclk), .rst_n(1'b1), .clock_enable(u_macro.wen_in), .ce(u_macro.wen_in),
  .we(u_macro.wen_in), .addr(u_macro.waddr_in), .wdata(u_macro.wdata_in));
