// Write-back latency of the Kalman unit, cycles from each context read to its write-back

module writeback_latency (
  input logic clk,
  input logic rst_n,
  input logic ctx_rd_valid,
  input logic ctx_rd_ready,
  input logic ctx_wr_valid
);

  int since_read = -1;
  int shortest = 1 << 30;
  int longest = 0;
  int count = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      since_read <= -1;
    end else if (ctx_rd_valid && ctx_rd_ready) begin
      since_read <= 1;
    end else if (since_read >= 0 && ctx_wr_valid) begin
      shortest <= (since_read < shortest) ? since_read : shortest;
      longest <= (since_read > longest) ? since_read : longest;
      count <= count + 1;
      since_read <= -1;
    end else if (since_read >= 0) begin
      since_read <= since_read + 1;
    end
  end

  final begin
    $display("FIGURE writeback_updates %0d", count);
    $display("FIGURE writeback_cycles_min %0d", shortest);
    $display("FIGURE writeback_cycles_max %0d", longest);
  end

endmodule

bind kalman_unwrap writeback_latency u_writeback_latency (
  .clk          (clk),
  .rst_n        (rst_n),
  .ctx_rd_valid (ctx_rd_valid),
  .ctx_rd_ready (ctx_rd_ready),
  .ctx_wr_valid (ctx_wr_valid)
);
