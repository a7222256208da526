// Moonbow-SLR sidelink carrier-phase ranging engine
module moonbow_slr #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_smp,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_smp_n,
  input  logic         rst_ring_n,

  input  logic         re_valid,
  output logic         re_ready,
  input  logic [47:0]  re_data,
  input  logic [15:0]  re_index,

  output logic         fab_res_tvalid,
  input  logic         fab_res_tready,
  output logic [127:0] fab_res_tdata,
  output logic         fab_res_tlast,

  input  logic         fab_ctx_req_valid,
  output logic         fab_ctx_req_ready,
  input  logic         fab_ctx_req_write,
  input  logic [6:0]   fab_ctx_req_peer,
  input  logic [1:0]   fab_ctx_req_word,
  input  logic [127:0] fab_ctx_req_data,
  output logic         fab_ctx_rsp_valid,
  input  logic         fab_ctx_rsp_ready,
  output logic [127:0] fab_ctx_rsp_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched in layout, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic fab_rst_n;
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

  reset_ctrl u_reset_ctrl (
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
    // The FIFO's write side is all of the smp domain, and it takes the crossing reset smp_core_rst_n.
    // verilator lint_off PINCONNECTEMPTY
    .smp_rst_n       (),
    // verilator lint_on PINCONNECTEMPTY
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

  // RE FIFO
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;

  re_fifo u_re_fifo (
    .clk_smp    (clk_smp),
    .wr_rst_n   (smp_core_rst_n),
    .wr_closing (smp_closing),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .re_data    (re_data),
    .re_index   (re_index),
    .clk_core   (clk_core),
    .rd_rst_n   (core_smp_rst_n),
    .rd_closing (core_closing),
    .scan_en    (scan_en),
    .out_valid  (fifo_valid),
    .out_ready  (fifo_ready),
    .out_data   (fifo_data)
  );

  // Ring node
  logic        cfg_enable;
  logic [4:0]  cfg_shift;
  logic [7:0]  cfg_factor;
  logic [19:0] cfg_hyp_step;
  logic [19:0] cfg_hyp_base;
  logic        desc_valid;
  logic        desc_pop;
  logic [6:0]  desc_peer;
  logic [3:0]  desc_tag;
  logic [7:0]  desc_hyps;
  logic [30:0] desc_seed;
  logic [31:0] desc_rx_time;
  logic [31:0] desc_tx_time;
  logic [31:0] desc_turnaround;
  logic        ev_occ_done;
  logic        ev_occ_no_desc;
  logic        ev_occ_tag_mismatch;
  logic        ev_occ_truncated;
  logic        ev_occ_reset;
  logic        ev_desc_dropped;
  logic        ev_profile_wait;
  logic        ev_re_dropped;
  logic        ev_ctx_error;

  ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .clk_ring            (clk_ring),
    .clk_core            (clk_core),
    .ring_rst_n          (ring_rst_n),
    .ring_core_rst_n     (ring_core_rst_n),
    .core_ring_rst_n     (core_ring_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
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
    .ev_occ_done         (ev_occ_done),
    .ev_occ_no_desc      (ev_occ_no_desc),
    .ev_occ_tag_mismatch (ev_occ_tag_mismatch),
    .ev_occ_truncated    (ev_occ_truncated),
    .ev_occ_reset        (ev_occ_reset),
    .ev_desc_dropped     (ev_desc_dropped),
    .ev_profile_wait     (ev_profile_wait),
    .ev_re_dropped       (ev_re_dropped),
    .ev_ctx_error        (ev_ctx_error)
  );

  // Descrambler
  logic        est_wr_en;
  logic        est_wr_bank;
  logic [9:0]  est_wr_addr;
  logic [63:0] est_wr_data;
  logic        occ_valid;
  logic        occ_ready;
  logic        occ_bank;
  logic [6:0]  occ_peer;
  logic [3:0]  occ_tag;
  logic [7:0]  occ_hyps;
  logic [31:0] occ_rx_time;
  logic [31:0] occ_tx_time;
  logic [31:0] occ_turnaround;
  logic        bank_release_pulse;
  logic        bank_release_id;

  descrambler u_descrambler (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .smp_rst_n           (core_smp_rst_n),
    .scan_en             (scan_en),
    .in_valid            (fifo_valid),
    .in_ready            (fifo_ready),
    .in_data             (fifo_data),
    .cfg_enable          (cfg_enable),
    .desc_valid          (desc_valid),
    .desc_pop            (desc_pop),
    .desc_peer           (desc_peer),
    .desc_tag            (desc_tag),
    .desc_hyps           (desc_hyps),
    .desc_seed           (desc_seed),
    .desc_rx_time        (desc_rx_time),
    .desc_tx_time        (desc_tx_time),
    .desc_turnaround     (desc_turnaround),
    .est_wr_en           (est_wr_en),
    .est_wr_bank         (est_wr_bank),
    .est_wr_addr         (est_wr_addr),
    .est_wr_data         (est_wr_data),
    .occ_valid           (occ_valid),
    .occ_ready           (occ_ready),
    .occ_bank            (occ_bank),
    .occ_peer            (occ_peer),
    .occ_tag             (occ_tag),
    .occ_hyps            (occ_hyps),
    .occ_rx_time         (occ_rx_time),
    .occ_tx_time         (occ_tx_time),
    .occ_turnaround      (occ_turnaround),
    .bank_release_pulse  (bank_release_pulse),
    .bank_release_id     (bank_release_id),
    .ev_occ_no_desc      (ev_occ_no_desc),
    .ev_occ_tag_mismatch (ev_occ_tag_mismatch),
    .ev_occ_truncated    (ev_occ_truncated),
    .ev_occ_reset        (ev_occ_reset),
    .ev_desc_dropped     (ev_desc_dropped),
    .ev_re_dropped       (ev_re_dropped)
  );

  // Estimate buffer
  logic        est_rd_en;
  logic        est_rd_bank;
  logic [9:0]  est_rd_addr;
  logic [63:0] est_rd_data;

  est_buffer u_est_buffer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .est_wr_en   (est_wr_en),
    .est_wr_bank (est_wr_bank),
    .est_wr_addr (est_wr_addr),
    .est_wr_data (est_wr_data),
    .rd_en       (est_rd_en),
    .rd_bank     (est_rd_bank),
    .rd_addr     (est_rd_addr),
    .rd_data     (est_rd_data)
  );

  // Correlator
  logic        prof_wr_en;
  logic [7:0]  prof_wr_addr;
  logic [31:0] prof_wr_data;
  logic        prof_done_pulse;
  logic [6:0]  prof_peer;
  logic [3:0]  prof_tag;
  logic [7:0]  prof_hyps;
  logic [31:0] prof_rx_time;
  logic [31:0] prof_tx_time;
  logic [31:0] prof_turnaround;
  logic        prof_release_pulse;

  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .occ_valid          (occ_valid),
    .occ_ready          (occ_ready),
    .occ_bank           (occ_bank),
    .occ_peer           (occ_peer),
    .occ_tag            (occ_tag),
    .occ_hyps           (occ_hyps),
    .occ_rx_time        (occ_rx_time),
    .occ_tx_time        (occ_tx_time),
    .occ_turnaround     (occ_turnaround),
    .bank_release_pulse (bank_release_pulse),
    .bank_release_id    (bank_release_id),
    .est_rd_en          (est_rd_en),
    .est_rd_bank        (est_rd_bank),
    .est_rd_addr        (est_rd_addr),
    .est_rd_data        (est_rd_data),
    .cfg_shift          (cfg_shift),
    .cfg_hyp_step       (cfg_hyp_step),
    .cfg_hyp_base       (cfg_hyp_base),
    .prof_wr_en         (prof_wr_en),
    .prof_wr_addr       (prof_wr_addr),
    .prof_wr_data       (prof_wr_data),
    .prof_done_pulse    (prof_done_pulse),
    .prof_peer          (prof_peer),
    .prof_tag           (prof_tag),
    .prof_hyps          (prof_hyps),
    .prof_rx_time       (prof_rx_time),
    .prof_tx_time       (prof_tx_time),
    .prof_turnaround    (prof_turnaround),
    .prof_release_pulse (prof_release_pulse),
    .ev_profile_wait    (ev_profile_wait)
  );

  // Delay profile
  logic        prof_rd_en;
  logic [7:0]  prof_rd_addr;
  logic [31:0] prof_rd_data;

  delay_profile u_delay_profile (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (prof_wr_en),
    .wr_addr (prof_wr_addr),
    .wr_data (prof_wr_data),
    .rd_en   (prof_rd_en),
    .rd_addr (prof_rd_addr),
    .rd_data (prof_rd_data)
  );

  // First-path detector
  logic        det_valid;
  logic        det_ready;
  logic [6:0]  det_peer;
  logic [3:0]  det_tag;
  logic [31:0] det_rx_time;
  logic [31:0] det_tx_time;
  logic [31:0] det_turnaround;
  logic        det_found;
  logic [15:0] det_delay;
  logic [15:0] det_phase0;
  logic [15:0] det_phase1;
  logic        det_antenna;

  first_path u_first_path (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .prof_done_pulse    (prof_done_pulse),
    .prof_peer          (prof_peer),
    .prof_tag           (prof_tag),
    .prof_hyps          (prof_hyps),
    .prof_rx_time       (prof_rx_time),
    .prof_tx_time       (prof_tx_time),
    .prof_turnaround    (prof_turnaround),
    .prof_rd_en         (prof_rd_en),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data),
    .cfg_factor         (cfg_factor),
    .prof_release_pulse (prof_release_pulse),
    .det_valid          (det_valid),
    .det_ready          (det_ready),
    .det_peer           (det_peer),
    .det_tag            (det_tag),
    .det_rx_time        (det_rx_time),
    .det_tx_time        (det_tx_time),
    .det_turnaround     (det_turnaround),
    .det_found          (det_found),
    .det_delay          (det_delay),
    .det_phase0         (det_phase0),
    .det_phase1         (det_phase1),
    .det_antenna        (det_antenna)
  );

  // Kalman unwrapper
  logic         ctx_rd_valid;
  logic         ctx_rd_ready;
  logic [6:0]   ctx_rd_peer;
  logic         ctx_data_valid;
  logic [255:0] ctx_state;
  logic [63:0]  ctx_param;
  logic         ctx_wr_valid;
  logic [255:0] ctx_wr_state;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;

  kalman_unwrap u_kalman_unwrap (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_peer       (det_peer),
    .det_tag        (det_tag),
    .det_rx_time    (det_rx_time),
    .det_tx_time    (det_tx_time),
    .det_turnaround (det_turnaround),
    .det_found      (det_found),
    .det_delay      (det_delay),
    .det_phase0     (det_phase0),
    .det_phase1     (det_phase1),
    .det_antenna    (det_antenna),
    .ctx_rd_valid   (ctx_rd_valid),
    .ctx_rd_ready   (ctx_rd_ready),
    .ctx_rd_peer    (ctx_rd_peer),
    .ctx_data_valid (ctx_data_valid),
    .ctx_state      (ctx_state),
    .ctx_param      (ctx_param),
    .ctx_wr_valid   (ctx_wr_valid),
    .ctx_wr_state   (ctx_wr_state),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ev_occ_done    (ev_occ_done)
  );

  // Peer context
  peer_context u_peer_context (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_n             (core_rst_n),
    .core_fab_rst_n    (core_fab_rst_n),
    .fab_core_rst_n    (fab_core_rst_n),
    .fab_closing       (fab_closing),
    .scan_en           (scan_en),
    .ctx_rd_valid      (ctx_rd_valid),
    .ctx_rd_ready      (ctx_rd_ready),
    .ctx_rd_peer       (ctx_rd_peer),
    .ctx_data_valid    (ctx_data_valid),
    .ctx_state         (ctx_state),
    .ctx_param         (ctx_param),
    .ctx_wr_valid      (ctx_wr_valid),
    .ctx_wr_state      (ctx_wr_state),
    .fab_ctx_req_valid (fab_ctx_req_valid),
    .fab_ctx_req_ready (fab_ctx_req_ready),
    .fab_ctx_req_write (fab_ctx_req_write),
    .fab_ctx_req_peer  (fab_ctx_req_peer),
    .fab_ctx_req_word  (fab_ctx_req_word),
    .fab_ctx_req_data  (fab_ctx_req_data),
    .fab_ctx_rsp_valid (fab_ctx_rsp_valid),
    .fab_ctx_rsp_ready (fab_ctx_rsp_ready),
    .fab_ctx_rsp_data  (fab_ctx_rsp_data),
    .ev_ctx_error      (ev_ctx_error)
  );

  // Result queue
  result_queue u_result_queue (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .core_fab_rst_n (core_fab_rst_n),
    .fab_rst_n      (fab_rst_n),
    .fab_core_rst_n (fab_core_rst_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .fab_res_tvalid (fab_res_tvalid),
    .fab_res_tready (fab_res_tready),
    .fab_res_tdata  (fab_res_tdata),
    .fab_res_tlast  (fab_res_tlast)
  );

  assign scan_out = 16'd0;

endmodule
