// Unit bench of the RE FIFO with the reset controller
module re_fifo_tb;

  // Times in ps
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;

  always #500 clk_core = ~clk_core;
  always #1000 clk_fab = ~clk_fab;
  always #4069 clk_smp = ~clk_smp;
  always #5000 clk_ring = ~clk_ring;

  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic core_rst_n;
  logic core_smp_rst_n;
  logic smp_core_rst_n;

  reset_ctrl resets (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .clk_smp         (clk_smp),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (1'b1),
    .rst_smp_n       (rst_smp_n),
    .rst_ring_n      (1'b1),
    .scan_mode       (1'b0),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (),
    .smp_rst_n       (),
    .ring_rst_n      (),
    .core_smp_rst_n  (core_smp_rst_n),
    .core_fab_rst_n  (),
    .core_ring_rst_n (),
    .smp_core_rst_n  (smp_core_rst_n),
    .fab_core_rst_n  (),
    .ring_core_rst_n ()
  );

  logic        re_valid = 1'b0;
  logic        re_ready;
  logic [47:0] re_data = '0;
  logic [15:0] re_index = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;

  re_fifo dut (
    .clk_smp   (clk_smp),
    .wr_rst_n  (smp_core_rst_n),
    .wr_closing (1'b0),
    .re_valid  (re_valid),
    .re_ready  (re_ready),
    .re_data   (re_data),
    .re_index  (re_index),
    .clk_core  (clk_core),
    .rd_rst_n  (core_smp_rst_n),
    .rd_closing (1'b0),
    .scan_en   (1'b0),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  int errors = 0;

  task automatic fail(string message);
    if (errors < 10) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
    errors++;
  endtask

  // Writer: a running count in the data, random gaps
  logic [63:0] sent [$];
  int          sequence_number = 0;
  int          write_idle = 10;
  int          full_cycles = 0;
  bit          writing = 1'b0;

  always @(posedge clk_smp) begin
    if (re_valid && re_ready) begin
      sent.push_back({re_index, re_data});
    end
    if (re_valid && !re_ready && smp_core_rst_n) begin
      full_cycles <= full_cycles + 1;
    end
    if (re_valid && !re_ready) begin
      re_valid <= 1'b1;
    end else if (writing && $urandom_range(99) >= 32'(write_idle)) begin
      re_valid <= 1'b1;
      re_data <= {16'($urandom), 32'(sequence_number)};
      re_index <= 16'($urandom);
      sequence_number <= sequence_number + 1;
    end else begin
      re_valid <= 1'b0;
    end
  end

  // Reader: each word must be the next one sent, or a later one across a
  // reset. Once core is busy its side may read stale words while smp has
  // already closed, and the core reset then discards them.
  int read_stall = 10;
  int received = 0;
  int skipped = 0;
  int discarded = 0;
  bit lossy = 1'b0;

  always @(posedge clk_core) begin
    if (out_valid && out_ready && resets.core_busy) begin
      discarded <= discarded + 1;
    end else if (out_valid && out_ready) begin
      received <= received + 1;
      while (sent.size() > 0 && sent[0] != out_data && lossy) begin
        void'(sent.pop_front());
        skipped++;
      end
      if (sent.size() == 0 || sent[0] != out_data) begin
        fail($sformatf("read %h, expected %h", out_data, sent.size() > 0 ? sent[0] : 64'hx));
      end else begin
        void'(sent.pop_front());
      end
    end
    out_ready <= ($urandom_range(99) >= 32'(read_stall));
  end

  // Ports closed in reset
  always @(posedge clk_smp) begin
    if (!smp_core_rst_n && re_ready) begin
      fail("re_ready high in reset");
    end
  end

  always @(posedge clk_core) begin
    if (!core_smp_rst_n && out_valid && out_ready) begin
      fail("word read in reset");
    end
  end

  task automatic run(int words);
    int target;
    target = sequence_number + words;
    writing = 1'b1;
    while (sequence_number < target) begin
      @(posedge clk_smp);
    end
    writing = 1'b0;
    #3000000;
  endtask

  task automatic check(string name, int want_skipped_max);
    if (sent.size() != 0 || skipped > want_skipped_max) begin
      fail($sformatf("%s: %0d words left, %0d skipped", name, sent.size(), skipped));
    end else begin
      $display("ok  %s (%0d read, %0d lost in reset, %0d discarded by core)", name, received, skipped, discarded);
    end
    skipped = 0;
    lossy = 1'b0;
  endtask

  initial begin
    #200000;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    #200000;

    // Slow reader: the FIFO fills and re_ready falls
    read_stall = 95;
    run(600);
    if (full_cycles == 0) begin
      fail("re_ready never fell for a full FIFO");
    end
    check("full FIFO", 0);

    // Fast reader
    read_stall = 5;
    write_idle = 0;
    run(3000);
    check("streaming", 0);

    // smp reset in mid-traffic
    lossy = 1'b1;
    read_stall = 50;
    fork
      run(1000);
      begin
        #2000000;
        rst_smp_n = 1'b0;
        #100000;
        rst_smp_n = 1'b1;
      end
    join
    check("smp reset", 64 + 20);
    run(500);
    check("after smp reset", 0);

    // core reset in mid-traffic
    lossy = 1'b1;
    fork
      run(1000);
      begin
        #2000000;
        rst_core_n = 1'b0;
        #100000;
        rst_core_n = 1'b1;
      end
    join
    check("core reset", 64 + 20);
    run(500);
    check("after core reset", 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
