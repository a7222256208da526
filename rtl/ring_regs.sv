// Ring stage and register file of the ring node.
// Every ring transfer passes through one register stage. A transfer that is
// valid, not yet acknowledged and addressed to our window is answered here:
// a write updates the register and sets ack, a read sets ack and replaces the
// data. DESC_POST is refused (no ack) while the descriptor queue is full.
module ring_regs #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                ring_in_valid,
  input  logic                ring_in_write,
  input  logic                ring_in_ack,
  input  logic [15:0]         ring_in_addr,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic                ring_out_write,
  output logic                ring_out_ack,
  output logic [15:0]         ring_out_addr,
  output logic [31:0]         ring_out_data,

  output logic                control_enable,
  output logic [4:0]          corr_shift,
  output logic [7:0]          corr_factor,
  output logic [19:0]         hyp_step,
  output logic [19:0]         hyp_base,
  output logic                config_write,

  output logic                desc_post,
  output logic [145:0]        desc_data,
  input  logic [2:0]          queue_level,
  input  logic                queue_full,

  input  logic [8:0][15:0]    status
);

  localparam logic [7:0] WINDOW = 8'h5C;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_CORR_CONFIG = 8'h02;
  localparam logic [7:0] REG_HYP_STEP = 8'h03;
  localparam logic [7:0] REG_HYP_BASE = 8'h04;
  localparam logic [7:0] REG_DESC_PEER = 8'h08;
  localparam logic [7:0] REG_DESC_SEED = 8'h09;
  localparam logic [7:0] REG_DESC_RX_TIME = 8'h0A;
  localparam logic [7:0] REG_DESC_TX_TIME = 8'h0B;
  localparam logic [7:0] REG_DESC_TURNAROUND = 8'h0C;
  localparam logic [7:0] REG_DESC_POST = 8'h0D;
  localparam logic [7:0] REG_QUEUE_LEVEL = 8'h10;
  localparam logic [7:0] REG_OCC_DONE = 8'h11;
  localparam logic [7:0] REG_OCC_NO_DESC = 8'h12;
  localparam logic [7:0] REG_OCC_TAG_MISMATCH = 8'h13;
  localparam logic [7:0] REG_OCC_TRUNCATED = 8'h14;
  localparam logic [7:0] REG_OCC_RESET = 8'h15;
  localparam logic [7:0] REG_DESC_DROPPED = 8'h16;
  localparam logic [7:0] REG_PROFILE_WAITS = 8'h17;
  localparam logic [7:0] REG_RE_DROPPED = 8'h18;
  localparam logic [7:0] REG_CTX_ERRORS = 8'h19;

  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h02, 16'(LANES)};

  logic        hit;
  logic        hit_write;
  logic        hit_read;
  logic [7:0]  offset;
  logic        post_refused;
  logic [31:0] read_data;
  logic        out_valid_q;

  logic [6:0]  desc_peer;
  logic [3:0]  desc_tag;
  logic [7:0]  desc_hyps;
  logic [7:0]  desc_hyps_mapped;
  logic [30:0] desc_seed;
  logic [31:0] desc_rx_time;
  logic [31:0] desc_tx_time;
  logic [31:0] desc_turnaround;

  // Decode
  assign hit = ring_in_valid & !ring_in_ack & (ring_in_addr[15:8] == WINDOW);
  assign hit_write = hit & ring_in_write;
  assign hit_read = hit & !ring_in_write;
  assign offset = ring_in_addr[7:0];
  assign post_refused = hit_write & (offset == REG_DESC_POST) & queue_full;

  assign config_write = hit_write & (offset >= REG_CONTROL) & (offset <= REG_HYP_BASE);
  assign desc_post = hit_write & (offset == REG_DESC_POST) & !queue_full;

  // Read mux
  always_comb begin
    read_data = 32'd0;
    case (offset)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data = {31'd0, control_enable};
      REG_CORR_CONFIG: read_data = {16'd0, corr_factor, 3'd0, corr_shift};
      REG_HYP_STEP: read_data = {12'd0, hyp_step};
      REG_HYP_BASE: read_data = {12'd0, hyp_base};
      REG_DESC_PEER: read_data = {8'd0, desc_hyps, 4'd0, desc_tag, 1'b0, desc_peer};
      REG_DESC_SEED: read_data = {1'b0, desc_seed};
      REG_DESC_RX_TIME: read_data = desc_rx_time;
      REG_DESC_TX_TIME: read_data = desc_tx_time;
      REG_DESC_TURNAROUND: read_data = desc_turnaround;
      REG_QUEUE_LEVEL: read_data = {29'd0, queue_level};
      REG_OCC_DONE: read_data = {16'd0, status[0]};
      REG_OCC_NO_DESC: read_data = {16'd0, status[1]};
      REG_OCC_TAG_MISMATCH: read_data = {16'd0, status[2]};
      REG_OCC_TRUNCATED: read_data = {16'd0, status[3]};
      REG_OCC_RESET: read_data = {16'd0, status[4]};
      REG_DESC_DROPPED: read_data = {16'd0, status[5]};
      REG_PROFILE_WAITS: read_data = {16'd0, status[6]};
      REG_RE_DROPPED: read_data = {16'd0, status[7]};
      REG_CTX_ERRORS: read_data = {16'd0, status[8]};
      default: read_data = 32'd0;
    endcase
  end

  // Ring output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_write <= ring_in_write;
    ring_out_ack <= ring_in_ack | (hit & !post_refused);
    ring_out_addr <= ring_in_addr;
    ring_out_data <= hit_read ? read_data : ring_in_data;
  end

  // Valid falls in the first cycle of a reset, not one cycle later.
  assign ring_out_valid = out_valid_q & rst_n;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
    end else if (hit_write && offset == REG_CONTROL) begin
      control_enable <= ring_in_data[0];
    end
  end

  // CORR_CONFIG
  logic corr_config_clk;

  clock_gate u_corr_config_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_CORR_CONFIG)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (corr_config_clk)
  );

  always_ff @(posedge corr_config_clk) begin
    if (!rst_n) begin
      corr_shift <= 5'd18;
      corr_factor <= 8'h40;
    end else begin
      corr_shift <= ring_in_data[4:0];
      corr_factor <= ring_in_data[15:8];
    end
  end

  // HYP_STEP
  logic hyp_step_clk;

  clock_gate u_hyp_step_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_HYP_STEP)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hyp_step_clk)
  );

  always_ff @(posedge hyp_step_clk) begin
    if (!rst_n) begin
      hyp_step <= 20'h00505;
    end else begin
      hyp_step <= ring_in_data[19:0];
    end
  end

  // HYP_BASE
  logic hyp_base_clk;

  clock_gate u_hyp_base_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_HYP_BASE)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hyp_base_clk)
  );

  always_ff @(posedge hyp_base_clk) begin
    if (!rst_n) begin
      hyp_base <= 20'd0;
    end else begin
      hyp_base <= ring_in_data[19:0];
    end
  end

  // DESC_PEER
  logic desc_peer_clk;

  clock_gate u_desc_peer_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_DESC_PEER)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_peer_clk)
  );

  always_ff @(posedge desc_peer_clk) begin
    if (!rst_n) begin
      desc_peer <= 7'd0;
      desc_tag <= 4'd0;
      desc_hyps <= 8'd0;
    end else begin
      desc_peer <= ring_in_data[6:0];
      desc_tag <= ring_in_data[11:8];
      desc_hyps <= ring_in_data[23:16];
    end
  end

  // DESC_SEED
  logic desc_seed_clk;

  clock_gate u_desc_seed_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_DESC_SEED)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_seed_clk)
  );

  always_ff @(posedge desc_seed_clk) begin
    if (!rst_n) begin
      desc_seed <= 31'd0;
    end else begin
      desc_seed <= ring_in_data[30:0];
    end
  end

  // DESC_RX_TIME
  logic desc_rx_time_clk;

  clock_gate u_desc_rx_time_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_DESC_RX_TIME)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_rx_time_clk)
  );

  always_ff @(posedge desc_rx_time_clk) begin
    if (!rst_n) begin
      desc_rx_time <= 32'd0;
    end else begin
      desc_rx_time <= ring_in_data;
    end
  end

  // DESC_TX_TIME
  logic desc_tx_time_clk;

  clock_gate u_desc_tx_time_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_DESC_TX_TIME)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_tx_time_clk)
  );

  always_ff @(posedge desc_tx_time_clk) begin
    if (!rst_n) begin
      desc_tx_time <= 32'd0;
    end else begin
      desc_tx_time <= ring_in_data;
    end
  end

  // DESC_TURNAROUND
  logic desc_turnaround_clk;

  clock_gate u_desc_turnaround_gate (
    .clk         (clk),
    .enable      ((hit_write & (offset == REG_DESC_TURNAROUND)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_turnaround_clk)
  );

  always_ff @(posedge desc_turnaround_clk) begin
    if (!rst_n) begin
      desc_turnaround <= 32'd0;
    end else begin
      desc_turnaround <= ring_in_data;
    end
  end

  // Posted descriptor, H of 0 or above 128 taken as 128
  assign desc_hyps_mapped = (desc_hyps == 8'd0 || desc_hyps > 8'd128) ? 8'd128 : desc_hyps;

  assign desc_data = {desc_peer, desc_tag, desc_hyps_mapped, desc_seed, desc_rx_time, desc_tx_time, desc_turnaround};

  out_valid_in_reset: assert property (@(posedge clk) !rst_n |-> !ring_out_valid);
  post_refused_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) post_refused |=> !ring_out_ack);

endmodule
