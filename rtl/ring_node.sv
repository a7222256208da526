// Ring node: ring forwarding, registers, descriptor queue and the crossings
// to clk_core. Configuration and descriptors go to the core domain, and the
// status snapshot comes back, each by a four-phase request and acknowledge
// handshake whose data registers stay still while the request is up. The
// status counters run in the core domain and are snapshotted after a change.
module ring_node #(
  parameter int LANES = 8
) (
  input  logic        clk_ring,
  input  logic        clk_core,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        core_ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        cfg_enable,
  output logic [4:0]  cfg_shift,
  output logic [7:0]  cfg_factor,
  output logic [19:0] cfg_hyp_step,
  output logic [19:0] cfg_hyp_base,

  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [6:0]  desc_peer,
  output logic [3:0]  desc_tag,
  output logic [7:0]  desc_hyps,
  output logic [30:0] desc_seed,
  output logic [31:0] desc_rx_time,
  output logic [31:0] desc_tx_time,
  output logic [31:0] desc_turnaround,

  input  logic        ev_occ_done,
  input  logic        ev_occ_no_desc,
  input  logic        ev_occ_tag_mismatch,
  input  logic        ev_occ_truncated,
  input  logic        ev_occ_reset,
  input  logic        ev_desc_dropped,
  input  logic        ev_profile_wait,
  input  logic        ev_re_dropped,
  input  logic        ev_ctx_error
);

  // Ring domain
  logic            control_enable;
  logic [4:0]      corr_shift;
  logic [7:0]      corr_factor;
  logic [19:0]     hyp_step;
  logic [19:0]     hyp_base;
  logic            config_write;
  logic            desc_post;
  logic [145:0]    desc_data;
  logic [145:0]    queue_head;
  logic [2:0]      queue_level;
  logic            queue_full;
  logic            queue_empty;
  logic [8:0][15:0] status_shadow;

  ring_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .control_enable (control_enable),
    .corr_shift     (corr_shift),
    .corr_factor    (corr_factor),
    .hyp_step       (hyp_step),
    .hyp_base       (hyp_base),
    .config_write   (config_write),
    .desc_post      (desc_post),
    .desc_data      (desc_data),
    .queue_level    (queue_level),
    .queue_full     (queue_full),
    .status         (status_shadow)
  );

  // Descriptor queue
  logic desc_req;
  logic desc_ack;
  logic desc_start;
  logic desc_idle;
  logic desc_done;

  desc_queue #(
    .WIDTH (146)
  ) u_queue (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .scan_en   (scan_en),
    .push      (desc_post),
    .push_data (desc_data),
    .pop       (desc_done),
    .head      (queue_head),
    .level     (queue_level),
    .full      (queue_full),
    .empty     (queue_empty)
  );

  // Descriptor handshake, ring side
  assign desc_start = !queue_empty & desc_idle;

  handshake_tx u_desc_tx (
    .clk   (clk_ring),
    .rst_n (ring_core_rst_n),
    .start (desc_start),
    .ack   (desc_ack),
    .req   (desc_req),
    .idle  (desc_idle),
    .done  (desc_done)
  );

  // Configuration handshake, ring side
  // Pending starts at 1 so that the configuration is sent again whenever
  // the crossing reopens after a reset of either domain.
  logic        config_pending;
  logic        config_req;
  logic        config_ack;
  logic        config_start;
  logic        config_idle;
  logic        config_hold_clk;
  logic        config_hold_enable;
  logic [4:0]  config_hold_shift;
  logic [7:0]  config_hold_factor;
  logic [19:0] config_hold_hyp_step;
  logic [19:0] config_hold_hyp_base;

  assign config_start = config_pending & config_idle;

  always_ff @(posedge clk_ring) begin
    if (!ring_core_rst_n) begin
      config_pending <= 1'b1;
    end else if (config_write) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  clock_gate u_config_hold_gate (
    .clk         (clk_ring),
    .enable      (config_start | !ring_core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold_enable <= control_enable;
    config_hold_shift <= corr_shift;
    config_hold_factor <= corr_factor;
    config_hold_hyp_step <= hyp_step;
    config_hold_hyp_base <= hyp_base;
  end

  handshake_tx u_config_tx (
    .clk   (clk_ring),
    .rst_n (ring_core_rst_n),
    .start (config_start),
    .ack   (config_ack),
    .req   (config_req),
    .idle  (config_idle),
    // verilator lint_off PINCONNECTEMPTY
    .done  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Status handshake, ring side
  logic            status_req;
  logic            status_ack;
  logic            status_take;
  logic            status_shadow_clk;
  logic [8:0][15:0] status_hold;

  handshake_rx u_status_rx (
    .clk    (clk_ring),
    .rst_n  (ring_core_rst_n),
    .req    (status_req),
    .accept (1'b1),
    .ack    (status_ack),
    .take   (status_take)
  );

  clock_gate u_status_shadow_gate (
    .clk         (clk_ring),
    .enable      (status_take | !ring_core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_shadow_clk)
  );

  always_ff @(posedge status_shadow_clk) begin
    if (!ring_core_rst_n) begin
      status_shadow <= '0;
    end else begin
      status_shadow <= status_hold;
    end
  end

  // Descriptor staging, core side
  logic desc_take;
  logic staging_clk;

  handshake_rx u_desc_rx (
    .clk    (clk_core),
    .rst_n  (core_ring_rst_n),
    .req    (desc_req),
    .accept (!desc_valid | desc_pop),
    .ack    (desc_ack),
    .take   (desc_take)
  );

  always_ff @(posedge clk_core) begin
    if (!core_ring_rst_n) begin
      desc_valid <= 1'b0;
    end else if (desc_take) begin
      desc_valid <= 1'b1;
    end else if (desc_pop) begin
      desc_valid <= 1'b0;
    end
  end

  clock_gate u_staging_gate (
    .clk         (clk_core),
    .enable      (desc_take | !core_ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    {desc_peer, desc_tag, desc_hyps, desc_seed, desc_rx_time, desc_tx_time, desc_turnaround} <= queue_head;
  end

  // Configuration copy, core side
  logic config_take;
  logic config_copy_clk;

  handshake_rx u_config_rx (
    .clk    (clk_core),
    .rst_n  (core_ring_rst_n),
    .req    (config_req),
    .accept (1'b1),
    .ack    (config_ack),
    .take   (config_take)
  );

  clock_gate u_config_copy_gate (
    .clk         (clk_core),
    .enable      (config_take | !core_ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_copy_clk)
  );

  always_ff @(posedge config_copy_clk) begin
    if (!core_ring_rst_n) begin
      cfg_enable <= 1'b1;
      cfg_shift <= 5'd18;
      cfg_factor <= 8'h40;
      cfg_hyp_step <= 20'h00505;
      cfg_hyp_base <= 20'd0;
    end else begin
      cfg_enable <= config_hold_enable;
      cfg_shift <= config_hold_shift;
      cfg_factor <= config_hold_factor;
      cfg_hyp_step <= config_hold_hyp_step;
      cfg_hyp_base <= config_hold_hyp_base;
    end
  end

  // Status counters and snapshot, core side
  logic [8:0][15:0] counts;
  logic [8:0]       counting;
  logic             status_changed;
  logic             status_dirty;
  logic             status_start;
  logic             status_idle;
  logic             status_hold_clk;

  // OCC_DONE wraps, since software follows progress by its differences; the
  // drop and error counters saturate.
  status_counters #(
    .COUNT    (9),
    .SATURATE (9'b1_1111_1110)
  ) u_counters (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .events   ({ev_ctx_error, ev_re_dropped, ev_profile_wait, ev_desc_dropped, ev_occ_reset,
                ev_occ_truncated, ev_occ_tag_mismatch, ev_occ_no_desc, ev_occ_done}),
    .counting (counting),
    .counts   (counts)
  );

  // Dirty starts at 1 so that a snapshot follows every reset of either
  // side, since a ring reset clears the shadow but not the counters.
  // An event at a full counter changes nothing, so it starts no snapshot.
  assign status_changed = (|counting) | !core_rst_n;
  assign status_start = status_dirty & status_idle;

  always_ff @(posedge clk_core) begin
    if (!core_ring_rst_n) begin
      status_dirty <= 1'b1;
    end else if (status_changed) begin
      status_dirty <= 1'b1;
    end else if (status_start) begin
      status_dirty <= 1'b0;
    end
  end

  // The hold register loads in core's own reset but not in a ring reset,
  // where the ring side may still take a request that core has lowered.
  clock_gate u_status_hold_gate (
    .clk         (clk_core),
    .enable      (status_start | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= counts;
  end

  handshake_tx u_status_tx (
    .clk   (clk_core),
    .rst_n (core_ring_rst_n),
    .start (status_start),
    .ack   (status_ack),
    .req   (status_req),
    .idle  (status_idle),
    // verilator lint_off PINCONNECTEMPTY
    .done  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Crossing data held while the request is up
  desc_head_stable: assert property (@(posedge clk_ring) disable iff (ring_core_rst_n !== 1'b1)
    desc_req |=> !desc_req || $stable(queue_head));
  config_hold_stable: assert property (@(posedge clk_ring) disable iff (ring_core_rst_n !== 1'b1)
    config_req |=> !config_req || $stable({config_hold_enable, config_hold_shift, config_hold_factor,
                                            config_hold_hyp_step, config_hold_hyp_base}));
  status_hold_stable: assert property (@(posedge clk_core) disable iff (core_ring_rst_n !== 1'b1)
    status_req |=> !status_req || $stable(status_hold));

  // A clean snapshot equals the counters
  status_clean_exact: assert property (@(posedge clk_core) disable iff (core_ring_rst_n !== 1'b1)
    !status_dirty |-> status_hold == counts);

  // Staged descriptor held until popped
  desc_pop_when_valid: assert property (@(posedge clk_core) disable iff (core_ring_rst_n !== 1'b1)
    desc_pop |-> desc_valid);
  desc_staging_stable: assert property (@(posedge clk_core) disable iff (core_ring_rst_n !== 1'b1)
    desc_valid && !desc_pop |=> desc_valid && $stable({desc_peer, desc_tag, desc_hyps, desc_seed,
                                                       desc_rx_time, desc_tx_time, desc_turnaround}));

endmodule
