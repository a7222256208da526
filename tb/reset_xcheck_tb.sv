// Four-state reset check: no control output is unknown after the resets, nor during idle operation
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real SMP_PERIOD = 8.138;
  localparam real RING_PERIOD = 10.0;
  // At least 8 cycles of the slowest clock and 100 ns, as the specification asks of every reset pin
  localparam real RESET_NS = 200.0;
  localparam real IDLE_NS = 4000.0;
  localparam int OUTPUTS = 8;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ring_n = 1'b0;

  wire         re_ready;
  wire         fab_res_tvalid;
  wire [127:0] fab_res_tdata;
  wire         fab_res_tlast;
  wire         fab_ctx_req_ready;
  wire         fab_ctx_rsp_valid;
  wire [127:0] fab_ctx_rsp_data;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire [15:0]  ring_out_addr;
  wire [31:0]  ring_out_data;
  wire [15:0]  scan_out;

  // Idle: no request on any port, both fabric sinks ready, test inputs low
  moonbow_slr dut (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .clk_smp           (clk_smp),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .rst_smp_n         (rst_smp_n),
    .rst_ring_n        (rst_ring_n),
    .re_valid          (1'b0),
    .re_ready          (re_ready),
    .re_data           (48'd0),
    .re_index          (16'd0),
    .fab_res_tvalid    (fab_res_tvalid),
    .fab_res_tready    (1'b1),
    .fab_res_tdata     (fab_res_tdata),
    .fab_res_tlast     (fab_res_tlast),
    .fab_ctx_req_valid (1'b0),
    .fab_ctx_req_ready (fab_ctx_req_ready),
    .fab_ctx_req_write (1'b0),
    .fab_ctx_req_peer  (7'd0),
    .fab_ctx_req_word  (2'd0),
    .fab_ctx_req_data  (128'd0),
    .fab_ctx_rsp_valid (fab_ctx_rsp_valid),
    .fab_ctx_rsp_ready (1'b1),
    .fab_ctx_rsp_data  (fab_ctx_rsp_data),
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_ack       (1'b0),
    .ring_in_addr      (16'd0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // Clocks: core and fab edge-aligned, smp and ring at their own offsets
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_fab = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
      clk_core = 1'b1;
      clk_fab = 1'b0;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(1.37);
    forever begin
      clk_smp = ~clk_smp;
      #(SMP_PERIOD / 2);
    end
  end

  initial begin
    #(3.71);
    forever begin
      clk_ring = ~clk_ring;
      #(RING_PERIOD / 2);
    end
  end

  // Control outputs and the clock that each is sampled on
  wire [OUTPUTS-1:0] control = {re_ready, fab_res_tvalid, fab_res_tlast, fab_ctx_req_ready, fab_ctx_rsp_valid,
                                ring_out_valid, ring_out_ack, ring_out_write};
  string names [OUTPUTS] = '{"re_ready", "fab_res_tvalid", "fab_res_tlast", "fab_ctx_req_ready",
                             "fab_ctx_rsp_valid", "ring_out_valid", "ring_out_ack", "ring_out_write"};

  real first_known [OUTPUTS];
  int unknown_samples [OUTPUTS];
  real first_unknown [OUTPUTS];
  int samples [OUTPUTS];
  logic checking = 1'b0;

  task automatic sample(int index);
    logic value;
    value = control[OUTPUTS - 1 - index];
    if (!$isunknown(value) && first_known[index] < 0) first_known[index] = $realtime;
    if (!checking) return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (!unknown_samples[index]) first_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  always @(negedge clk_smp) sample(0);
  always @(negedge clk_fab) for (int index = 1; index <= 4; index++) sample(index);
  always @(negedge clk_ring) for (int index = 5; index <= 7; index++) sample(index);

  // The run is four-state only if a variable that nothing has set is X, and the design's registers start unknown
  // only if some control output is X before any clock edge.
  logic never_set;

  initial begin
    int failures;
    int unknown_at_start;

    // The design's assertions hold from reset on; before the resets act, their disable conditions are unknown.
    $assertoff(0, dut);
    for (int index = 0; index < OUTPUTS; index++) first_known[index] = -1.0;
    #(0.1);
    if (!$isunknown(never_set)) $fatal(1, "RESET XCHECK FAIL: the simulation is not four-state");
    for (int index = 0; index < OUTPUTS; index++) unknown_at_start += $isunknown(control[index]);
    if (!unknown_at_start) $fatal(1, "RESET XCHECK FAIL: no control output is unknown before reset");

    #(RESET_NS - 0.1);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    $asserton(0, dut);
    checking = 1'b1;
    #(IDLE_NS);
    checking = 1'b0;

    $display("%0d of %0d control outputs unknown at the start; pins released at %0.1f ns, idle until %0.1f ns",
             unknown_at_start, OUTPUTS, RESET_NS, RESET_NS + IDLE_NS);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] || !samples[index]) begin
        failures++;
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns", names[index], unknown_samples[index],
                 samples[index], first_unknown[index]);
      end else begin
        $display("PASS %s known from %0.3f ns, %0d samples", names[index], first_known[index], samples[index]);
      end
    end
    if (failures) begin
      $error("RESET XCHECK FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
