// Peer context: the state and parameter SRAMs, shared by the Kalman unit's
// read-modify-write and the fabric's three-word loads and stores. A fabric
// request waits in a clk_fab slot and reaches clk_core by a toggle. The core
// answers with a toggle of its own and keeps the response data still until
// the fab side has copied them into its response register. The Kalman port
// has priority at the SRAMs, a locked peer holds back Kalman reads, and a
// peer with an update in flight holds back the fabric's word 0.
module peer_context (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_n,
  input  logic         core_fab_rst_n,
  input  logic         fab_core_rst_n,
  input  logic         fab_closing,
  input  logic         scan_en,

  input  logic         ctx_rd_valid,
  output logic         ctx_rd_ready,
  input  logic [6:0]   ctx_rd_peer,
  output logic         ctx_data_valid,
  output logic [255:0] ctx_state,
  output logic [63:0]  ctx_param,
  input  logic         ctx_wr_valid,
  input  logic [255:0] ctx_wr_state,

  input  logic         fab_ctx_req_valid,
  output logic         fab_ctx_req_ready,
  input  logic         fab_ctx_req_write,
  input  logic [6:0]   fab_ctx_req_peer,
  input  logic [1:0]   fab_ctx_req_word,
  input  logic [127:0] fab_ctx_req_data,
  output logic         fab_ctx_rsp_valid,
  input  logic         fab_ctx_rsp_ready,
  output logic [127:0] fab_ctx_rsp_data,

  output logic         ev_ctx_error
);

  typedef enum logic [1:0] {
    FROM_STATUS,
    FROM_STATE_LOW,
    FROM_STATE_HIGH,
    FROM_PARAM
  } source_t;

  // Fab side
  logic         fab_open_q;
  logic         request_toggle_q;
  logic         response_toggle_q;
  logic         slot_write_q;
  logic [6:0]   slot_peer_q;
  logic [1:0]   slot_word_q;
  logic [127:0] slot_data_q;
  logic         rsp_valid_q;
  logic [127:0] rsp_data_q;
  logic         request_take;
  logic         response_ready;
  logic         response_move;
  logic         slot_clk;
  logic         response_clk;

  // Core side of the crossing
  logic         core_open_q;
  logic         answer_toggle_q;
  logic         fetch_pending_q;
  source_t      source_q;
  logic [1:0]   status_q;
  logic         error_q;
  logic         access_active_q;
  logic         access_write_q;
  logic [6:0]   access_peer_q;
  logic [1:0]   access_word_q;
  logic [127:0] state_low_q;
  logic [127:0] state_high_q;
  logic [63:0]  param_q;
  logic [127:0] response_data;
  logic         state_low_clk;
  logic         state_high_clk;
  logic         param_clk;

  // Kalman side
  logic         inflight_q;
  logic [6:0]   inflight_peer_q;
  logic         kalman_read_q;
  logic         select_q;
  logic         kalman_read;
  logic         peer_locked;

  // Request decode
  logic         request_new;
  logic         fabric_turn;
  logic         continues;
  logic         peer_inflight;
  logic         stage_low;
  logic         stage_high;
  logic         commit;
  logic         fetch;
  logic         serve_high;
  logic         serve_param;
  logic         reject;
  logic         answer;
  logic         fabric_sram;

  // SRAM ports
  logic [6:0]   sram_peer;
  logic         state_we;
  logic [255:0] state_wdata;
  logic [1:0]   state_ce;
  logic [255:0] state_rdata_0;
  logic [255:0] state_rdata_1;
  logic [255:0] state_rdata;
  logic         param_ce;
  logic [63:0]  param_rdata;

  // SRAM clock gates
  logic         fabric_access;
  logic [1:0]   state_clock_enable;
  logic         param_clock_enable;

  // Request slot (clk_fab)
  // The slot closes while fab is busy, before core resets its side. A word
  // taken up to then reaches core at least two cycles before that reset.
  // It also closes while core is busy, and fab resets its side only after
  // core's reset has begun, so a word taken then is carried out or dropped
  // by core alone.
  assign fab_ctx_req_ready = fab_core_rst_n & !fab_closing & (request_toggle_q == response_toggle_q);
  assign request_take = fab_ctx_req_valid & fab_ctx_req_ready;

  clock_gate u_slot_gate (
    .clk         (clk_fab),
    .enable      (request_take | !fab_core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_write_q <= fab_ctx_req_write;
    slot_peer_q <= fab_ctx_req_peer;
    slot_word_q <= fab_ctx_req_word;
    slot_data_q <= fab_ctx_req_data;
  end

  // Response register (clk_fab)
  assign response_ready = core_open_q & (answer_toggle_q != response_toggle_q);
  assign response_move = response_ready & (!rsp_valid_q | fab_ctx_rsp_ready);

  always_ff @(posedge clk_fab) begin
    if (!fab_core_rst_n) begin
      fab_open_q <= 1'b0;
      request_toggle_q <= 1'b0;
      response_toggle_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      fab_open_q <= 1'b1;
      if (request_take) begin
        request_toggle_q <= !request_toggle_q;
      end
      if (response_move) begin
        response_toggle_q <= !response_toggle_q;
        rsp_valid_q <= 1'b1;
      end else if (fab_ctx_rsp_ready) begin
        rsp_valid_q <= 1'b0;
      end
    end
  end

  always_comb begin
    case (source_q)
      FROM_STATE_LOW: response_data = state_low_q;
      FROM_STATE_HIGH: response_data = state_high_q;
      FROM_PARAM: response_data = {64'd0, param_q};
      default: response_data = {126'd0, status_q};
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk_fab),
    .enable      (response_move | !fab_core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data_q <= response_data;
  end

  assign fab_ctx_rsp_valid = rsp_valid_q & fab_core_rst_n;
  assign fab_ctx_rsp_data = rsp_data_q;

  // Kalman port
  // A read waits for a locked peer and for any write-back in the same cycle.
  assign peer_locked = access_active_q && access_peer_q == ctx_rd_peer;
  assign ctx_rd_ready = !ctx_wr_valid && !peer_locked;
  assign kalman_read = ctx_rd_valid && ctx_rd_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inflight_q <= 1'b0;
      kalman_read_q <= 1'b0;
      select_q <= 1'b0;
    end else begin
      kalman_read_q <= kalman_read;
      // State SRAM of the last read, which gives the read data
      if (kalman_read || fetch) begin
        select_q <= sram_peer[6];
      end
      if (kalman_read) begin
        inflight_q <= 1'b1;
      end else if (ctx_wr_valid) begin
        inflight_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (kalman_read) begin
      inflight_peer_q <= ctx_rd_peer;
    end
  end

  assign ctx_data_valid = kalman_read_q;
  assign ctx_state = state_rdata;
  assign ctx_param = param_rdata;

  // Request decode (clk_core)
  // The fabric takes the SRAMs only in cycles that the Kalman port leaves
  // free, and never while the core side of the crossing is held in reset.
  assign request_new = fab_open_q && request_toggle_q != answer_toggle_q;
  assign fabric_turn = core_fab_rst_n && request_new && !fetch_pending_q && !kalman_read && !ctx_wr_valid;
  assign continues = access_active_q && slot_peer_q == access_peer_q && slot_write_q == access_write_q && slot_word_q == access_word_q;
  assign peer_inflight = inflight_q && inflight_peer_q == slot_peer_q;

  assign stage_low = fabric_turn && slot_write_q && slot_word_q == 2'd0 && !peer_inflight;
  assign stage_high = fabric_turn && slot_write_q && slot_word_q == 2'd1 && continues;
  assign commit = fabric_turn && slot_write_q && slot_word_q == 2'd2 && continues;
  assign fetch = fabric_turn && !slot_write_q && slot_word_q == 2'd0 && !peer_inflight;
  assign serve_high = fabric_turn && !slot_write_q && slot_word_q == 2'd1 && continues;
  assign serve_param = fabric_turn && !slot_write_q && slot_word_q == 2'd2 && continues;
  assign reject = fabric_turn && slot_word_q != 2'd0 && !continues;
  assign answer = stage_low || stage_high || commit || serve_high || serve_param || reject || fetch_pending_q;
  assign fabric_sram = commit || fetch;

  // Access state and answer (clk_core)
  always_ff @(posedge clk_core) begin
    if (!core_fab_rst_n) begin
      core_open_q <= 1'b0;
      answer_toggle_q <= 1'b0;
      fetch_pending_q <= 1'b0;
      source_q <= FROM_STATUS;
      status_q <= 2'd0;
      error_q <= 1'b0;
      access_active_q <= 1'b0;
      access_write_q <= 1'b0;
      access_peer_q <= 7'd0;
      access_word_q <= 2'd0;
    end else begin
      core_open_q <= 1'b1;
      fetch_pending_q <= fetch;
      error_q <= reject;
      if (answer) begin
        answer_toggle_q <= !answer_toggle_q;
      end

      // Response of the answer
      if (fetch_pending_q) begin
        source_q <= FROM_STATE_LOW;
      end else if (serve_high) begin
        source_q <= FROM_STATE_HIGH;
      end else if (serve_param) begin
        source_q <= FROM_PARAM;
      end else if (answer) begin
        source_q <= FROM_STATUS;
        status_q <= {commit, !reject};
      end

      // Lock and word count
      if (stage_low || fetch) begin
        access_active_q <= 1'b1;
        access_write_q <= slot_write_q;
        access_peer_q <= slot_peer_q;
        access_word_q <= 2'd1;
      end else if (stage_high || serve_high) begin
        access_word_q <= 2'd2;
      end else if (commit || serve_param) begin
        access_active_q <= 1'b0;
      end
    end
  end

  assign ev_ctx_error = error_q;

  // Staging and store buffer
  clock_gate u_state_low_gate (
    .clk         (clk_core),
    .enable      (stage_low | fetch_pending_q | !core_fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_low_clk)
  );

  always_ff @(posedge state_low_clk) begin
    state_low_q <= fetch_pending_q ? state_rdata[127:0] : slot_data_q;
  end

  clock_gate u_state_high_gate (
    .clk         (clk_core),
    .enable      (stage_high | fetch_pending_q | !core_fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_high_clk)
  );

  always_ff @(posedge state_high_clk) begin
    state_high_q <= fetch_pending_q ? state_rdata[255:128] : slot_data_q;
  end

  clock_gate u_param_gate (
    .clk         (clk_core),
    .enable      (fetch_pending_q | !core_fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_q <= param_rdata;
  end

  // SRAM access
  always_comb begin
    if (ctx_wr_valid) begin
      sram_peer = inflight_peer_q;
    end else if (kalman_read) begin
      sram_peer = ctx_rd_peer;
    end else begin
      sram_peer = slot_peer_q;
    end
  end

  assign state_we = ctx_wr_valid || commit;
  assign state_wdata = ctx_wr_valid ? ctx_wr_state : {state_high_q, state_low_q};
  // Each user's own peer selects the state SRAM, not the peer mux
  assign state_ce[0] = (ctx_wr_valid && !inflight_peer_q[6]) || (kalman_read && !ctx_rd_peer[6]) || (fabric_sram && !slot_peer_q[6]);
  assign state_ce[1] = (ctx_wr_valid && inflight_peer_q[6]) || (kalman_read && ctx_rd_peer[6]) || (fabric_sram && slot_peer_q[6]);
  assign param_ce = kalman_read || fabric_sram;

  // The enables settle late, behind the Kalman port's priority, so the gates
  // open on the requests, decoded from registers: a Kalman read, a write-back,
  // or a fabric fetch or commit that may go ahead. A request that waits keeps
  // its macro clocked until it is served.
  assign fabric_access = core_fab_rst_n && request_new && !fetch_pending_q && ((!slot_write_q && slot_word_q == 2'd0 && !peer_inflight) || (slot_write_q && slot_word_q == 2'd2 && continues));
  assign state_clock_enable[0] = (ctx_wr_valid && !inflight_peer_q[6]) || (ctx_rd_valid && !ctx_rd_peer[6]) || (fabric_access && !slot_peer_q[6]);
  assign state_clock_enable[1] = (ctx_wr_valid && inflight_peer_q[6]) || (ctx_rd_valid && ctx_rd_peer[6]) || (fabric_access && slot_peer_q[6]);
  assign param_clock_enable = ctx_rd_valid || fabric_access;

  sram_64x256 u_state_ram_0 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (state_clock_enable[0]),
    .ce           (state_ce[0]),
    .we           (state_we),
    .addr         (sram_peer[5:0]),
    .wdata        (state_wdata),
    .rdata        (state_rdata_0)
  );

  sram_64x256 u_state_ram_1 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (state_clock_enable[1]),
    .ce           (state_ce[1]),
    .we           (state_we),
    .addr         (sram_peer[5:0]),
    .wdata        (state_wdata),
    .rdata        (state_rdata_1)
  );

  sram_128x64 u_param_ram (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (param_clock_enable),
    .ce           (param_ce),
    .we           (commit),
    .addr         (sram_peer),
    .wdata        (slot_data_q[63:0]),
    .rdata        (param_rdata)
  );

  assign state_rdata = select_q ? state_rdata_1 : state_rdata_0;

  kalman_read_unlocked: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || core_fab_rst_n !== 1'b1) kalman_read |-> !(access_active_q && access_peer_q == ctx_rd_peer));
  write_back_in_flight: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) ctx_wr_valid |-> inflight_q);
  access_not_in_flight: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || core_fab_rst_n !== 1'b1) (stage_low || fetch) |-> !(inflight_q && inflight_peer_q == slot_peer_q));
  one_sram_user: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || core_fab_rst_n !== 1'b1) $onehot0({ctx_wr_valid, kalman_read, fabric_sram}));
  answer_for_request: assert property (@(posedge clk_core) disable iff (core_fab_rst_n !== 1'b1) answer |-> request_new);

endmodule
