// The descrambler checks each RE against the expected symbol, position and
// tag of the occasion, pairs each new occasion with the head descriptor, and
// writes the RE times the conjugate Gold QPSK symbol into a free estimate
// bank. A complete occasion is handed to the correlator with its descriptor
// fields, and its bank stays busy until the correlator releases it.
module descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  input  logic        cfg_enable,

  input  logic        desc_valid,
  output logic        desc_pop,
  input  logic [6:0]  desc_peer,
  input  logic [3:0]  desc_tag,
  input  logic [7:0]  desc_hyps,
  input  logic [30:0] desc_seed,
  input  logic [31:0] desc_rx_time,
  input  logic [31:0] desc_tx_time,
  input  logic [31:0] desc_turnaround,

  output logic        est_wr_en,
  output logic        est_wr_bank,
  output logic [9:0]  est_wr_addr,
  output logic [63:0] est_wr_data,

  output logic        occ_valid,
  input  logic        occ_ready,
  output logic        occ_bank,
  output logic [6:0]  occ_peer,
  output logic [3:0]  occ_tag,
  output logic [7:0]  occ_hyps,
  output logic [31:0] occ_rx_time,
  output logic [31:0] occ_tx_time,
  output logic [31:0] occ_turnaround,

  input  logic        bank_release_pulse,
  input  logic        bank_release_id,

  output logic        ev_occ_no_desc,
  output logic        ev_occ_tag_mismatch,
  output logic        ev_occ_truncated,
  output logic        ev_occ_reset,
  output logic        ev_desc_dropped,
  output logic        ev_re_dropped
);

  typedef enum logic [1:0] {
    RUN,
    START,
    GOLD
  } state_t;

  // The ring moves a queued descriptor to the staging register well within
  // 1 us, so after a pop we wait this long before calling the queue empty.
  localparam logic [9:0] DESC_WAIT = 10'd1023;

  localparam logic [7:0] LAST_GROUP = 8'd203;

  state_t      state_q;
  logic        filling_q;
  logic        fill_bank_q;
  logic [1:0]  bank_busy_q;
  logic        occ_valid_q;
  logic        last_pending_q;
  logic        complete_q;
  logic [1:0]  symbol_q;
  logic [7:0]  group_q;
  logic [9:0]  desc_wait_q;

  logic        input_valid_q;
  logic [63:0] input_data_q;
  logic [30:0] seed_q;
  logic [30:0] x1_q;
  logic [30:0] x2_q;

  // Input register
  logic input_take;
  logic input_consume;
  logic input_gate_enable;
  logic input_clk;

  assign input_take = in_valid & in_ready;
  assign in_ready = !input_valid_q | input_consume;
  assign input_gate_enable = input_take | !rst_n;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= in_data;
  end

  // RE fields
  logic [9:0]  re_position;
  logic [1:0]  re_symbol;
  logic [3:0]  re_tag;
  logic [9:0]  expected_position;
  logic        re_start;
  logic        re_expected;
  logic        re_last;

  assign re_position = input_data_q[57:48];
  assign re_symbol = input_data_q[59:58];
  assign re_tag = input_data_q[63:60];
  assign expected_position = {group_q, symbol_q[0], symbol_q[1]};
  assign re_start = (re_symbol == 2'd0) && (re_position == 10'd0);
  assign re_expected = filling_q && (re_symbol == symbol_q) && (re_position == expected_position) && (re_tag == occ_tag);
  assign re_last = (symbol_q == 2'd3) && (group_q == LAST_GROUP);

  // Bank choice
  logic bank_available;
  logic free_bank;

  assign bank_available = !complete_q && !occ_valid_q && !(bank_busy_q[0] && bank_busy_q[1]);
  assign free_bank = bank_busy_q[0];

  // Descriptor pairing
  logic [3:0] tag_distance;
  logic       pairing;
  logic       pair_match;
  logic       pair_stale;
  logic       pair_older;
  logic       pair_none;

  assign tag_distance = re_tag - desc_tag;
  assign pairing = (state_q == START) && smp_rst_n && bank_available;
  assign pair_match = pairing && desc_valid && (tag_distance == 4'd0);
  assign pair_stale = pairing && desc_valid && !tag_distance[3] && (tag_distance != 4'd0);
  assign pair_older = pairing && desc_valid && tag_distance[3];
  assign pair_none = pairing && !desc_valid && (desc_wait_q == 10'd0);
  assign desc_pop = pair_match | pair_stale;

  // RE actions
  logic run;
  logic re_disabled;
  logic re_process;
  logic re_restart;
  logic re_truncate;
  logic re_outside;

  assign run = (state_q == RUN) && input_valid_q && smp_rst_n;
  assign re_disabled = run && !cfg_enable;
  assign re_process = run && cfg_enable && re_expected;
  assign re_restart = run && cfg_enable && !re_expected && re_start;
  assign re_truncate = run && cfg_enable && !re_expected && !re_start && filling_q;
  assign re_outside = run && cfg_enable && !re_expected && !re_start && !filling_q;

  assign input_consume = re_disabled | re_process | re_truncate | re_outside | pair_older | pair_none;

  // An smp reset ends whatever occasion has started, since its REs are gone
  logic occasion_open;
  logic smp_abort;

  assign occasion_open = filling_q | (state_q != RUN);
  assign smp_abort = !smp_rst_n && occasion_open;

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RUN;
    end else if (!smp_rst_n) begin
      state_q <= RUN;
    end else if (re_restart) begin
      state_q <= START;
    end else if (pair_match) begin
      state_q <= GOLD;
    end else if (pair_older || pair_none) begin
      state_q <= RUN;
    end else if (state_q == GOLD) begin
      state_q <= RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else if (!smp_rst_n) begin
      input_valid_q <= 1'b0;
    end else if (in_ready) begin
      input_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling_q <= 1'b0;
    end else if (pair_match) begin
      filling_q <= 1'b1;
    end else if (smp_abort || re_restart || re_truncate || (re_process && re_last)) begin
      filling_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank_q <= 1'b0;
    end else if (pair_match) begin
      fill_bank_q <= free_bank;
    end
  end

  // Expected symbol and group of four positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_q <= 2'd0;
      group_q <= 8'd0;
    end else if (pair_match) begin
      symbol_q <= 2'd0;
      group_q <= 8'd0;
    end else if (re_process && group_q == LAST_GROUP) begin
      symbol_q <= symbol_q + 2'd1;
      group_q <= 8'd0;
    end else if (re_process) begin
      group_q <= group_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wait_q <= DESC_WAIT;
    end else if (desc_pop || !pairing) begin
      desc_wait_q <= DESC_WAIT;
    end else if (!desc_valid && desc_wait_q != 10'd0) begin
      desc_wait_q <= desc_wait_q - 10'd1;
    end
  end

  // Bank ownership and handoff, offered once the last estimate is written.
  // That write comes two cycles after its RE, behind the two estimate
  // stages, so complete_q waits a cycle for it. No occasion can pair in the
  // cycle between, since a processed RE leaves the state at RUN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pending_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      last_pending_q <= re_process && re_last;
      complete_q <= last_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_valid_q <= 1'b0;
    end else if (complete_q) begin
      occ_valid_q <= 1'b1;
    end else if (occ_ready) begin
      occ_valid_q <= 1'b0;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_busy_q[bank] <= 1'b0;
      end else if (occ_valid_q && occ_ready && occ_bank == 1'(bank)) begin
        bank_busy_q[bank] <= 1'b1;
      end else if (bank_release_pulse && bank_release_id == 1'(bank)) begin
        bank_busy_q[bank] <= 1'b0;
      end
    end
  end

  assign occ_valid = occ_valid_q;
  assign occ_bank = fill_bank_q;

  // Occasion fields from the paired descriptor
  logic occasion_gate_enable;
  logic occasion_clk;

  assign occasion_gate_enable = pair_match | !rst_n;

  clock_gate u_occasion_gate (
    .clk         (clk),
    .enable      (occasion_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (occasion_clk)
  );

  always_ff @(posedge occasion_clk) begin
    occ_peer <= desc_peer;
    occ_tag <= desc_tag;
    occ_hyps <= desc_hyps;
    occ_rx_time <= desc_rx_time;
    occ_tx_time <= desc_tx_time;
    occ_turnaround <= desc_turnaround;
    seed_q <= desc_seed;
  end

  // Gold state after 1600 steps for the next symbol
  logic [1:0]  gold_symbol;
  logic [30:0] c_init;
  logic [30:0] x1_start;
  logic [30:0] x2_start;

  assign gold_symbol = (state_q == GOLD) ? 2'd0 : symbol_q + 2'd1;
  assign c_init = {seed_q[30:26], seed_q[25:24] ^ gold_symbol, seed_q[23:0]};

  gold_advance u_gold_advance (
    .c_init   (c_init),
    .x1_state (x1_start),
    .x2_state (x2_start)
  );

  // Gold state registers, two steps per RE
  logic gold_load;
  logic gold_gate_enable;
  logic gold_clk;

  assign gold_load = (state_q == GOLD) | (re_process && group_q == LAST_GROUP);
  assign gold_gate_enable = gold_load | re_process | !rst_n;

  clock_gate u_gold_gate (
    .clk         (clk),
    .enable      (gold_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gold_clk)
  );

  always_ff @(posedge gold_clk) begin
    if (gold_load) begin
      x1_q <= x1_start;
      x2_q <= x2_start;
    end else begin
      x1_q <= {x1_q[4] ^ x1_q[1], x1_q[3] ^ x1_q[0], x1_q[30:2]};
      x2_q <= {x2_q[4] ^ x2_q[3] ^ x2_q[2] ^ x2_q[1], x2_q[3] ^ x2_q[2] ^ x2_q[1] ^ x2_q[0], x2_q[30:2]};
    end
  end

  // Estimate stage: the sum and difference of I and Q for each antenna, and
  // the QPSK bits of the RE
  logic       estimate_gate_enable;
  logic       estimate_clk;
  logic       estimate_pending_q;
  logic       estimate_bank_q;
  logic [9:0] estimate_position_q;
  logic       estimate_even_q;
  logic       estimate_odd_q;

  assign estimate_gate_enable = re_process | !rst_n;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_bank_q <= fill_bank_q;
    estimate_position_q <= re_position;
    estimate_even_q <= x1_q[0] ^ x2_q[0];
    estimate_odd_q <= x1_q[1] ^ x2_q[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_pending_q <= 1'b0;
    end else begin
      estimate_pending_q <= re_process;
    end
  end

  // Multiply by the conjugate QPSK symbol. With S = a + b and D = b - a, the
  // estimate is (S, D) for bits 00, (D, -S) for 10, (-D, S) for 01 and
  // (-S, -D) for 11 (even bit first).
  logic        estimate_cross;
  logic [63:0] estimate;

  assign estimate_cross = estimate_even_q ^ estimate_odd_q;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [12:0] re_i;
    logic signed [12:0] re_q;
    logic signed [12:0] sum_q;
    logic signed [12:0] difference_q;
    logic signed [15:0] first;
    logic signed [15:0] second;

    assign re_i = 13'(signed'(input_data_q[24 * antenna +: 12]));
    assign re_q = 13'(signed'(input_data_q[24 * antenna + 12 +: 12]));

    always_ff @(posedge estimate_clk) begin
      sum_q <= re_i + re_q;
      difference_q <= re_q - re_i;
    end

    // 16 bits before the negation, since -(-4096) needs 14
    assign first = 16'(estimate_cross ? difference_q : sum_q);
    assign second = 16'(estimate_cross ? sum_q : difference_q);
    assign estimate[32 * antenna +: 16] = estimate_odd_q ? -first : first;
    assign estimate[32 * antenna + 16 +: 16] = estimate_even_q ? -second : second;
  end

  // Estimate write
  logic write_gate_enable;
  logic write_clk;

  assign write_gate_enable = estimate_pending_q | !rst_n;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    est_wr_bank <= estimate_bank_q;
    est_wr_addr <= estimate_position_q;
    est_wr_data <= estimate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_wr_en <= 1'b0;
    end else begin
      est_wr_en <= estimate_pending_q;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_occ_no_desc <= 1'b0;
      ev_occ_tag_mismatch <= 1'b0;
      ev_occ_truncated <= 1'b0;
      ev_occ_reset <= 1'b0;
      ev_desc_dropped <= 1'b0;
      ev_re_dropped <= 1'b0;
    end else begin
      ev_occ_no_desc <= pair_none;
      ev_occ_tag_mismatch <= pair_older;
      ev_occ_truncated <= (re_restart && filling_q) || re_truncate;
      ev_occ_reset <= smp_abort;
      ev_desc_dropped <= pair_stale;
      ev_re_dropped <= re_disabled || re_outside;
    end
  end

  // Handoff fields hold until taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    occ_valid && !occ_ready |=> occ_valid && $stable(occ_bank) && $stable(occ_tag) && $stable(occ_peer) && $stable(occ_rx_time));

  // Never more than one occasion per bank
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    occ_valid |-> !bank_busy_q[occ_bank]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    filling_q |-> !bank_busy_q[fill_bank_q] && !occ_valid_q && !complete_q);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    est_wr_en |-> !bank_busy_q[est_wr_bank]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_release_pulse |-> bank_busy_q[bank_release_id]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    desc_pop |-> desc_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({ev_occ_no_desc, ev_occ_tag_mismatch, ev_occ_truncated, ev_occ_reset, ev_desc_dropped, ev_re_dropped}));

endmodule
