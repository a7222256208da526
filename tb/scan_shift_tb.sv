// Scan shift through every chain of the scan-inserted netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int EXTRA_SHIFTS = 128;
  localparam real PERIOD_NS = 10.0;

  // scan_in is unknown until the first bit is sent, so the edge before it loads X and not a bit of its own.
  logic        test_clock = 1'b0;
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;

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

  // Shift: one test clock on all four clock ports, scan_mode and scan_en high, resets released
  moonbow_slr dut (
    .clk_core          (test_clock),
    .clk_fab           (test_clock),
    .clk_smp           (test_clock),
    .clk_ring          (test_clock),
    .rst_core_n        (1'b1),
    .rst_fab_n         (1'b1),
    .rst_smp_n         (1'b1),
    .rst_ring_n        (1'b1),
    .re_valid          (1'b0),
    .re_ready          (re_ready),
    .re_data           (48'd0),
    .re_index          (16'd0),
    .fab_res_tvalid    (fab_res_tvalid),
    .fab_res_tready    (1'b0),
    .fab_res_tdata     (fab_res_tdata),
    .fab_res_tlast     (fab_res_tlast),
    .fab_ctx_req_valid (1'b0),
    .fab_ctx_req_ready (fab_ctx_req_ready),
    .fab_ctx_req_write (1'b0),
    .fab_ctx_req_peer  (7'd0),
    .fab_ctx_req_word  (2'd0),
    .fab_ctx_req_data  (128'd0),
    .fab_ctx_rsp_valid (fab_ctx_rsp_valid),
    .fab_ctx_rsp_ready (1'b0),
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
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #(PERIOD_NS / 2) test_clock = ~test_clock;

  // Chain lengths in flops and the polarity from scan_in to scan_out, from the chain file. Spare flops (prefix
  // spare_) stand on no chain by rule, so the lengths leave them out; they hold their tied-low inputs in shift.
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  // Bits sent into each chain, one per shift
  logic sent [CHAINS][MAX_LENGTH + EXTRA_SHIFTS];
  logic [31:0] pattern [CHAINS];

  int checked [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  function automatic logic [31:0] next_pattern(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no length or polarity given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
      pattern[chain] = 32'h9e37_79b9 * (chain + 1);
      first_mismatch[chain] = -1;
    end

    // The chain's registers start unknown, so scan_out must stay X until the first bit has passed every flop.
    for (int shift = 0; shift < longest + EXTRA_SHIFTS; shift++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          expected = sent[chain][shift - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = shift;
          end
        end else if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain][shift] = pattern[chain][7];
        scan_in[chain] = sent[chain][shift];
      end
    end

    // One line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || early[chain] || !checked[chain]) begin
        failed_chains++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong (first after shift %0d), known %0d shifts early",
                 chain, length[chain], mismatches[chain], checked[chain], first_mismatch[chain], early[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits shifted through", chain, length[chain], checked[chain]);
      end
    end

    if (failed_chains) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (MAX_LENGTH + EXTRA_SHIFTS + 10));
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
