// Unit bench of the reset controller
module reset_ctrl_tb;

  // Times in ps
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;

  always #500 clk_core = ~clk_core;
  always #1000 clk_fab = ~clk_fab;
  always #4069 clk_smp = ~clk_smp;
  initial begin
    #1733;
    forever #5000 clk_ring = ~clk_ring;
  end

  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_mode = 1'b0;

  logic core_rst_n;
  logic fab_rst_n;
  logic smp_rst_n;
  logic ring_rst_n;
  logic core_smp_rst_n;
  logic core_fab_rst_n;
  logic core_ring_rst_n;
  logic smp_core_rst_n;
  logic fab_core_rst_n;
  logic ring_core_rst_n;
  logic core_closing;
  logic fab_closing;
  logic smp_closing;

  reset_ctrl dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .clk_smp         (clk_smp),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .rst_smp_n       (rst_smp_n),
    .rst_ring_n      (rst_ring_n),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .smp_rst_n       (smp_rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_smp_rst_n  (core_smp_rst_n),
    .core_fab_rst_n  (core_fab_rst_n),
    .core_ring_rst_n (core_ring_rst_n),
    .smp_core_rst_n  (smp_core_rst_n),
    .fab_core_rst_n  (fab_core_rst_n),
    .ring_core_rst_n (ring_core_rst_n),
    .core_closing    (core_closing),
    .fab_closing     (fab_closing),
    .smp_closing     (smp_closing)
  );

  int errors = 0;
  bit checking = 1'b0;

  task automatic fail(string message);
    $display("ERROR %0t ps: %s", $time, message);
    errors++;
  endtask

  // Neighbours close before a domain's reset starts. Fab closes its port
  // toward core, and its side of the crossing runs on until core's reset.
  always @(negedge core_rst_n) begin
    if (checking && (smp_core_rst_n || !fab_closing || ring_core_rst_n)) begin
      fail("core reset started before smp, fab and ring closed");
    end
  end

  always @(negedge smp_rst_n) begin
    if (checking && core_smp_rst_n) begin
      fail("smp reset started before core closed");
    end
  end

  always @(negedge fab_rst_n) begin
    if (checking && core_fab_rst_n) begin
      fail("fab reset started before core closed");
    end
  end

  always @(negedge ring_rst_n) begin
    if (checking && core_ring_rst_n) begin
      fail("ring reset started before core closed");
    end
  end

  // Neighbours reopen only after the reset ends
  always @(posedge smp_core_rst_n) begin
    if (checking && !core_rst_n) begin
      fail("smp reopened while core is in reset");
    end
  end

  always @(posedge fab_core_rst_n) begin
    if (checking && !core_rst_n) begin
      fail("fab reopened while core is in reset");
    end
  end

  always @(negedge fab_closing) begin
    if (checking && !core_rst_n) begin
      fail("fab port reopened while core is in reset");
    end
  end

  always @(posedge ring_core_rst_n) begin
    if (checking && !core_rst_n) begin
      fail("ring reopened while core is in reset");
    end
  end

  always @(posedge core_smp_rst_n) begin
    if (checking && !smp_rst_n) begin
      fail("core reopened toward smp while smp is in reset");
    end
  end

  always @(posedge core_fab_rst_n) begin
    if (checking && !fab_rst_n) begin
      fail("core reopened toward fab while fab is in reset");
    end
  end

  always @(posedge core_ring_rst_n) begin
    if (checking && !ring_rst_n) begin
      fail("core reopened toward ring while ring is in reset");
    end
  end

  // Each domain's own crossing sides follow its reset
  always @(posedge clk_core) begin
    if (checking && !core_rst_n && (core_smp_rst_n || core_fab_rst_n || core_ring_rst_n)) begin
      fail("core crossing side open during core reset");
    end
  end

  always @(posedge clk_smp) begin
    if (checking && !smp_rst_n && smp_core_rst_n) begin
      fail("smp crossing side open during smp reset");
    end
  end

  // A domain's sides stop before a neighbour resets its own side
  always @(negedge core_smp_rst_n) begin
    if (checking && core_rst_n && !smp_closing) begin
      fail("core reset its side toward smp before smp stopped");
    end
  end

  always @(negedge core_fab_rst_n) begin
    if (checking && core_rst_n && !fab_closing) begin
      fail("core reset its side toward fab before fab stopped");
    end
  end

  always @(negedge smp_core_rst_n) begin
    if (checking && smp_rst_n && !core_closing) begin
      fail("smp reset its side toward core before core stopped");
    end
  end

  // Core's side toward fab carries out a request taken before fab closed,
  // so it stops only with its own reset.
  always @(negedge fab_core_rst_n) begin
    if (checking && fab_rst_n && (!core_closing || core_fab_rst_n)) begin
      fail("fab reset its side toward core before core stopped");
    end
  end

  // A port is closed while the logic behind it is in reset, and the fab
  // side leaves reset no later than the port reopens
  always @(posedge clk_fab) begin
    if (checking && !scan_mode && !fab_closing && (!fab_core_rst_n || !core_rst_n)) begin
      fail("fab port open while fab's side toward core or core is in reset");
    end
  end

  // and stay stopped through their own reset
  always @(posedge clk_core) begin
    if (checking && !scan_mode && !core_rst_n && !core_closing) begin
      fail("core crossing sides running during core reset");
    end
  end

  always @(posedge clk_fab) begin
    if (checking && !scan_mode && !fab_rst_n && !fab_closing) begin
      fail("fab crossing sides running during fab reset");
    end
  end

  always @(posedge clk_smp) begin
    if (checking && !scan_mode && !smp_rst_n && !smp_closing) begin
      fail("smp crossing sides running during smp reset");
    end
  end

  // Reset edges per domain
  int   falls [4];
  int   rises [4];
  logic [3:0] internal;
  time  fall_time [4];
  time  rise_time [4];

  assign internal = {ring_rst_n, smp_rst_n, fab_rst_n, core_rst_n};

  for (genvar domain = 0; domain < 4; domain++) begin : g_edges
    always @(negedge internal[domain]) begin
      falls[domain]++;
      fall_time[domain] = $time;
    end
    always @(posedge internal[domain]) begin
      rises[domain]++;
      rise_time[domain] = $time;
    end
  end

  string names [4] = '{"core", "fab", "smp", "ring"};
  time   periods [4] = '{1000, 2000, 8138, 10000};

  // Pulse some pins and check which domains reset, and when
  task automatic pulse(logic [3:0] pins, time width, string name, bit timed = 1'b1);
    int  falls_before [4];
    int  rises_before [4];
    time pin_fall;
    time pin_rise;
    time start_limit;
    time end_limit;
    for (int domain = 0; domain < 4; domain++) begin
      falls_before[domain] = falls[domain];
      rises_before[domain] = rises[domain];
    end
    pin_fall = $time;
    {rst_ring_n, rst_smp_n, rst_fab_n, rst_core_n} = ~pins;
    #(width);
    pin_rise = $time;
    {rst_ring_n, rst_smp_n, rst_fab_n, rst_core_n} = 4'hf;
    #(400000);
    for (int domain = 0; domain < 4; domain++) begin
      if (pins[domain]) begin
        // Pin, busy, neighbour's busy and closed, and closed back, each up to a cycle late
        start_limit = (domain == 0) ? 7 * periods[0] + 4 * periods[3] : 7 * periods[domain] + 4 * periods[0];
        end_limit = 5 * periods[domain];
        if (falls[domain] != falls_before[domain] + 1 || rises[domain] != rises_before[domain] + 1) begin
          fail($sformatf("%s: %s reset %0d times", name, names[domain], falls[domain] - falls_before[domain]));
        end else if (timed && fall_time[domain] - pin_fall > start_limit) begin
          fail($sformatf("%s: %s reset started %0t ps after its pin", name, names[domain], fall_time[domain] - pin_fall));
        end else if (rise_time[domain] - pin_rise > end_limit) begin
          fail($sformatf("%s: %s reset ended %0t ps after its pin", name, names[domain], rise_time[domain] - pin_rise));
        end else begin
          $display("    %s reset from %0t to %0t ps after its pin", names[domain], fall_time[domain] - pin_fall,
                   rise_time[domain] - pin_rise);
        end
      end else if (falls[domain] != falls_before[domain]) begin
        fail($sformatf("%s: %s reset although its pin stayed high", name, names[domain]));
      end
    end
    $display("ok  %s", name);
  endtask

  initial begin
    // Power-up with every pin low
    #300000;
    {rst_ring_n, rst_smp_n, rst_fab_n, rst_core_n} = 4'hf;
    #400000;
    if ({ring_rst_n, smp_rst_n, fab_rst_n, core_rst_n} != 4'hf ||
        {core_smp_rst_n, core_fab_rst_n, core_ring_rst_n, smp_core_rst_n, fab_core_rst_n, ring_core_rst_n} != 6'h3f) begin
      fail("resets still on after power-up");
    end
    checking = 1'b1;

    pulse(4'b0001, 100000, "core alone");
    pulse(4'b0010, 100000, "fab alone");
    pulse(4'b0100, 100000, "smp alone");
    pulse(4'b1000, 100000, "ring alone");
    pulse(4'b1111, 100000, "all together");
    pulse(4'b0101, 90000, "core and smp");

    // A second request right after release waits for the neighbours to reopen
    rst_smp_n = 1'b0;
    #100000;
    rst_smp_n = 1'b1;
    #42000;
    pulse(4'b0100, 100000, "smp again right after release", 1'b0);

    // Scan mode holds every output inactive
    scan_mode = 1'b1;
    checking = 1'b0;
    {rst_ring_n, rst_smp_n, rst_fab_n, rst_core_n} = 4'h0;
    #200000;
    if ({core_rst_n, fab_rst_n, smp_rst_n, ring_rst_n, core_smp_rst_n, core_fab_rst_n,
         core_ring_rst_n, smp_core_rst_n, fab_core_rst_n, ring_core_rst_n} != 10'h3ff) begin
      fail("scan mode: a reset output is active");
    end
    {rst_ring_n, rst_smp_n, rst_fab_n, rst_core_n} = 4'hf;
    #400000;
    scan_mode = 1'b0;
    $display("ok  scan mode");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
