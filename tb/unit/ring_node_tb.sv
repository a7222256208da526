// Unit testbench of ring_node
`timescale 1ns / 1ps

module ring_node_tb;

  logic        clk_ring = 1'b0;
  logic        clk_core = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_core_rst_n = 1'b0;
  logic        core_ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic        cfg_enable;
  logic [4:0]  cfg_shift;
  logic [7:0]  cfg_factor;
  logic [19:0] cfg_hyp_step;
  logic [19:0] cfg_hyp_base;

  logic        desc_valid;
  logic        desc_pop = 1'b0;
  logic [6:0]  desc_peer;
  logic [3:0]  desc_tag;
  logic [7:0]  desc_hyps;
  logic [30:0] desc_seed;
  logic [31:0] desc_rx_time;
  logic [31:0] desc_tx_time;
  logic [31:0] desc_turnaround;

  logic [8:0]  events = '0;

  int errors = 0;

  always #5.0 clk_ring = !clk_ring;
  always #0.5 clk_core = !clk_core;

  ring_node #(
    .LANES (8)
  ) dut (
    .clk_ring            (clk_ring),
    .clk_core            (clk_core),
    .ring_rst_n          (ring_rst_n),
    .ring_core_rst_n     (ring_core_rst_n),
    .core_ring_rst_n     (core_ring_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_ack         (ring_in_ack),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_ack        (ring_out_ack),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .cfg_enable          (cfg_enable),
    .cfg_shift           (cfg_shift),
    .cfg_factor          (cfg_factor),
    .cfg_hyp_step        (cfg_hyp_step),
    .cfg_hyp_base        (cfg_hyp_base),
    .desc_valid          (desc_valid),
    .desc_pop            (desc_pop),
    .desc_peer           (desc_peer),
    .desc_tag            (desc_tag),
    .desc_hyps           (desc_hyps),
    .desc_seed           (desc_seed),
    .desc_rx_time        (desc_rx_time),
    .desc_tx_time        (desc_tx_time),
    .desc_turnaround     (desc_turnaround),
    .ev_occ_done         (events[0]),
    .ev_occ_no_desc      (events[1]),
    .ev_occ_tag_mismatch (events[2]),
    .ev_occ_truncated    (events[3]),
    .ev_occ_reset        (events[4]),
    .ev_desc_dropped     (events[5]),
    .ev_profile_wait     (events[6]),
    .ev_re_dropped       (events[7]),
    .ev_ctx_error        (events[8])
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // One ring transfer, driven at the falling edge and seen one edge later
  task automatic transfer(input bit valid, input bit write, input bit ack, input logic [15:0] addr,
                          input logic [31:0] data, output bit out_ack, output logic [31:0] out_data);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_write = write;
    ring_in_ack = ack;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge clk_ring);
    check(ring_out_valid == valid, $sformatf("valid forwarded at %h", addr));
    check(ring_out_write == write, $sformatf("write forwarded at %h", addr));
    check(ring_out_addr == addr, $sformatf("address forwarded at %h", addr));
    out_ack = ring_out_ack;
    out_data = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_ack = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] data, output bit out_ack);
    logic [31:0] out_data;
    transfer(1'b1, 1'b1, 1'b0, {8'h5C, offset}, data, out_ack, out_data);
    check(out_data == data, $sformatf("write data forwarded at %h", offset));
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] data);
    bit out_ack;
    transfer(1'b1, 1'b0, 1'b0, {8'h5C, offset}, 32'hDEAD_BEEF, out_ack, data);
    check(out_ack, $sformatf("read acknowledged at %h", offset));
  endtask

  task automatic expect_read(input logic [7:0] offset, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(offset, data);
    check(data == expected, $sformatf("read %h gave %h, expected %h", offset, data, expected));
  endtask

  task automatic write_acked(input logic [7:0] offset, input logic [31:0] data);
    bit out_ack;
    reg_write(offset, data, out_ack);
    check(out_ack, $sformatf("write acknowledged at %h", offset));
  endtask

  task automatic post(input logic [6:0] peer, input logic [3:0] tag, input logic [7:0] hyps,
                      input logic [30:0] seed, input logic [31:0] rx, input logic [31:0] tx,
                      input logic [31:0] turnaround, output bit out_ack);
    write_acked(8'h08, {8'd0, hyps, 4'd0, tag, 1'b0, peer});
    write_acked(8'h09, {1'b0, seed});
    write_acked(8'h0A, rx);
    write_acked(8'h0B, tx);
    write_acked(8'h0C, turnaround);
    reg_write(8'h0D, 32'd0, out_ack);
  endtask

  function automatic logic [7:0] mapped_hyps(input logic [7:0] hyps);
    return (hyps == 8'd0 || hyps > 8'd128) ? 8'd128 : hyps;
  endfunction

  function automatic logic [7:0] hyps_of(input int n);
    logic [7:0] table_hyps [8] = '{8'd0, 8'd200, 8'd5, 8'd128, 8'd129, 8'd1, 8'd64, 8'd255};
    return table_hyps[n % 8];
  endfunction

  task automatic expect_staged(input int n);
    check(desc_valid, $sformatf("descriptor %0d staged", n));
    check(desc_peer == 7'(n * 11 + 3), $sformatf("descriptor %0d peer %h", n, desc_peer));
    check(desc_tag == 4'(n), $sformatf("descriptor %0d tag %h", n, desc_tag));
    check(desc_hyps == mapped_hyps(hyps_of(n)), $sformatf("descriptor %0d hyps %0d", n, desc_hyps));
    check(desc_seed == 31'(32'h1234_5678 * (n + 1)), $sformatf("descriptor %0d seed", n));
    check(desc_rx_time == 32'h8000_0000 + 32'(n), $sformatf("descriptor %0d rx time", n));
    check(desc_tx_time == 32'h4000_0000 + 32'(n), $sformatf("descriptor %0d tx time", n));
    check(desc_turnaround == 32'h0000_1000 + 32'(n), $sformatf("descriptor %0d turnaround", n));
  endtask

  task automatic post_numbered(input int n, output bit out_ack);
    post(7'(n * 11 + 3), 4'(n), hyps_of(n), 31'(32'h1234_5678 * (n + 1)), 32'h8000_0000 + 32'(n),
         32'h4000_0000 + 32'(n), 32'h0000_1000 + 32'(n), out_ack);
  endtask

  task automatic pop_staged;
    @(negedge clk_core);
    desc_pop = 1'b1;
    @(negedge clk_core);
    desc_pop = 1'b0;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic pulse_events(input int counts [9]);
    for (int i = 0; i < 9; i++) begin
      for (int k = 0; k < counts[i]; k++) begin
        @(negedge clk_core);
        events[i] = 1'b1;
        @(negedge clk_core);
        events[i] = 1'b0;
      end
    end
  endtask

  // Age of the status that a read sees at each ring edge
  // A value's age is the time since the counters last held it, 0 while they
  // still do. Values the counters held in the last 1 us are kept for this.
  localparam realtime STALE_NS = 98.0;
  localparam realtime SINGLE_NS = 32.0;

  logic [8:0][15:0] past_counts [$];
  realtime          past_until [$];
  logic [8:0][15:0] current_counts = '0;
  realtime          oldest_status = 0.0;
  bit               status_settled = 1'b0;

  always @(dut.counts) begin
    past_counts.push_back(current_counts);
    past_until.push_back($realtime);
    current_counts = dut.counts;
    while (past_until.size() > 0 && past_until[0] < $realtime - 1000.0) begin
      void'(past_counts.pop_front());
      void'(past_until.pop_front());
    end
  end

  always @(posedge clk_ring) begin
    if (status_settled && ring_core_rst_n && core_ring_rst_n && dut.status_shadow != dut.counts) begin
      int match;
      match = -1;
      for (int i = past_counts.size() - 1; i >= 0 && match < 0; i--) begin
        if (past_counts[i] == dut.status_shadow) begin
          match = i;
        end
      end
      if (match < 0) begin
        check(1'b0, "status shadow holds no value of the counters in the last 1 us");
      end else if ($realtime - past_until[match] > oldest_status) begin
        oldest_status = $realtime - past_until[match];
      end
    end
    // The shadow holds counters once the first snapshot after a reset is in
    if (!ring_core_rst_n || !core_ring_rst_n) begin
      status_settled = 1'b0;
    end else if (dut.status_take) begin
      status_settled = 1'b1;
    end
  end

  // Snapshots and the edges of their gated clocks
  int snapshots = 0;
  int hold_edges = 0;
  int shadow_edges = 0;

  always @(posedge clk_core) begin
    if (dut.status_start) begin
      snapshots++;
    end
  end

  always @(posedge dut.status_hold_clk) begin
    hold_edges++;
  end

  always @(posedge dut.status_shadow_clk) begin
    shadow_edges++;
  end

  // Edges of each counter's gated clock
  int counter_edges [9] = '{default: 0};

  for (genvar i = 0; i < 9; i++) begin : g_counter_edges
    always @(posedge dut.u_counters.g_counter[i].counter_clk) begin
      counter_edges[i]++;
    end
  end

  // Snapshot flag while only full counters see events
  bit full_window = 1'b0;
  int flag_cycles = 0;

  always @(posedge clk_core) begin
    if (full_window && (dut.status_changed || dut.status_dirty || dut.status_start || dut.status_req)) begin
      flag_cycles++;
    end
  end

  // Core reset as the reset controller sequences it: ring side closes first
  task automatic core_reset;
    @(negedge clk_ring);
    ring_core_rst_n = 1'b0;
    wait_ring(3);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    core_ring_rst_n = 1'b0;
    wait_ring(8);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_ring_rst_n = 1'b1;
    wait_ring(2);
    ring_core_rst_n = 1'b1;
  endtask

  // Ring reset: core side closes first
  task automatic ring_reset;
    @(negedge clk_core);
    core_ring_rst_n = 1'b0;
    wait_ring(2);
    @(posedge clk_ring);
    #1;
    ring_rst_n = 1'b0;
    ring_core_rst_n = 1'b0;
    check(!ring_out_valid, "ring_out_valid low in the first cycle of reset");
    wait_ring(8);
    ring_rst_n = 1'b1;
    ring_core_rst_n = 1'b1;
    wait_ring(1);
    @(negedge clk_core);
    core_ring_rst_n = 1'b1;
  endtask

  logic [31:0] data;
  bit          ack;
  int          counts [9];
  int          waited;
  int          snapshots_before;
  int          hold_before;
  int          shadow_before;
  realtime     changed_at;
  int          edges_before [9];

  initial begin
    // Power-up reset
    wait_ring(10);
    core_rst_n = 1'b1;
    core_ring_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_core_rst_n = 1'b1;
    wait_ring(20);

    // Reset values and unused addresses
    expect_read(8'h00, 32'h4D02_0008);
    expect_read(8'h01, 32'h0000_0001);
    expect_read(8'h02, 32'h0000_4012);
    expect_read(8'h03, 32'h0000_0505);
    expect_read(8'h04, 32'h0000_0000);
    for (int a = 8; a <= 25; a++) begin
      expect_read(8'(a), 32'd0);
    end
    foreach (counts[i]) counts[i] = 0;
    expect_read(8'h05, 32'd0);
    expect_read(8'h0E, 32'd0);
    expect_read(8'h1A, 32'd0);
    expect_read(8'hFF, 32'd0);
    check(cfg_enable == 1'b1 && cfg_shift == 5'd18 && cfg_factor == 8'h40, "core configuration defaults");
    check(cfg_hyp_step == 20'h00505 && cfg_hyp_base == 20'd0, "core hypothesis defaults");
    check(!desc_valid, "no descriptor staged after reset");

    // Forwarding: outside the window, already acknowledged, not valid
    transfer(1'b1, 1'b0, 1'b0, 16'h5D01, 32'h1111_2222, ack, data);
    check(!ack && data == 32'h1111_2222, "transfer outside the window forwarded unchanged");
    transfer(1'b1, 1'b0, 1'b1, 16'h5C00, 32'h3333_4444, ack, data);
    check(ack && data == 32'h3333_4444, "acknowledged transfer forwarded unchanged");
    transfer(1'b1, 1'b1, 1'b1, 16'h5C01, 32'h0000_0000, ack, data);
    check(ack, "acknowledged write forwarded");
    expect_read(8'h01, 32'h0000_0001);
    transfer(1'b0, 1'b1, 1'b0, 16'h5C01, 32'h0000_0000, ack, data);
    check(!ack, "invalid transfer not acknowledged");
    expect_read(8'h01, 32'h0000_0001);

    // Read-write registers, with unused bits dropped
    write_acked(8'h01, 32'hFFFF_FFFE);
    expect_read(8'h01, 32'h0000_0000);
    write_acked(8'h02, 32'hFFFF_A5F7);
    expect_read(8'h02, 32'h0000_A517);
    write_acked(8'h03, 32'hFFF1_2345);
    expect_read(8'h03, 32'h0001_2345);
    write_acked(8'h04, 32'hABCD_EF01);
    waited = 0;
    while (cfg_hyp_base != 20'hDEF01 && waited < 100) begin
      wait_ring(1);
      waited++;
    end
    check(waited < 100, "configuration write reached the core domain within 1 us");
    $display("configuration reached the core %0d ring cycles after the write", waited);
    expect_read(8'h04, 32'h000D_EF01);
    write_acked(8'h08, 32'hFFFF_FFFF);
    expect_read(8'h08, 32'h00FF_0F7F);
    write_acked(8'h09, 32'hFFFF_FFFF);
    expect_read(8'h09, 32'h7FFF_FFFF);
    write_acked(8'h0A, 32'hA5A5_0001);
    expect_read(8'h0A, 32'hA5A5_0001);
    write_acked(8'h0B, 32'h5A5A_0002);
    expect_read(8'h0B, 32'h5A5A_0002);
    write_acked(8'h0C, 32'h0F0F_0003);
    expect_read(8'h0C, 32'h0F0F_0003);

    // Read-only and unused addresses: acknowledged and ignored
    write_acked(8'h00, 32'h0);
    expect_read(8'h00, 32'h4D02_0008);
    write_acked(8'h10, 32'h7);
    expect_read(8'h10, 32'h0);
    write_acked(8'h11, 32'h55);
    expect_read(8'h11, 32'h0);
    write_acked(8'h05, 32'h55);
    expect_read(8'h05, 32'h0);

    // Configuration reaches the core domain within 1 us
    waited = 0;
    while (!(cfg_enable == 1'b0 && cfg_shift == 5'h17 && cfg_factor == 8'hA5 &&
             cfg_hyp_step == 20'h12345 && cfg_hyp_base == 20'hDEF01) && waited < 100) begin
      wait_ring(1);
      waited++;
    end
    check(waited < 100, "configuration copied to the core domain");

    // Descriptors: one staged, four queued, the sixth refused
    for (int n = 0; n < 5; n++) begin
      post_numbered(n, ack);
      check(ack, $sformatf("post %0d acknowledged", n));
      wait_ring(12);
    end
    expect_staged(0);
    expect_read(8'h10, 32'd4);
    post_numbered(5, ack);
    check(!ack, "post refused with four descriptors queued");
    expect_read(8'h10, 32'd4);
    expect_read(8'h08, {8'd0, hyps_of(5), 4'd0, 4'd5, 1'b0, 7'(5 * 11 + 3)});

    // Staging hands the descriptors over in order
    for (int n = 0; n < 5; n++) begin
      expect_staged(n);
      pop_staged();
      waited = 0;
      while (!desc_valid && waited < 1000 && n < 4) begin
        @(negedge clk_core);
        waited++;
      end
    end
    wait_ring(12);
    check(!desc_valid, "staging empty after five pops");
    expect_read(8'h10, 32'd0);

    // Status counters and snapshot refresh
    counts = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
    pulse_events(counts);
    wait_ring(12);
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'(counts[i]));
    end
    @(negedge clk_core);
    events[7] = 1'b1;
    @(negedge clk_core);
    events[7] = 1'b0;
    waited = 0;
    data = 32'd0;
    while (data != 32'd9 && waited < 100) begin
      reg_read(8'h18, data);
      waited++;
    end
    check(waited < 100, "status refreshed within 1 us");
    $display("status refreshed after %0d reads", waited);

    // Counter wraps at 16 bits
    for (int k = 0; k < 65536; k++) begin
      @(negedge clk_core);
      events[0] = 1'b1;
    end
    @(negedge clk_core);
    events[0] = 1'b0;
    wait_ring(12);
    expect_read(8'h11, 32'd1);

    // Snapshot only after a change: none while the counters are still
    wait_ring(20);
    snapshots_before = snapshots;
    hold_before = hold_edges;
    shadow_before = shadow_edges;
    wait_ring(200);
    check(snapshots == snapshots_before, "no snapshot while the counters are still");
    check(hold_edges == hold_before && shadow_edges == shadow_before, "snapshot clocks still while the counters are");
    check(!dut.status_req && !dut.status_ack, "status handshake idle while the counters are still");
    check(dut.status_shadow == dut.counts, "status shadow equals the still counters");

    // One event, one snapshot, and the ring side equal to the counters
    @(negedge clk_core);
    events[5] = 1'b1;
    @(dut.counts);
    changed_at = $realtime;
    @(negedge clk_core);
    events[5] = 1'b0;
    while (dut.status_shadow != dut.counts && $realtime - changed_at < 1000.0) begin
      #0.25;
    end
    check(dut.status_shadow == dut.counts, "status shadow equals the counters after one event");
    check($realtime - changed_at <= SINGLE_NS, $sformatf("single change reached the ring after %0.1f ns", $realtime - changed_at));
    $display("a single change reached the ring side after %0.1f ns", $realtime - changed_at);
    wait_ring(20);
    check(snapshots == snapshots_before + 1, $sformatf("%0d snapshots after one event, expected 1", snapshots - snapshots_before));
    check(hold_edges == hold_before + 1 && shadow_edges == shadow_before + 1, "snapshot registers loaded once");
    expect_read(8'h16, 32'd7);
    expect_read(8'h11, 32'd1);
    expect_read(8'h18, 32'd9);

    // Core reset: counters and staging cleared, configuration and queued descriptors sent again
    post_numbered(6, ack);
    post_numbered(7, ack);
    wait_ring(12);
    expect_staged(6);
    expect_read(8'h10, 32'd1);
    core_reset();
    check(!desc_valid || desc_tag == 4'd7, "staged descriptor cleared by core reset");
    waited = 0;
    while (!(desc_valid && cfg_factor == 8'hA5) && waited < 100) begin
      wait_ring(1);
      waited++;
    end
    check(waited < 100, "descriptor and configuration sent again after core reset");
    expect_staged(7);
    check(cfg_enable == 1'b0 && cfg_shift == 5'h17 && cfg_hyp_base == 20'hDEF01, "configuration restored");
    wait_ring(12);
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'd0);
    end

    // Ring reset: registers, queue and core copy back to defaults
    counts = '{2, 0, 1, 0, 0, 3, 0, 0, 1};
    pulse_events(counts);
    post_numbered(8, ack);
    wait_ring(12);
    expect_read(8'h10, 32'd1);
    ring_reset();
    check(!desc_valid, "staged descriptor cleared by ring reset");
    check(cfg_enable == 1'b1 && cfg_factor == 8'h40 && cfg_hyp_step == 20'h00505, "core copy back to defaults");
    expect_read(8'h10, 32'd0);
    expect_read(8'h02, 32'h0000_4012);
    expect_read(8'h0A, 32'd0);
    wait_ring(20);
    check(!desc_valid, "no descriptor after ring reset");
    post_numbered(9, ack);
    check(ack, "post accepted after ring reset");
    wait_ring(12);
    expect_staged(9);

    // The ring reset cleared the shadow but not the counters, so a snapshot followed it
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'(counts[i]));
    end

    // Saturation: every counter to 0xFFFF from a core reset
    core_reset();
    wait_ring(12);
    for (int k = 0; k < 65535; k++) begin
      @(negedge clk_core);
      events = '1;
    end
    @(negedge clk_core);
    events = '0;
    wait_ring(12);
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'hFFFF);
    end

    // Events at the eight full counters: gates closed, no flag, no snapshot
    wait_ring(20);
    snapshots_before = snapshots;
    hold_before = hold_edges;
    shadow_before = shadow_edges;
    edges_before = counter_edges;
    flag_cycles = 0;
    full_window = 1'b1;
    for (int i = 1; i < 9; i++) begin
      @(negedge clk_core);
      events[i] = 1'b1;
      @(negedge clk_core);
      events[i] = 1'b0;
    end
    repeat (200) begin
      @(negedge clk_core);
      events = 9'h1FE;
    end
    @(negedge clk_core);
    events = '0;
    wait_ring(20);
    full_window = 1'b0;
    for (int i = 1; i < 9; i++) begin
      check(counter_edges[i] == edges_before[i],
            $sformatf("gate of counter %0d opened %0d times at 0xFFFF", i, counter_edges[i] - edges_before[i]));
      check(dut.counts[i] == 16'hFFFF, $sformatf("counter %0d left 0xFFFF: %h", i, dut.counts[i]));
    end
    check(flag_cycles == 0,
          $sformatf("snapshot flag or request up in %0d cycles of events at full counters", flag_cycles));
    check(snapshots == snapshots_before,
          $sformatf("%0d snapshots from events at full counters", snapshots - snapshots_before));
    check(hold_edges == hold_before && shadow_edges == shadow_before, "snapshot clocks still at full counters");
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'hFFFF);
    end

    // OCC_DONE wraps to 0 and counts on, with the others full in the same cycle
    snapshots_before = snapshots;
    edges_before = counter_edges;
    @(negedge clk_core);
    events = '1;
    @(negedge clk_core);
    events = '0;
    wait_ring(12);
    check(snapshots == snapshots_before + 1,
          $sformatf("%0d snapshots after OCC_DONE wrapped, expected 1", snapshots - snapshots_before));
    check(counter_edges[0] == edges_before[0] + 1, "gate of OCC_DONE opened once to wrap");
    for (int i = 1; i < 9; i++) begin
      check(counter_edges[i] == edges_before[i], $sformatf("gate of counter %0d opened at 0xFFFF with OCC_DONE", i));
    end
    expect_read(8'h11, 32'd0);
    for (int i = 1; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'hFFFF);
    end
    for (int k = 0; k < 3; k++) begin
      @(negedge clk_core);
      events[0] = 1'b1;
      @(negedge clk_core);
      events[0] = 1'b0;
    end
    wait_ring(12);
    expect_read(8'h11, 32'd3);

    // Core reset clears the full counters, which count again
    core_reset();
    wait_ring(12);
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'd0);
    end
    counts = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
    pulse_events(counts);
    wait_ring(12);
    for (int i = 0; i < 9; i++) begin
      expect_read(8'(8'h11 + i), 32'(counts[i]));
    end

    check(oldest_status <= STALE_NS, $sformatf("a read saw status %0.1f ns old", oldest_status));
    $display("oldest status seen by a read: %0.1f ns", oldest_status);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
