// Self-checking top-level testbench of moonbow_slr

// RE stimulus: multipath channels scrambled with the Gold sequence
package moonbow_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import moonbow_model_pkg::*;

  typedef struct {
    logic [47:0] data;
    logic [15:0] index;
    int gap;
    int wait_post;
  } re_item_t;

  // taps in hypotheses, phases in radians, noise in LSB
  typedef struct {
    int paths;
    real tap[4];
    real amplitude[4];
    real phase0[4];
    real phase1[4];
    real antenna1_gain;
    real noise;
  } channel_t;

  class occasion_builder;
    int unsigned random_state;
    re_item_t items[$];

    function new(int unsigned seed);
      random_state = seed == 0 ? 32'h1234_5679 : seed;
    endfunction

    function int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_next() % (high - low + 1));
    endfunction

    function real random_real();
      return real'(random_next() % 1000000) / 1000000.0;
    endfunction

    function int quantize_s12(real value);
      int rounded;
      rounded = int'(value);
      if (rounded > 2047) begin
        rounded = 2047;
      end
      if (rounded < -2048) begin
        rounded = -2048;
      end
      return rounded;
    endfunction

    function real noise_sample(real noise);
      if (noise <= 0.0) begin
        return 0.0;
      end
      return (2.0 * random_real() - 1.0) * noise;
    endfunction

    // a first path and later, stronger ones
    function channel_t make_channel(real first_tap, int extra_paths, real noise);
      channel_t channel;
      channel.paths = 1 + extra_paths;
      channel.tap[0] = first_tap;
      channel.amplitude[0] = 500.0 + 400.0 * random_real();
      channel.phase0[0] = 6.2831853 * random_real();
      channel.phase1[0] = 6.2831853 * random_real();
      for (int path = 1; path <= extra_paths; path++) begin
        channel.tap[path] = first_tap + 2.0 + 12.0 * random_real() + 3.0 * real'(path);
        channel.amplitude[path] = 700.0 + 500.0 * random_real();
        channel.phase0[path] = 6.2831853 * random_real();
        channel.phase1[path] = 6.2831853 * random_real();
      end
      channel.antenna1_gain = 1.0;
      channel.noise = noise;
      return channel;
    endfunction

    // the REs of one occasion in sending order
    function void build(logic [3:0] tag, logic [30:0] seed, channel_t channel, logic [19:0] hyp_step,
                        logic [19:0] hyp_base, int gap_percent);
      logic [407:0] bits;
      re_item_t item;
      int position;
      real slope;
      real angle;
      real gain;
      real channel_i[2];
      real channel_q[2];
      real x;
      real y;
      int values[4];
      items.delete();
      for (int symbol = 0; symbol < 4; symbol++) begin
        bits = gold_bits(symbol_c_init(seed, symbol));
        for (int m = 0; m < SYMBOL_RES; m++) begin
          position = 4 * m + comb_offset(symbol);
          for (int antenna = 0; antenna < 2; antenna++) begin
            channel_i[antenna] = 0.0;
            channel_q[antenna] = 0.0;
            for (int path = 0; path < channel.paths; path++) begin
              slope = real'(hyp_base) + channel.tap[path] * real'(hyp_step);
              angle = (antenna == 0 ? channel.phase0[path] : channel.phase1[path])
                      - 2.0 * 3.14159265358979 * (real'(position) - 407.5) * slope / 1048576.0;
              gain = antenna == 0 ? 1.0 : channel.antenna1_gain;
              channel_i[antenna] += channel.amplitude[path] * gain * $cos(angle);
              channel_q[antenna] += channel.amplitude[path] * gain * $sin(angle);
            end
          end
          x = bits[2 * m] ? -1.0 : 1.0;
          y = bits[2 * m + 1] ? -1.0 : 1.0;
          // RE = H (x + jy) / 2, so that the descrambled estimate is H
          for (int antenna = 0; antenna < 2; antenna++) begin
            values[2 * antenna] = quantize_s12((channel_i[antenna] * x - channel_q[antenna] * y) / 2.0
                                               + noise_sample(channel.noise));
            values[2 * antenna + 1] = quantize_s12((channel_i[antenna] * y + channel_q[antenna] * x) / 2.0
                                                   + noise_sample(channel.noise));
          end
          item.data = {values[3][11:0], values[2][11:0], values[1][11:0], values[0][11:0]};
          item.index = make_index(position, symbol, tag);
          item.gap = (gap_percent > 0 && random_range(0, 99) < gap_percent) ? random_range(1, 3) : 0;
          item.wait_post = -1;
          items.push_back(item);
        end
      end
    endfunction
  endclass

endpackage

module moonbow_slr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import moonbow_model_pkg::*;
  import moonbow_stimulus_pkg::*;
  import moonbow_activity_pkg::*;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_CORR_CONFIG = 8'h02;
  localparam logic [7:0] ADDR_HYP_STEP = 8'h03;
  localparam logic [7:0] ADDR_HYP_BASE = 8'h04;
  localparam logic [7:0] ADDR_DESC_PEER = 8'h08;
  localparam logic [7:0] ADDR_DESC_SEED = 8'h09;
  localparam logic [7:0] ADDR_DESC_RX_TIME = 8'h0A;
  localparam logic [7:0] ADDR_DESC_TX_TIME = 8'h0B;
  localparam logic [7:0] ADDR_DESC_TURNAROUND = 8'h0C;
  localparam logic [7:0] ADDR_DESC_POST = 8'h0D;
  localparam logic [7:0] ADDR_QUEUE_LEVEL = 8'h10;
  localparam logic [7:0] ADDR_OCC_DONE = 8'h11;
  localparam logic [7:0] ADDR_OCC_NO_DESC = 8'h12;
  localparam logic [7:0] ADDR_OCC_TAG_MISMATCH = 8'h13;
  localparam logic [7:0] ADDR_OCC_TRUNCATED = 8'h14;
  localparam logic [7:0] ADDR_OCC_RESET = 8'h15;
  localparam logic [7:0] ADDR_DESC_DROPPED = 8'h16;
  localparam logic [7:0] ADDR_PROFILE_WAITS = 8'h17;
  localparam logic [7:0] ADDR_RE_DROPPED = 8'h18;
  localparam logic [7:0] ADDR_CTX_ERRORS = 8'h19;
  localparam logic [7:0] RING_WINDOW = 8'h5C;

  localparam logic [31:0] CORR_CONFIG_DEFAULT = 32'h0000_4012;
  localparam logic [31:0] HYP_STEP_DEFAULT = 32'h0000_0505;

  // clocks and bench timing
  localparam real SMP_PERIOD = 8.138;
  localparam real RING_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real CROSSING_NS = 1000.0;
  // a status read is at most 98 ns old; a counted context request reaches its
  // counter within a few clk_fab cycles
  localparam real STATUS_AGE_NS = 98.0;
  localparam real STATUS_EVENT_NS = 10.0;
  // a core reset's internal reset begins within about 60 ns of the pin
  // falling, and the ring has closed its side of the status crossing before
  localparam real STATUS_CLEAR_NS = 60.0;
  localparam real RACE_MARGIN = 50.0;
  localparam real NEVER = 1.0e15;
  localparam real INITIAL_RESET_NS = 200.0;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_FAB = 1;
  localparam int DOMAIN_SMP = 2;
  localparam int DOMAIN_RING = 3;

  // ports
  logic clk_core;
  logic clk_fab;
  logic clk_smp;
  logic clk_ring;
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_smp_n;
  logic rst_ring_n;
  logic re_valid;
  logic re_ready;
  logic [47:0] re_data;
  logic [15:0] re_index;
  logic fab_res_tvalid;
  logic fab_res_tready;
  logic [127:0] fab_res_tdata;
  logic fab_res_tlast;
  logic fab_ctx_req_valid;
  logic fab_ctx_req_ready;
  logic fab_ctx_req_write;
  logic [6:0] fab_ctx_req_peer;
  logic [1:0] fab_ctx_req_word;
  logic [127:0] fab_ctx_req_data;
  logic fab_ctx_rsp_valid;
  logic fab_ctx_rsp_ready;
  logic [127:0] fab_ctx_rsp_data;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  moonbow_slr dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_smp(clk_smp),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_smp_n(rst_smp_n),
    .rst_ring_n(rst_ring_n),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data),
    .re_index(re_index),
    .fab_res_tvalid(fab_res_tvalid),
    .fab_res_tready(fab_res_tready),
    .fab_res_tdata(fab_res_tdata),
    .fab_res_tlast(fab_res_tlast),
    .fab_ctx_req_valid(fab_ctx_req_valid),
    .fab_ctx_req_ready(fab_ctx_req_ready),
    .fab_ctx_req_write(fab_ctx_req_write),
    .fab_ctx_req_peer(fab_ctx_req_peer),
    .fab_ctx_req_word(fab_ctx_req_word),
    .fab_ctx_req_data(fab_ctx_req_data),
    .fab_ctx_rsp_valid(fab_ctx_rsp_valid),
    .fab_ctx_rsp_ready(fab_ctx_rsp_ready),
    .fab_ctx_rsp_data(fab_ctx_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed_value;
  real core_period;
  real fab_period;
  int lanes;
  int error_count;
  int unsigned random_state;

  // models
  peer_model model;
  framing_model framing;
  occasion_builder builder;
  typedef class bench_steps;
  bench_steps steps;

  function automatic void report_error(string message);
    error_count++;
    $display("[%0.0f ns] BENCH FAIL %s", $realtime, message);
    $error("%s", message);
  endfunction

  // ---------------------------------------------------------------------
  // clocks

  initial begin : core_fab_clock
    real half;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    fab_period = 2.0 * core_period;
    half = core_period / 2.0;
    clk_core = 1'b0;
    clk_fab = 1'b0;
    #(1.0);
    // both rising edges in one process, so no delta separates them
    forever begin
      clk_core = 1'b1;
      clk_fab = 1'b1;
      #(half);
      clk_core = 1'b0;
      #(half);
      clk_core = 1'b1;
      clk_fab = 1'b0;
      #(half);
      clk_core = 1'b0;
      #(half);
    end
  end

  // The backpressure run sends 264 occasions of 816 REs. The FIFO and
  // the descrambler take one RE per clk_core cycle, so there the source runs
  // at 500 MHz to shorten the run; every other run uses the real clock.
  real smp_period = SMP_PERIOD;

  initial begin : smp_clock
    int seed_argument;
    string test_argument;
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 1;
    end
    if ($value$plusargs("test=%s", test_argument) && test_argument == "backpressure") begin
      smp_period = 2.0;
    end
    clk_smp = 1'b0;
    #(1.37 + 0.731 * real'(seed_argument % 5));
    forever begin
      clk_smp = 1'b1;
      #(smp_period / 2.0);
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin : ring_clock
    int seed_argument;
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 1;
    end
    clk_ring = 1'b0;
    #(3.71 + 1.13 * real'(seed_argument % 3));
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  real smp_edge_time = 0.0;
  real ring_edge_time = 0.0;

  always @(posedge clk_smp) begin
    smp_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_edge_time = $realtime;
  end

  // ---------------------------------------------------------------------
  // resets

  real reset_fall[4];
  real reset_rise[4];
  // ports must be closed from this long after a pin falls until it rises: the
  // synchronizer, busy, the neighbours' closing and its synchronizer back
  real close_bound[4];
  localparam real REOPEN_NS = 400.0;

  initial begin : initial_reset
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    close_bound[DOMAIN_CORE] = 45.0;
    close_bound[DOMAIN_FAB] = 20.0;
    close_bound[DOMAIN_SMP] = 55.0;
    close_bound[DOMAIN_RING] = 65.0;
    for (int domain = 0; domain < 4; domain++) begin
      reset_fall[domain] = 0.0;
      reset_rise[domain] = INITIAL_RESET_NS;
    end
    #(INITIAL_RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  function automatic logic must_be_closed(int domain, real at);
    return at >= reset_fall[domain] + close_bound[domain] && at <= reset_rise[domain];
  endfunction

  function automatic logic may_be_closed(int domain, real at);
    return at >= reset_fall[domain] && at <= reset_rise[domain] + REOPEN_NS;
  endfunction

  function automatic logic judged(real at);
    return at > INITIAL_RESET_NS + REOPEN_NS;
  endfunction

  // ---------------------------------------------------------------------
  // clock-gate and SRAM activity, judged with +activity where the monitors of
  // tb/moonbow_activity_monitors.sv are bound

  localparam int WORK_CYCLES_PER_OCCASION = 816;
  localparam real IDLE_NS = 2000.0;
  localparam real IDLE_TEST_NS = 12500.0;

  // the bench's own counts for the detector's work gate and the parameter SRAM;
  // a store's read counts once its word 0 response is offered at the port,
  // which carries the data read, and a load's write once its word 2 is taken
  logic activity_judged = 1'b0;
  int detections = 0;
  int kalman_updates = 0;
  int store_reads = 0;
  int loads_written = 0;
  int work_hold_windows = 0;

  function automatic logic in_reset_window(real at);
    for (int domain = 0; domain < 4; domain++) begin
      if (may_be_closed(domain, at)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a gate opens during its domain's reset, so the work gate is not counted
  // from a core pin falling until clk_core has reopened
  task automatic end_core_reset_window();
    fork
      begin
        #(REOPEN_NS + 0.1);
        core_reset_window = may_be_closed(DOMAIN_CORE, $realtime);
      end
    join_none
  endtask

  initial begin : first_core_reset_window
    #(INITIAL_RESET_NS);
    end_core_reset_window();
  end

  // the result waits of release 1.0's work-gate allowance, in clk_core cycles
  // (two per clk_fab cycle) seen at the ports, for the log only: a context
  // access in progress, or fab_res_tvalid high with fab_res_tready low. An
  // access runs from its word 0 taken to the response to its word 2 taken, and
  // longer where its lock lasts longer: left without word 2, until the next
  // word 0 or a core or fab reset; dropped by a reset, until the pin rises
  longint access_cycles = 0;
  longint result_wait_cycles = 0;

  initial begin : work_wait_count
    logic locked;
    logic lock_write;
    logic [6:0] lock_peer;
    logic [1:0] lock_next;
    // per request taken and not yet answered: its response ends the access
    logic ends_access[$];
    int ending;
    logic req_fire;
    logic rsp_fire;
    logic in_progress;
    logic result_wait;
    logic dropped;
    locked = 1'b0;
    dropped = 1'b0;
    forever begin
      @(posedge clk_fab);
      #(fab_period - SAMPLE_LEAD);
      req_fire = fab_ctx_req_valid === 1'b1 && fab_ctx_req_ready === 1'b1;
      rsp_fire = fab_ctx_rsp_valid === 1'b1 && fab_ctx_rsp_ready === 1'b1;
      ending = 0;
      foreach (ends_access[i]) begin
        if (ends_access[i]) begin
          ending++;
        end
      end
      in_progress = locked || ending > 0 || (req_fire && fab_ctx_req_word == 2'd0);
      result_wait = fab_res_tvalid === 1'b1 && fab_res_tready !== 1'b1;
      if (in_progress) begin
        access_cycles += 2;
      end
      if (result_wait) begin
        result_wait_cycles += 2;
      end
      // this cycle's handshakes
      if (rsp_fire && ends_access.size() > 0) begin
        void'(ends_access.pop_front());
      end
      if (req_fire) begin
        if (fab_ctx_req_word == 2'd0) begin
          locked = 1'b1;
          lock_write = fab_ctx_req_write;
          lock_peer = fab_ctx_req_peer;
          lock_next = 2'd1;
          ends_access.push_back(1'b0);
        end else if (locked && fab_ctx_req_write == lock_write && fab_ctx_req_peer == lock_peer &&
                     fab_ctx_req_word == lock_next) begin
          if (lock_next == 2'd2) begin
            locked = 1'b0;
            ends_access.push_back(1'b1);
          end else begin
            lock_next = 2'd2;
            ends_access.push_back(1'b0);
          end
        end else begin
          // ignored request: the access in progress goes on
          ends_access.push_back(1'b0);
        end
      end
      // a core or fab reset drops the access and its responses
      if (rst_core_n !== 1'b1 || rst_fab_n !== 1'b1) begin
        dropped = 1'b1;
      end else if (dropped) begin
        dropped = 1'b0;
        locked = 1'b0;
        ends_access.delete();
      end
    end
  end

  function automatic logic phase_clear(real last_edge, real period);
    real since;
    since = $realtime - last_edge;
    return since > 0.3 && since < period - 0.3;
  endfunction

  // ---------------------------------------------------------------------
  // ring register copy and configuration history

  logic [31:0] reg_control;
  logic [31:0] reg_corr_config;
  logic [31:0] reg_hyp_step;
  logic [31:0] reg_hyp_base;
  logic [31:0] reg_desc_peer;
  logic [31:0] reg_desc_seed;
  logic [31:0] reg_desc_rx_time;
  logic [31:0] reg_desc_tx_time;
  logic [31:0] reg_desc_turnaround;

  typedef struct {
    real at;
    logic [19:0] hyp_step;
    logic [19:0] hyp_base;
    logic [4:0] shift;
    logic [7:0] factor;
  } config_entry_t;

  config_entry_t config_history[$];
  real enable_change_time = -1.0e9;
  int posts_done = 0;
  real waiting_start_time = -1.0e9;
  real post_times[$];
  int post_refusals = 0;

  function automatic void ring_registers_default();
    reg_control = 32'h1;
    reg_corr_config = CORR_CONFIG_DEFAULT;
    reg_hyp_step = HYP_STEP_DEFAULT;
    reg_hyp_base = '0;
    reg_desc_peer = '0;
    reg_desc_seed = '0;
    reg_desc_rx_time = '0;
    reg_desc_tx_time = '0;
    reg_desc_turnaround = '0;
  endfunction

  function automatic void push_config(real at);
    config_entry_t entry;
    entry.at = at;
    entry.hyp_step = reg_hyp_step[19:0];
    entry.hyp_base = reg_hyp_base[19:0];
    entry.shift = reg_corr_config[4:0];
    entry.factor = reg_corr_config[15:8];
    config_history.push_back(entry);
  endfunction

  // unlisted bits read as 0
  function automatic logic [31:0] register_mask(logic [7:0] offset);
    case (offset)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_CORR_CONFIG: return 32'h0000_FF1F;
      ADDR_HYP_STEP: return 32'h000F_FFFF;
      ADDR_HYP_BASE: return 32'h000F_FFFF;
      ADDR_DESC_PEER: return 32'h00FF_0F7F;
      ADDR_DESC_SEED: return 32'h7FFF_FFFF;
      ADDR_DESC_RX_TIME: return 32'hFFFF_FFFF;
      ADDR_DESC_TX_TIME: return 32'hFFFF_FFFF;
      ADDR_DESC_TURNAROUND: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // register value for a read; known is 0 for status registers
  function automatic logic [31:0] register_value(logic [7:0] offset, output logic known);
    known = 1'b1;
    case (offset)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return reg_control;
      ADDR_CORR_CONFIG: return reg_corr_config;
      ADDR_HYP_STEP: return reg_hyp_step;
      ADDR_HYP_BASE: return reg_hyp_base;
      ADDR_DESC_PEER: return reg_desc_peer;
      ADDR_DESC_SEED: return reg_desc_seed;
      ADDR_DESC_RX_TIME: return reg_desc_rx_time;
      ADDR_DESC_TX_TIME: return reg_desc_tx_time;
      ADDR_DESC_TURNAROUND: return reg_desc_turnaround;
      default: begin
        if (offset >= ADDR_QUEUE_LEVEL && offset <= ADDR_CTX_ERRORS) begin
          known = 1'b0;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic string status_name(logic [7:0] offset);
    case (offset)
      ADDR_QUEUE_LEVEL: return "QUEUE_LEVEL";
      ADDR_OCC_DONE: return "OCC_DONE";
      ADDR_OCC_NO_DESC: return "OCC_NO_DESC";
      ADDR_OCC_TAG_MISMATCH: return "OCC_TAG_MISMATCH";
      ADDR_OCC_TRUNCATED: return "OCC_TRUNCATED";
      ADDR_OCC_RESET: return "OCC_RESET";
      ADDR_DESC_DROPPED: return "DESC_DROPPED";
      ADDR_PROFILE_WAITS: return "PROFILE_WAITS";
      ADDR_RE_DROPPED: return "RE_DROPPED";
      default: return "CTX_ERRORS";
    endcase
  endfunction

  function automatic descriptor_t descriptor_registers();
    descriptor_t desc;
    desc.peer = reg_desc_peer[6:0];
    desc.tag = reg_desc_peer[11:8];
    desc.hyps = reg_desc_peer[23:16];
    desc.seed = reg_desc_seed[30:0];
    desc.rx_time = reg_desc_rx_time;
    desc.tx_time = reg_desc_tx_time;
    desc.turnaround = reg_desc_turnaround;
    return desc;
  endfunction

  function automatic void register_write(logic [7:0] offset, logic [31:0] data, real at);
    logic [31:0] value;
    value = data & register_mask(offset);
    case (offset)
      ADDR_CONTROL: begin
        if (value != reg_control) begin
          enable_change_time = at;
        end
        reg_control = value;
      end
      ADDR_CORR_CONFIG: reg_corr_config = value;
      ADDR_HYP_STEP: reg_hyp_step = value;
      ADDR_HYP_BASE: reg_hyp_base = value;
      ADDR_DESC_PEER: reg_desc_peer = value;
      ADDR_DESC_SEED: reg_desc_seed = value;
      ADDR_DESC_RX_TIME: reg_desc_rx_time = value;
      ADDR_DESC_TX_TIME: reg_desc_tx_time = value;
      ADDR_DESC_TURNAROUND: reg_desc_turnaround = value;
      default: ;
    endcase
    if (offset == ADDR_CORR_CONFIG || offset == ADDR_HYP_STEP || offset == ADDR_HYP_BASE) begin
      push_config(at);
    end
  endfunction

  // value of a configuration field for an event somewhere in [low, high]
  function automatic config_entry_t config_at(real low, real high, logic detector_fields, string what);
    config_entry_t value;
    config_entry_t entry;
    logic differs;
    value = config_history[0];
    for (int i = 1; i < config_history.size(); i++) begin
      entry = config_history[i];
      if (detector_fields) begin
        differs = entry.factor != value.factor;
      end else begin
        differs = entry.hyp_step != value.hyp_step || entry.hyp_base != value.hyp_base || entry.shift != value.shift;
      end
      if (entry.at + CROSSING_NS + RACE_MARGIN < low) begin
        value = entry;
      end else if (entry.at > high + RACE_MARGIN) begin
        break;
      end else if (differs) begin
        report_error($sformatf("stimulus race: configuration written at %0.1f ns near the %s window %0.1f to %0.1f ns",
                               entry.at, what, low, high));
        value = entry;
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // ring master and checker

  typedef struct packed {
    logic valid;
    logic write;
    logic ack;
    logic [15:0] addr;
    logic [31:0] data;
  } ring_word_t;

  ring_word_t ring_requests[$];
  int ring_request_ids[$];
  int ring_next_id = 0;
  int ring_done_count = 0;
  ring_word_t ring_results[int];
  logic ring_results_lost[int];
  real ring_results_edge[int];
  int ring_background_percent = 0;
  logic ring_reopened = 1'b0;

  function automatic ring_word_t ring_background();
    ring_word_t word;
    int kind;
    word = '0;
    if (builder.random_range(0, 99) >= ring_background_percent) begin
      return word;
    end
    kind = builder.random_range(0, 2);
    word.write = builder.random_next() % 2;
    word.data = builder.random_next();
    case (kind)
      0: begin
        word.valid = 1'b1;
        word.ack = builder.random_next() % 2;
        word.addr = 16'(builder.random_next());
        if (word.addr[15:8] == RING_WINDOW) begin
          word.addr[15:8] = 8'h5D;
        end
      end
      1: begin
        word.valid = 1'b1;
        word.ack = 1'b1;
        word.addr = {RING_WINDOW, 8'(builder.random_range(0, 31))};
      end
      default: begin
        word.valid = 1'b0;
        word.addr = {RING_WINDOW, 8'(builder.random_range(0, 31))};
      end
    endcase
    return word;
  endfunction

  // expected ring_out for a transfer taken at edge_time, with its side effects
  function automatic void ring_check(ring_word_t sent, int id, real edge_time, ring_word_t seen);
    ring_word_t expected;
    logic known;
    logic [31:0] value;
    logic [7:0] offset;
    logic to_block;
    real at;
    at = $realtime;
    if (!judged(edge_time)) begin
      if (id >= 0) begin
        ring_results[id] = seen;
        ring_results_lost[id] = 1'b1;
        ring_done_count++;
      end
      return;
    end
    if (seen.valid === 1'b1 && must_be_closed(DOMAIN_RING, at)) begin
      report_error("ring_out_valid high during a ring reset");
    end
    if (seen.valid !== 1'b1) begin
      if (seen.valid !== 1'b0) begin
        report_error("ring_out_valid unknown");
      end
      // an idle cycle passes its fields on too
      if (!sent.valid && seen !== sent && !may_be_closed(DOMAIN_RING, edge_time) && !may_be_closed(DOMAIN_RING, at)) begin
        report_error($sformatf("ring_out %h differs from the idle ring_in %h of the cycle before", seen, sent));
      end
      if (sent.valid && ((!may_be_closed(DOMAIN_RING, edge_time) && !may_be_closed(DOMAIN_RING, at)) ||
                         ring_reopened)) begin
        report_error($sformatf("ring transfer to %h lost outside a ring reset", sent.addr));
      end
      if (id >= 0) begin
        ring_results[id] = seen;
        ring_results_lost[id] = 1'b1;
        ring_done_count++;
      end
      return;
    end
    if (!sent.valid) begin
      report_error("ring_out_valid high for an idle ring cycle");
      return;
    end
    // once a transfer has passed after a reset, none may be lost
    if (at > reset_rise[DOMAIN_RING]) begin
      ring_reopened = 1'b1;
    end
    expected = sent;
    offset = sent.addr[7:0];
    to_block = !sent.ack && sent.addr[15:8] == RING_WINDOW;
    if (to_block) begin
      if (sent.write) begin
        if (offset == ADDR_DESC_POST) begin
          // a refused post comes back unchanged
          expected.ack = seen.ack;
          if (seen.ack === 1'b1) begin
            if (edge_time < waiting_start_time + 1023.0 * core_period + CROSSING_NS + RACE_MARGIN) begin
              report_error("stimulus race: descriptor posted while an occasion start may still wait for one");
            end
            framing.post(descriptor_registers(), edge_time);
            post_times.push_back(edge_time);
            posts_done++;
          end else begin
            post_refusals++;
          end
        end else begin
          expected.ack = 1'b1;
          register_write(offset, sent.data, edge_time);
        end
      end else begin
        expected.ack = 1'b1;
        value = register_value(offset, known);
        expected.data = known ? value : seen.data;
      end
    end
    if (seen !== expected) begin
      report_error($sformatf("ring_out %h differs from expected %h (in %h)", seen, expected, sent));
    end
    if (id >= 0) begin
      ring_results[id] = seen;
      ring_results_lost[id] = 1'b0;
      ring_results_edge[id] = edge_time;
      ring_done_count++;
    end
  endfunction

  initial begin : ring_driver
    ring_word_t current;
    ring_word_t previous;
    ring_word_t seen;
    int current_id;
    int previous_id;
    real previous_edge;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    previous = '0;
    previous_id = -1;
    previous_edge = 0.0;
    forever begin
      @(posedge clk_ring);
      #(DRIVE_DELAY);
      if (ring_requests.size() > 0) begin
        current = ring_requests.pop_front();
        current_id = ring_request_ids.pop_front();
      end else begin
        current = ring_background();
        current_id = -1;
      end
      ring_in_valid = current.valid;
      ring_in_write = current.write;
      ring_in_ack = current.ack;
      ring_in_addr = current.addr;
      ring_in_data = current.data;
      #(RING_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
      seen.valid = ring_out_valid;
      seen.write = ring_out_write;
      seen.ack = ring_out_ack;
      seen.addr = ring_out_addr;
      seen.data = ring_out_data;
      ring_check(previous, previous_id, previous_edge, seen);
      previous = current;
      previous_id = current_id;
      previous_edge = $realtime + SAMPLE_LEAD;
    end
  end

  function automatic int ring_submit(ring_word_t word);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_requests.push_back(word);
    ring_request_ids.push_back(id);
    return id;
  endfunction

  function automatic ring_word_t ring_word(logic write, logic [7:0] offset, logic [31:0] data);
    ring_word_t word;
    word.valid = 1'b1;
    word.write = write;
    word.ack = 1'b0;
    word.addr = {RING_WINDOW, offset};
    word.data = data;
    return word;
  endfunction

  // ---------------------------------------------------------------------
  // descriptor poster

  descriptor_t post_requests[$];
  int posts_requested = 0;

  descriptor_t requested_descs[$];

  function automatic int request_post(descriptor_t desc);
    int number;
    number = posts_requested;
    posts_requested++;
    post_requests.push_back(desc);
    requested_descs.push_back(desc);
    return number;
  endfunction

  initial begin : descriptor_poster
    descriptor_t desc;
    ring_word_t words[6];
    int ids[6];
    logic complete;
    logic acked;
    forever begin
      while (post_requests.size() == 0) begin
        @(posedge clk_ring);
      end
      desc = post_requests[0];
      complete = 1'b0;
      while (!complete) begin
        words[0] = ring_word(1'b1, ADDR_DESC_PEER, {8'd0, desc.hyps, 4'd0, desc.tag, 1'b0, desc.peer});
        words[1] = ring_word(1'b1, ADDR_DESC_SEED, {1'b0, desc.seed});
        words[2] = ring_word(1'b1, ADDR_DESC_RX_TIME, desc.rx_time);
        words[3] = ring_word(1'b1, ADDR_DESC_TX_TIME, desc.tx_time);
        words[4] = ring_word(1'b1, ADDR_DESC_TURNAROUND, desc.turnaround);
        for (int i = 0; i < 5; i++) begin
          ids[i] = ring_submit(words[i]);
        end
        steps.ring_wait(ids[4]);
        complete = 1'b1;
        for (int i = 0; i < 5; i++) begin
          if (ring_results_lost[ids[i]] || ring_results[ids[i]].ack !== 1'b1) begin
            complete = 1'b0;
          end
        end
        if (!complete) begin
          continue;
        end
        // retry a refused post
        acked = 1'b0;
        while (!acked) begin
          steps.ring_write(ADDR_DESC_POST, 32'h0, acked);
          if (!acked) begin
            #(300.0);
          end
        end
      end
      void'(post_requests.pop_front());
    end
  end

  function automatic logic post_settled(int number);
    return number < 0 || (posts_done > number && $realtime >= post_times[number] + CROSSING_NS + RACE_MARGIN);
  endfunction

  // ---------------------------------------------------------------------
  // RE source

  re_item_t re_queue[$];
  int re_accepted = 0;
  real re_last_accept = 0.0;
  real occasion_start_time = 0.0;
  int occasion_start_count = 0;
  logic stall_measured = 1'b0;
  occasion_record expected[$];
  int occasion_serial = 0;
  logic re_hold = 1'b0;
  int intended_by_seed[int];
  real re_stall_start = NEVER;
  int re_mark = -1;
  logic [15:0] re_marked_index;

  function automatic void re_accept(logic [47:0] data, logic [15:0] index, real at);
    occasion_record entry;
    logic start;
    logic exhausted;
    real latest;
    re_accepted++;
    re_last_accept = at;
    if (re_accepted == re_mark) begin
      re_marked_index = index;
    end
    start = index[11:0] == 12'd0;
    if (reg_control[0] != framing.enable) begin
      if (at < enable_change_time + CROSSING_NS + RACE_MARGIN) begin
        report_error("stimulus race: RE near a CONTROL.enable change");
      end
      framing.enable = reg_control[0];
    end else if (at > enable_change_time - 200.0 && at < enable_change_time + CROSSING_NS + RACE_MARGIN) begin
      report_error("stimulus race: RE near a CONTROL.enable change");
    end
    if (start && framing.enable) begin
      latest = framing.pairing_post_time(index[15:12], exhausted);
      if (exhausted && post_times.size() > 0 && post_times[post_times.size() - 1] > latest) begin
        latest = post_times[post_times.size() - 1];
      end
      // an empty staging register makes the start wait up to 1023 cycles
      if (exhausted) begin
        waiting_start_time = at;
      end
      if (latest > at - CROSSING_NS) begin
        report_error($sformatf("stimulus race: descriptor posted at %0.1f ns for an occasion start at %0.1f ns",
                               latest, at));
      end
    end
    if (framing.re_seen(data, index)) begin
      entry = new();
      entry.serial = occasion_serial;
      occasion_serial++;
      entry.desc = framing.done_desc;
      entry.re_data = framing.done_data;
      entry.first_time = occasion_start_time;
      entry.last_time = at;
      entry.lost = 1'b0;
      entry.race_load = 1'b0;
      entry.intended_tap = intended_by_seed.exists(int'(entry.desc.seed)) ? intended_by_seed[int'(entry.desc.seed)] : -1;
      expected.push_back(entry);
    end
    if (start) begin
      occasion_start_time = at;
      occasion_start_count = re_accepted;
    end
  endfunction

  // a long stall at an occasion start waits for a bank with the FIFO full
  function automatic void check_stall_fill();
    int fill;
    if (stall_measured || re_stall_start == NEVER || $realtime < re_stall_start + 2000.0) begin
      return;
    end
    stall_measured = 1'b1;
    fill = re_accepted - occasion_start_count + 1;
    $display("[%0.0f ns] re_ready held low with %0d REs of the occasion taken", $realtime, fill);
    if (fill < 64 || fill > 72) begin
      report_error($sformatf("re_ready held low after %0d REs of an occasion, expected the 64-entry FIFO full", fill));
    end
  endfunction

  logic re_fire = 1'b0;

  initial begin : re_driver
    re_item_t item;
    logic ready_seen;
    re_valid = 1'b0;
    re_data = '0;
    re_index = '0;
    forever begin
      @(posedge clk_smp);
      if (re_fire) begin
        re_accept(re_data, re_index, $realtime);
      end
      #(DRIVE_DELAY);
      if (re_fire) begin
        re_valid = 1'b0;
      end
      if (!re_valid && !re_hold && re_queue.size() > 0 && post_settled(re_queue[0].wait_post)) begin
        if (re_queue[0].gap > 0) begin
          re_queue[0].gap--;
        end else begin
          item = re_queue.pop_front();
          re_data = item.data;
          re_index = item.index;
          re_valid = 1'b1;
        end
      end
      #(smp_period - DRIVE_DELAY - SAMPLE_LEAD);
      ready_seen = re_ready;
      re_fire = re_valid && ready_seen === 1'b1 && judged($realtime);
      if (!re_valid || ready_seen === 1'b1) begin
        re_stall_start = NEVER;
        stall_measured = 1'b0;
      end else if (re_stall_start == NEVER) begin
        re_stall_start = $realtime;
      end
      check_stall_fill();
      if (judged($realtime)) begin
        if (ready_seen !== 1'b0 && ready_seen !== 1'b1) begin
          report_error("re_ready unknown");
        end
      end
      if (ready_seen === 1'b1 && (must_be_closed(DOMAIN_SMP, $realtime) || must_be_closed(DOMAIN_CORE, $realtime))) begin
        report_error("re_ready high during an smp or core reset");
      end
    end
  end

  // ---------------------------------------------------------------------
  // peers and descriptors

  logic [31:0] peer_rx_time[PEERS];
  logic [31:0] peer_rtt[PEERS];
  logic [3:0] next_tag = 4'd0;
  int rtt_jump_percent = 0;

  function automatic logic [63:0] make_params(int slip_limit);
    logic [63:0] params;
    params[15:0] = 16'(16'h2000 + builder.random_range(0, 16'h3000));
    params[31:16] = 16'(builder.random_range(16, 200));
    params[47:32] = 16'(builder.random_range(16'h0080, 16'h0200));
    params[55:48] = 8'(slip_limit);
    params[63:56] = 8'(builder.random_next());
    return params;
  endfunction

  // a fresh peer holds junk with init 0; a running one is close to its range
  function automatic logic [255:0] make_state(int peer, logic running, logic [63:0] params);
    logic [255:0] state;
    logic [31:0] rng;
    for (int word = 0; word < 8; word++) begin
      state[32 * word +: 32] = builder.random_next();
    end
    state[224] = 1'b0;
    if (running) begin
      rng = 32'(((longint'(peer_rtt[peer]) * longint'(params[47:32])) << 3));
      state[31:0] = rng + 32'(builder.random_range(-40000, 40000));
      state[63:32] = 32'(builder.random_range(-3000, 3000));
      state[95:64] = peer_rx_time[peer] - 32'(builder.random_range(5000, 30000));
      state[224] = 1'b1;
    end
    return state;
  endfunction

  function automatic descriptor_t make_descriptor(int peer, logic [3:0] tag, logic [7:0] hyps);
    descriptor_t desc;
    logic [31:0] turnaround;
    desc.peer = 7'(peer);
    desc.tag = tag;
    desc.hyps = hyps;
    desc.seed = 31'(builder.random_next());
    peer_rx_time[peer] = peer_rx_time[peer] + 32'(builder.random_range(15000, 40000));
    // a jump of the range beyond the slip limit makes a running filter re-seed
    if (builder.random_range(0, 99) < rtt_jump_percent) begin
      peer_rtt[peer] = peer_rtt[peer] + 32'(builder.random_range(20000, 60000));
    end
    turnaround = 32'(builder.random_range(1000, 90000));
    desc.rx_time = peer_rx_time[peer];
    desc.turnaround = turnaround;
    desc.tx_time = desc.rx_time - turnaround - peer_rtt[peer] - 32'(builder.random_range(0, 3));
    return desc;
  endfunction

  // occasion with its descriptor; returns the post number, or -1
  function automatic int queue_occasion(int peer, logic [3:0] tag, logic [7:0] hyps, channel_t channel,
                                        logic post, int gap_percent, output descriptor_t desc);
    int number;
    desc = make_descriptor(peer, tag, hyps);
    number = post ? request_post(desc) : -1;
    builder.build(tag, desc.seed, channel, reg_hyp_step[19:0], reg_hyp_base[19:0], gap_percent);
    builder.items[0].wait_post = number;
    foreach (builder.items[i]) begin
      re_queue.push_back(builder.items[i]);
    end
    return number;
  endfunction

  // ---------------------------------------------------------------------
  // result sink and scoreboard

  int tready_mode = 0;
  int tready_percent = 70;
  int records_received = 0;
  int records_done = 0;
  real record_times[$];
  logic [127:0] record_values[$];
  real previous_correlation_low = 0.0;
  real previous_duration = 0.0;
  logic res_fire = 1'b0;
  logic [127:0] res_data_seen;

  function automatic string record_fields(logic [127:0] record);
    return $sformatf("peer %0d tag %0d found %0d reseeded %0d antenna %0d delay %0d phase %h rate %h phase0 %h phase1 %h",
                     record[6:0], record[10:7], record[11], record[12], record[13], $signed(record[31:16]),
                     record[63:32], record[95:64], record[111:96], record[127:112]);
  endfunction

  function automatic real occasion_duration(descriptor_t desc);
    int passes;
    passes = (hyps_count(desc.hyps) + lanes - 1) / lanes;
    return real'(2 * POSITIONS * passes) * core_period;
  endfunction

  // expected record of one occasion; record_time is negative for a lost record
  function automatic logic [127:0] evaluate(occasion_record entry, real record_time, logic [127:0] seen);
    real duration;
    real low;
    real high;
    config_entry_t correlator_config;
    config_entry_t detector_config;
    detection_t detection;
    logic [127:0] record;
    logic [127:0] record_race;
    logic [255:0] next_state;
    int peer;
    duration = occasion_duration(entry.desc);
    low = entry.last_time;
    if (previous_correlation_low + previous_duration > low) begin
      low = previous_correlation_low + previous_duration;
    end
    high = record_time >= 0.0 ? record_time - duration : low + 50000.0;
    if (high < low) begin
      report_error($sformatf("record of occasion %0d at %0.1f ns, sooner than its %0.0f ns of correlation allow",
                             entry.serial, record_time, duration));
      high = low;
    end
    previous_correlation_low = low;
    previous_duration = duration;
    correlator_config = config_at(low, high, 1'b0, "correlation start");
    detector_config = config_at(low + duration, high + duration + 2000.0, 1'b1, "detector start");
    detection = model.detection_of(entry.desc, entry.re_data, correlator_config.hyp_step, correlator_config.hyp_base,
                                   correlator_config.shift, detector_config.factor);
    if (entry.intended_tap >= 0 && (!detection.found || int'(detection.h0) != entry.intended_tap)) begin
      $display("[%0.0f ns] note: occasion %0d first path at %0d, channel made for %0d", $realtime, entry.serial,
               detection.found ? int'(detection.h0) : -1, entry.intended_tap);
    end
    records_done++;
    detections++;
    if (detection.found) begin
      kalman_updates++;
    end
    peer = int'(entry.desc.peer);
    if (!entry.race_load) begin
      return model.update_occasion(entry.desc, detection);
    end
    // either the update or the load came first
    record = model.record_from(entry.desc, detection, model.state[peer], model.params[peer], next_state);
    if (seen === record) begin
      model.state[peer] = entry.race_state;
      model.params[peer] = entry.race_params;
      $display("[%0.0f ns] occasion %0d of peer %0d updated before the racing load", $realtime, entry.serial, peer);
      return record;
    end
    record_race = model.record_from(entry.desc, detection, entry.race_state, entry.race_params, next_state);
    if (detection.found) begin
      model.state_before[peer] = entry.race_state;
      model.state[peer] = next_state;
    end else begin
      model.state[peer] = entry.race_state;
    end
    model.params[peer] = entry.race_params;
    if (seen === record_race) begin
      $display("[%0.0f ns] occasion %0d of peer %0d updated after the racing load", $realtime, entry.serial, peer);
    end else begin
      $display("  other order: %s", record_fields(record));
    end
    return record_race;
  endfunction

  function automatic void record_seen(logic [127:0] seen, real at);
    occasion_record entry;
    logic [127:0] wanted;
    records_received++;
    record_times.push_back(at);
    record_values.push_back(seen);
    while (expected.size() > 0 && expected[0].lost) begin
      entry = expected.pop_front();
      void'(evaluate(entry, -1.0, '0));
    end
    if (expected.size() == 0) begin
      report_error($sformatf("unexpected result record %s", record_fields(seen)));
      return;
    end
    entry = expected.pop_front();
    wanted = evaluate(entry, at, seen);
    if (seen !== wanted) begin
      $display("  got      %s", record_fields(seen));
      $display("  expected %s", record_fields(wanted));
      report_error($sformatf("result record of occasion %0d differs: got %h expected %h", entry.serial, seen, wanted));
    end else begin
      $display("[%0.0f ns] record %0d ok: %s", $realtime, entry.serial, record_fields(seen));
    end
  endfunction

  initial begin : result_sink
    logic valid_seen;
    logic last_seen;
    logic waiting;
    logic [127:0] waiting_data;
    fab_res_tready = 1'b0;
    waiting = 1'b0;
    waiting_data = '0;
    forever begin
      @(posedge clk_fab);
      if (res_fire) begin
        record_seen(res_data_seen, $realtime);
      end
      #(DRIVE_DELAY);
      case (judged($realtime) ? tready_mode : 2)
        0: fab_res_tready = 1'b1;
        1: fab_res_tready = builder.random_range(0, 99) < tready_percent;
        default: fab_res_tready = 1'b0;
      endcase
      #(fab_period - DRIVE_DELAY - SAMPLE_LEAD);
      valid_seen = fab_res_tvalid;
      last_seen = fab_res_tlast;
      res_data_seen = fab_res_tdata;
      res_fire = valid_seen === 1'b1 && fab_res_tready && judged($realtime);
      if (judged($realtime)) begin
        if (valid_seen !== 1'b0 && valid_seen !== 1'b1) begin
          report_error("fab_res_tvalid unknown");
        end
        if (valid_seen === 1'b1 && last_seen !== 1'b1) begin
          report_error("fab_res_tlast not 1 with tvalid");
        end
        if (waiting && !may_be_closed(DOMAIN_FAB, $realtime) && (valid_seen !== 1'b1 || res_data_seen !== waiting_data)) begin
          report_error("result record withdrawn or changed before it was taken");
        end
      end
      if (valid_seen === 1'b1 && must_be_closed(DOMAIN_FAB, $realtime)) begin
        report_error("fab_res_tvalid high during a fab reset");
      end
      waiting = valid_seen === 1'b1 && !res_fire;
      waiting_data = res_data_seen;
    end
  end

  // ---------------------------------------------------------------------
  // context master

  typedef struct {
    logic write;
    logic [6:0] peer;
    logic [1:0] word;
    logic [127:0] data;
    int gap;
  } ctx_request_t;

  typedef struct {
    int serial;
    logic [127:0] data;
    logic checked;
    // the parameter SRAM access that this word's response proves
    logic store_read;
    logic load_write;
  } ctx_expectation_t;

  ctx_request_t ctx_requests[$];
  int ctx_requests_queued = 0;
  int ctx_accepted = 0;
  ctx_expectation_t ctx_expectations[$];
  logic [127:0] ctx_responses[int];
  int ctx_errors_model = 0;
  status_history ctx_error_history;
  int rsp_ready_mode = 0;
  // fabric access in progress, as the interface defines it
  logic ctx_active = 1'b0;
  logic ctx_active_write;
  logic [6:0] ctx_active_peer;
  logic [1:0] ctx_next_word;
  logic [127:0] ctx_staged[2];
  logic [255:0] ctx_snapshot_state;
  logic [63:0] ctx_snapshot_params;
  // peers whose collisions the test judges itself
  logic ctx_unchecked_peer[PEERS];
  logic ctx_req_fire = 1'b0;
  logic ctx_rsp_fire = 1'b0;
  logic [127:0] ctx_rsp_seen;
  ctx_request_t ctx_current;

  function automatic void ctx_accept(ctx_request_t request);
    ctx_expectation_t expectation;
    logic continues;
    int peer;
    expectation.serial = ctx_accepted;
    expectation.checked = 1'b1;
    expectation.store_read = 1'b0;
    expectation.load_write = 1'b0;
    ctx_accepted++;
    peer = int'(request.peer);
    continues = ctx_active && request.write == ctx_active_write && request.peer == ctx_active_peer &&
                request.word == ctx_next_word && request.word != 2'd3 && request.word != 2'd0;
    if (request.word == 2'd0) begin
      ctx_active = 1'b1;
      ctx_active_write = request.write;
      ctx_active_peer = request.peer;
      ctx_next_word = 2'd1;
      if (request.write) begin
        ctx_staged[0] = request.data;
        expectation.data = 128'd1;
      end else begin
        expectation.store_read = 1'b1;
        ctx_snapshot_state = model.state[peer];
        ctx_snapshot_params = model.params[peer];
        expectation.data = ctx_snapshot_state[127:0];
        expectation.checked = !ctx_unchecked_peer[peer];
      end
    end else if (continues) begin
      if (request.write) begin
        if (request.word == 2'd1) begin
          ctx_staged[1] = request.data;
          expectation.data = 128'd1;
          ctx_next_word = 2'd2;
        end else begin
          expectation.data = 128'd3;
          ctx_active = 1'b0;
          loads_written++;
          expectation.load_write = 1'b1;
          if (!ctx_unchecked_peer[peer]) begin
            model.load(peer, {ctx_staged[1], ctx_staged[0]}, request.data[63:0]);
          end
        end
      end else begin
        expectation.checked = !ctx_unchecked_peer[peer];
        if (request.word == 2'd1) begin
          expectation.data = ctx_snapshot_state[255:128];
          ctx_next_word = 2'd2;
        end else begin
          expectation.data = {64'd0, ctx_snapshot_params};
          ctx_active = 1'b0;
        end
      end
    end else begin
      expectation.data = 128'd0;
      ctx_errors_model++;
      ctx_error_history.set(status_of_events(ctx_errors_model, 1'b1), $realtime);
    end
    ctx_expectations.push_back(expectation);
  endfunction

  function automatic void ctx_response(logic [127:0] data);
    ctx_expectation_t expectation;
    if (ctx_expectations.size() == 0) begin
      report_error("context response with no request outstanding");
      return;
    end
    expectation = ctx_expectations.pop_front();
    ctx_responses[expectation.serial] = data;
    if (expectation.checked && data !== expectation.data) begin
      report_error($sformatf("context response %0d is %h, expected %h", expectation.serial, data, expectation.data));
    end
  endfunction

  // the response at the head of the queue is offered at the port
  function automatic void ctx_offered();
    if (ctx_expectations.size() == 0) begin
      return;
    end
    if (ctx_expectations[0].store_read) begin
      store_reads++;
    end
    ctx_expectations[0].store_read = 1'b0;
    ctx_expectations[0].load_write = 1'b0;
  endfunction

  // a core or fab reset drops the access and its responses; a store's word 0
  // or a load's word 2 dropped before its response was offered leaves its
  // SRAM access unknown at the ports
  function automatic void ctx_reset_flush();
    foreach (ctx_expectations[i]) begin
      if (ctx_expectations[i].store_read || ctx_expectations[i].load_write) begin
        report_error($sformatf("stimulus race: context request %0d, %s, dropped by a reset before its response",
                               ctx_expectations[i].serial,
                               ctx_expectations[i].store_read ? "word 0 of a store" : "word 2 of a load"));
      end
    end
    ctx_expectations.delete();
    ctx_active = 1'b0;
  endfunction

  initial begin : context_master
    logic ready_seen;
    logic valid_seen;
    logic waiting;
    logic [127:0] waiting_data;
    fab_ctx_req_valid = 1'b0;
    fab_ctx_req_write = 1'b0;
    fab_ctx_req_peer = '0;
    fab_ctx_req_word = '0;
    fab_ctx_req_data = '0;
    fab_ctx_rsp_ready = 1'b0;
    waiting = 1'b0;
    waiting_data = '0;
    forever begin
      @(posedge clk_fab);
      if (ctx_req_fire) begin
        ctx_accept(ctx_current);
      end
      if (ctx_rsp_fire) begin
        ctx_response(ctx_rsp_seen);
      end
      if (ctx_expectations.size() > 2) begin
        report_error("more than two context responses outstanding");
      end
      #(DRIVE_DELAY);
      if (ctx_req_fire) begin
        fab_ctx_req_valid = 1'b0;
      end
      if (!fab_ctx_req_valid && ctx_requests.size() > 0) begin
        if (ctx_requests[0].gap > 0) begin
          ctx_requests[0].gap--;
        end else begin
          ctx_current = ctx_requests.pop_front();
          fab_ctx_req_valid = 1'b1;
          fab_ctx_req_write = ctx_current.write;
          fab_ctx_req_peer = ctx_current.peer;
          fab_ctx_req_word = ctx_current.word;
          fab_ctx_req_data = ctx_current.data;
        end
      end
      case (judged($realtime) ? rsp_ready_mode : 2)
        0: fab_ctx_rsp_ready = 1'b1;
        1: fab_ctx_rsp_ready = builder.random_range(0, 99) < 60;
        default: fab_ctx_rsp_ready = 1'b0;
      endcase
      #(fab_period - DRIVE_DELAY - SAMPLE_LEAD);
      ready_seen = fab_ctx_req_ready;
      valid_seen = fab_ctx_rsp_valid;
      ctx_rsp_seen = fab_ctx_rsp_data;
      if (valid_seen === 1'b1) begin
        ctx_offered();
      end
      ctx_req_fire = fab_ctx_req_valid && ready_seen === 1'b1;
      ctx_rsp_fire = valid_seen === 1'b1 && fab_ctx_rsp_ready && judged($realtime);
      if (judged($realtime)) begin
        if ((ready_seen !== 1'b0 && ready_seen !== 1'b1) || (valid_seen !== 1'b0 && valid_seen !== 1'b1)) begin
          report_error("context port handshake unknown");
        end
        if (waiting && !may_be_closed(DOMAIN_FAB, $realtime) && !may_be_closed(DOMAIN_CORE, $realtime) &&
            (valid_seen !== 1'b1 || ctx_rsp_seen !== waiting_data)) begin
          report_error("context response withdrawn or changed before it was taken");
        end
      end
      if ((ready_seen === 1'b1 || valid_seen === 1'b1) &&
          (must_be_closed(DOMAIN_FAB, $realtime) || must_be_closed(DOMAIN_CORE, $realtime))) begin
        report_error("context port open during a fab or core reset");
      end
      waiting = valid_seen === 1'b1 && !ctx_rsp_fire;
      waiting_data = ctx_rsp_seen;
    end
  end

  function automatic int ctx_submit(logic write, int peer, int word, logic [127:0] data, int gap);
    ctx_request_t request;
    int serial;
    request.write = write;
    request.peer = 7'(peer);
    request.word = 2'(word);
    request.data = data;
    request.gap = gap;
    ctx_requests.push_back(request);
    serial = ctx_requests_queued;
    ctx_requests_queued++;
    return serial;
  endfunction

  // ---------------------------------------------------------------------
  // steps with waits, as methods so that each stays its own routine

  class bench_steps;
    // status reads over a core reset
    logic status_reading;
    logic status_reads_done;

    // an instant away from every sampling point of the bench
    task automatic wait_quiet_instant();
      forever begin
        @(posedge clk_fab);
        #(0.5);
        if (phase_clear(smp_edge_time, smp_period) && phase_clear(ring_edge_time, RING_PERIOD)) begin
          break;
        end
      end
    endtask

    task automatic assert_reset(int domain);
      wait_quiet_instant();
      reset_fall[domain] = $realtime;
      reset_rise[domain] = NEVER;
      if (domain == DOMAIN_RING) begin
        ring_reopened = 1'b0;
      end
      if (domain == DOMAIN_CORE) begin
        core_reset_window = 1'b1;
      end
      case (domain)
        DOMAIN_CORE: rst_core_n = 1'b0;
        DOMAIN_FAB: rst_fab_n = 1'b0;
        DOMAIN_SMP: rst_smp_n = 1'b0;
        default: rst_ring_n = 1'b0;
      endcase
      $display("[%0.0f ns] reset of domain %0d asserted", $realtime, domain);
    endtask

    task automatic release_reset(int domain);
      wait_quiet_instant();
      reset_rise[domain] = $realtime;
      case (domain)
        DOMAIN_CORE: rst_core_n = 1'b1;
        DOMAIN_FAB: rst_fab_n = 1'b1;
        DOMAIN_SMP: rst_smp_n = 1'b1;
        default: rst_ring_n = 1'b1;
      endcase
      if (domain == DOMAIN_CORE) begin
        end_core_reset_window();
      end
      $display("[%0.0f ns] reset of domain %0d released", $realtime, domain);
    endtask

    task automatic wait_ns(real duration);
      #(duration);
    endtask

    task automatic ring_wait(int id);
      while (ring_done_count <= id) begin
        @(posedge clk_ring);
      end
    endtask

    task automatic ring_transact(ring_word_t word, output ring_word_t seen, output logic lost);
      int id;
      id = ring_submit(word);
      ring_wait(id);
      seen = ring_results[id];
      lost = ring_results_lost[id];
      ring_results.delete(id);
      ring_results_lost.delete(id);
      ring_results_edge.delete(id);
    endtask

    task automatic ring_write(logic [7:0] offset, logic [31:0] data, output logic acked);
      ring_word_t seen;
      logic lost;
      ring_transact(ring_word(1'b1, offset, data), seen, lost);
      acked = !lost && seen.ack === 1'b1;
    endtask

    task automatic ring_write_checked(logic [7:0] offset, logic [31:0] data);
      logic acked;
      ring_write(offset, data, acked);
      if (!acked) begin
        report_error($sformatf("ring write to %h not acknowledged", offset));
      end
    endtask

    // a read with the clk_ring edge at which the block took it
    task automatic ring_read_timed(logic [7:0] offset, output logic [31:0] data, output real at);
      int id;
      id = ring_submit(ring_word(1'b0, offset, 32'h0));
      ring_wait(id);
      if (ring_results_lost[id] || ring_results[id].ack !== 1'b1) begin
        report_error($sformatf("ring read of %h not acknowledged", offset));
      end
      data = ring_results[id].data;
      at = ring_results_edge.exists(id) ? ring_results_edge[id] : $realtime;
      ring_results.delete(id);
      ring_results_lost.delete(id);
      ring_results_edge.delete(id);
    endtask

    task automatic ring_read(logic [7:0] offset, output logic [31:0] data);
      ring_word_t seen;
      logic lost;
      ring_transact(ring_word(1'b0, offset, 32'h0), seen, lost);
      if (lost || seen.ack !== 1'b1) begin
        report_error($sformatf("ring read of %h not acknowledged", offset));
      end
      data = seen.data;
    endtask

    task automatic wait_records(int count, real timeout);
      real limit;
      limit = $realtime + timeout;
      while (records_received < count) begin
        if ($realtime > limit) begin
          report_error($sformatf("only %0d of %0d result records arrived", records_received, count));
          return;
        end
        @(posedge clk_fab);
      end
    endtask

    task automatic ctx_wait(int serial, real timeout);
      real limit;
      limit = $realtime + timeout;
      while (!ctx_responses.exists(serial)) begin
        if ($realtime > limit) begin
          report_error($sformatf("no response to context request %0d", serial));
          return;
        end
        @(posedge clk_fab);
      end
    endtask

    task automatic ctx_load(int peer, logic [255:0] state, logic [63:0] params);
      int serial;
      void'(ctx_submit(1'b1, peer, 0, state[127:0], 0));
      void'(ctx_submit(1'b1, peer, 1, state[255:128], builder.random_range(0, 2)));
      serial = ctx_submit(1'b1, peer, 2, {64'(builder.random_next()), params}, builder.random_range(0, 2));
      ctx_wait(serial, 5000.0);
    endtask

    task automatic ctx_store(int peer, output logic [255:0] state, output logic [63:0] params);
      int serial;
      serial = ctx_submit(1'b0, peer, 0, 128'(builder.random_next()), 0);
      void'(ctx_submit(1'b0, peer, 1, '0, builder.random_range(0, 2)));
      void'(ctx_submit(1'b0, peer, 2, '0, builder.random_range(0, 2)));
      ctx_wait(serial + 2, 5000.0);
      state = {ctx_responses[serial + 1], ctx_responses[serial]};
      params = ctx_responses[serial + 2][63:0];
    endtask

    task automatic setup_peer(int peer, logic running, int slip_limit);
      logic [63:0] params;
      peer_rx_time[peer] = builder.random_next();
      peer_rtt[peer] = 32'(builder.random_range(500, 6000));
      params = make_params(slip_limit);
      ctx_load(peer, make_state(peer, running, params), params);
    endtask

    // every peer that the model tracks reads back as the model holds it
    task automatic check_peer_store(int peer);
      logic [255:0] state;
      logic [63:0] params;
      ctx_store(peer, state, params);
    endtask

    task automatic read_status(logic [7:0] offset, int wanted);
      logic [31:0] value;
      ring_read(offset, value);
      if (wanted >= 0 && value !== 32'(wanted)) begin
        report_error($sformatf("%s reads %0d, expected %0d", status_name(offset), value, wanted));
      end else begin
        $display("[%0.0f ns] %s = %0d", $realtime, status_name(offset), value);
      end
    endtask

    // a status register as the models predict it
    function automatic int status_wanted(int offset, int profile_waits);
      case (offset)
        16: return framing.queue.size() > 0 ? framing.queue.size() - 1 : 0;
        17: return int'(status_of_events(records_done, 1'b0));
        18: return int'(framing.counts[COUNT_OCC_NO_DESC]);
        19: return int'(framing.counts[COUNT_OCC_TAG_MISMATCH]);
        20: return int'(framing.counts[COUNT_OCC_TRUNCATED]);
        21: return int'(framing.counts[COUNT_OCC_RESET]);
        22: return int'(framing.counts[COUNT_DESC_DROPPED]);
        23: return profile_waits < 0 ? -1 : int'(status_of_events(profile_waits, 1'b1));
        24: return int'(framing.counts[COUNT_RE_DROPPED]);
        default: return int'(status_of_events(ctx_errors_model, 1'b1));
      endcase
    endfunction

    // counters as the models predict, read once they have been still for far
    // longer than a snapshot takes
    task automatic check_status(int profile_waits);
      wait_ns(1050.0);
      for (int offset = 16; offset <= 25; offset++) begin
        read_status(8'(offset), status_wanted(offset, profile_waits));
      end
    endtask

    // CTX_ERRORS counted by protocol errors in bursts and read back to back
    // over the ring: every read returns a value of the last 98 ns, and from
    // 98 ns after the last change every read is exact, for 1 us
    task automatic check_status_freshness(int peer);
      int gaps[8] = '{0, 0, 6, 20, 60, 150, 400, 900};
      logic sent;
      logic [31:0] value;
      real at;
      real bound;
      int reads;
      int exact_reads;
      sent = 1'b0;
      bound = STATUS_AGE_NS + STATUS_EVENT_NS;
      fork
        begin
          foreach (gaps[i]) begin
            wait_ns(real'(gaps[i]));
            void'(ctx_submit(1'b1, peer, 3, 128'(builder.random_next()), 0));
          end
          while (ctx_requests.size() > 0 || ctx_expectations.size() > 0 || fab_ctx_req_valid) begin
            @(posedge clk_fab);
          end
          sent = 1'b1;
        end
      join_none
      reads = 0;
      exact_reads = 0;
      forever begin
        ring_read_timed(ADDR_CTX_ERRORS, value, at);
        reads++;
        if (value[31:16] != 16'd0 || !ctx_error_history.readable(value[15:0], at, bound)) begin
          report_error($sformatf("CTX_ERRORS reads %0d at %0.0f ns, not a value of the last %0.0f ns (%0d then, %0d now)",
                                 value, at, bound, ctx_error_history.value_at(at - bound), ctx_errors_model));
        end
        if (sent && at > ctx_error_history.last_change() + bound) begin
          exact_reads++;
          if (value !== 32'(status_of_events(ctx_errors_model, 1'b1))) begin
            report_error($sformatf("CTX_ERRORS reads %0d %0.0f ns after its last change, expected %0d", value,
                                   at - ctx_error_history.last_change(), status_of_events(ctx_errors_model, 1'b1)));
          end
          if (at > ctx_error_history.last_change() + bound + CROSSING_NS) begin
            break;
          end
        end
      end
      $display("[%0.0f ns] CTX_ERRORS = %0d, %0d reads, the last %0d exact", $realtime, ctx_errors_model, reads,
               exact_reads);
    endtask

    // The nine status counters read over the ring in bursts of nine, from
    // before a core reset held for hold_ns until 1 us after it. Before
    // the pin falls each reads exactly; until the ring closes its side of the
    // crossing a read may still return that value, and once it has read 0 it
    // stays 0. From STATUS_CLEAR_NS after the fall every read is 0, through
    // the release and the snapshot that follows it, since nothing counts
    // after the reset ("Ring node").
    task automatic check_status_over_core_reset(real hold_ns);
      int held[9];
      logic zero_seen[9];
      int reads[4];
      int nonzero;
      int ids[9];
      real fall;
      real rise;
      real first_zero;
      wait_ns(1050.0);
      nonzero = 0;
      for (int r = 0; r < 9; r++) begin
        held[r] = status_wanted(17 + r, 0);
        zero_seen[r] = held[r] == 0;
        if (held[r] != 0) begin
          nonzero++;
        end
      end
      reads = '{0, 0, 0, 0};
      fall = NEVER;
      rise = NEVER;
      first_zero = NEVER;
      status_reading = 1'b1;
      status_reads_done = 1'b0;
      fork
        begin
          logic [31:0] value;
          logic [7:0] offset;
          real at;
          while (status_reading) begin
            for (int r = 0; r < 9; r++) begin
              ids[r] = ring_submit(ring_word(1'b0, 8'(17 + r), 32'h0));
            end
            ring_wait(ids[8]);
            for (int r = 0; r < 9; r++) begin
              offset = 8'(17 + r);
              if (ring_results_lost[ids[r]] || ring_results[ids[r]].ack !== 1'b1) begin
                report_error($sformatf("ring read of %s not acknowledged during the core reset", status_name(offset)));
              end else begin
                value = ring_results[ids[r]].data;
                at = ring_results_edge[ids[r]];
                if (at < fall) begin
                  // pin still high
                  reads[0]++;
                  if (value !== 32'(held[r])) begin
                    report_error($sformatf("%s reads %0d at %0.0f ns before the core reset, expected %0d",
                                           status_name(offset), value, at, held[r]));
                  end
                end else if (at < fall + STATUS_CLEAR_NS) begin
                  // the ring may not have closed yet
                  reads[1]++;
                  if ((value !== 32'(held[r]) && value !== 32'h0) || (zero_seen[r] && value !== 32'h0)) begin
                    report_error($sformatf("%s reads %0d %0.1f ns after the core reset pin fell, expected %s0",
                                           status_name(offset), value, at - fall,
                                           zero_seen[r] ? "" : $sformatf("%0d or ", held[r])));
                  end
                  if (value === 32'h0 && !zero_seen[r] && at < first_zero) begin
                    first_zero = at;
                  end
                  zero_seen[r] = zero_seen[r] || value === 32'h0;
                end else begin
                  reads[at <= rise ? 2 : 3]++;
                  if (value !== 32'h0) begin
                    report_error($sformatf("%s reads %0d at %0.0f ns, %0.1f ns after the core reset pin fell%s, %s",
                                           status_name(offset), value, at, at - fall,
                                           at <= rise ? "" : $sformatf(" and %0.1f ns after it rose", at - rise),
                                           "expected 0"));
                  end
                end
              end
              ring_results.delete(ids[r]);
              ring_results_lost.delete(ids[r]);
              ring_results_edge.delete(ids[r]);
            end
          end
          status_reads_done = 1'b1;
        end
      join_none
      wait_ns(200.0);
      assert_reset(DOMAIN_CORE);
      fall = reset_fall[DOMAIN_CORE];
      wait_ns(hold_ns);
      release_reset(DOMAIN_CORE);
      rise = reset_rise[DOMAIN_CORE];
      core_reset_effects(1'b0);
      wait_ns(CROSSING_NS);
      status_reading = 1'b0;
      while (!status_reads_done) begin
        @(posedge clk_ring);
      end
      $display("[%0.0f ns] status over a core reset of %0.0f ns: %0d counters not 0 before it, %0d reads %s",
               $realtime, hold_ns, nonzero, reads[0],
               $sformatf("before the fall, %0d in the first %0.0f ns, %0d later in the reset and %0d after it", reads[1],
                         STATUS_CLEAR_NS, reads[2], reads[3]));
      if (first_zero < NEVER) begin
        $display("[%0.0f ns] first status read of 0 %0.1f ns after the pin fell", $realtime, first_zero - fall);
      end
      if (reads[0] < 9 || reads[1] < 1 || reads[2] < 9 * 10 || reads[3] < 9 * 10) begin
        report_error("stimulus: too few status reads around the core reset");
      end
    endtask

    // every descriptor's occasion fed and every record back
    task automatic wait_quiet(real timeout);
      real limit;
      limit = $realtime + timeout;
      while (re_queue.size() > 0 || re_valid || post_requests.size() > 0 || expected.size() > 0) begin
        if ($realtime > limit) begin
          report_error($sformatf("traffic did not finish: %0d REs, %0d posts and %0d records outstanding%s",
                                 re_queue.size(), post_requests.size(), expected.size(),
                                 expected.size() == 0 ? "" :
                                 $sformatf(", the first of occasion %0d, peer %0d tag %0d", expected[0].serial,
                                           expected[0].desc.peer, expected[0].desc.tag)));
          return;
        end
        @(posedge clk_fab);
      end
    endtask

    // idle as the specification defines it, from the bench's own state: no
    // descriptor queued or staged, no occasion in the pipeline or waiting
    // for a descriptor, no record in the result queue, no fabric or ring
    // transfer and no reset
    function automatic logic block_idle();
      return re_queue.size() == 0 && !re_valid && !framing.filling && framing.queue.size() == 0 &&
             post_requests.size() == 0 && expected.size() == 0 && ring_requests.size() == 0 &&
             ctx_requests.size() == 0 && ctx_expectations.size() == 0 && !ctx_active && !fab_ctx_req_valid &&
             $realtime > waiting_start_time + 1023.0 * core_period && !in_reset_window($realtime);
    endfunction

    // while the block is idle, no clock gate opens and no SRAM is enabled
    task automatic check_idle();
      int background;
      real limit;
      background = ring_background_percent;
      ring_background_percent = 0;
      limit = $realtime + 20000.0;
      while (!block_idle()) begin
        if ($realtime > limit) begin
          report_error("the block did not become idle for the activity window");
          ring_background_percent = background;
          return;
        end
        @(posedge clk_fab);
      end

      // the last ring transfer has crossed to clk_core
      wait_ns(CROSSING_NS + RACE_MARGIN);
      if (!block_idle()) begin
        report_error("the block left its idle state before the activity window");
      end
      wait_quiet_instant();
      $display("[%0.0f ns] idle window of %0.0f ns", $realtime, IDLE_NS);
      idle_window = 1'b1;
      wait_ns(IDLE_NS);
      wait_quiet_instant();
      idle_window = 1'b0;
      ring_background_percent = background;
    endtask

    // A result waits behind the Kalman unit, for a locked peer or the full
    // result queue, and every occasion fed has had the time to finish its
    // correlation and detection, so no detection runs and the work gate stays
    // shut. Nothing may leave the pipeline meanwhile.
    task automatic check_work_hold(real duration);
      int records;
      int taken;
      records = records_received;
      taken = re_accepted;
      wait_quiet_instant();
      $display("[%0.0f ns] work-gate hold window of %0.0f ns", $realtime, duration);
      work_hold_window = 1'b1;
      wait_ns(duration);
      wait_quiet_instant();
      work_hold_window = 1'b0;
      work_hold_windows++;
      if (records_received != records || re_accepted != taken) begin
        report_error($sformatf("stimulus: %0d records and %0d REs passed in the work-gate hold window",
                               records_received - records, re_accepted - taken));
      end
    endtask

    // RE_DROPPED at 0xFFFF and every other counter still: REs dropped with the
    // block disabled count no more, so its gate stays closed and no status
    // snapshot starts ("Ring node")
    task automatic check_full_counter(int count);
      re_item_t item;
      longint edges;
      read_status(ADDR_RE_DROPPED, int'(COUNT_FULL));
      if (activity_judged && re_dropped_gates != 1) begin
        report_error($sformatf("activity monitors: %0d RE_DROPPED gates, expected 1", re_dropped_gates));
      end
      ring_write_checked(ADDR_CONTROL, 32'h0);
      wait_ns(CROSSING_NS + RACE_MARGIN);
      edges = full_counter_edges;
      wait_quiet_instant();
      $display("[%0.0f ns] full-counter window for %0d dropped REs", $realtime, count);
      full_counter_window = 1'b1;
      for (int i = 0; i < count; i++) begin
        item.data = 48'(builder.random_next());
        item.index = make_index(4 * (i % 204) + 2, 1, 4'(i));
        item.gap = 0;
        item.wait_post = -1;
        re_queue.push_back(item);
      end
      wait_re_idle(20000.0);
      // the last REs through the FIFO and the descrambler
      wait_ns(500.0);
      wait_quiet_instant();
      full_counter_window = 1'b0;
      if (activity_judged) begin
        $display("[%0.0f ns] activity: %0d edges of RE_DROPPED's and the status gates in the full-counter window",
                 $realtime, full_counter_edges - edges);
        if (full_counter_edges != edges) begin
          report_error($sformatf("%0d edges of RE_DROPPED's or a status snapshot's gate while RE_DROPPED was full",
                                 full_counter_edges - edges));
        end
      end
      read_status(ADDR_RE_DROPPED, int'(COUNT_FULL));
      ring_write_checked(ADDR_CONTROL, 32'h1);
      wait_ns(CROSSING_NS + RACE_MARGIN);
    endtask

    // the parameter SRAM's enables since a mark, against the Kalman updates,
    // store reads and load writes counted since
    function automatic void check_param_window(longint enables, int counted, string what);
      longint seen;
      int wanted;
      if (!activity_judged) begin
        return;
      end
      seen = param_enables - enables;
      wanted = store_reads + loads_written + kalman_updates - counted;
      if (seen != longint'(wanted)) begin
        report_error($sformatf("parameter SRAM enabled in %0d cycles over %s, expected %0d", seen, what, wanted));
      end else begin
        $display("[%0.0f ns] activity: parameter SRAM enabled in %0d cycles over %s", $realtime, seen, what);
      end
    endfunction

    // the work gate's cycles and the parameter SRAM's enables over the run
    function automatic void check_activity();
      longint bound;
      longint wanted;
      string faults[$];
      if (!activity_judged) begin
        return;
      end
      if (monitors == 0 || work_gates != 1 || param_rams != 1 || status_gates != 2) begin
        report_error($sformatf(
            "activity monitors: %0d bound, %0d work gate, %0d parameter SRAM and %0d status gates, expected 1, 1 and 2",
            monitors, work_gates, param_rams, status_gates));
        return;
      end
      // at most 816 cycles per detection, with nothing for the cycles in which a result waits
      bound = longint'(WORK_CYCLES_PER_OCCASION) * longint'(detections);
      $display("activity: work gate clocked in %0d cycles out of core reset, at most %0d for %0d detections",
               work_cycles, bound, detections);
      $display("activity: %0d cycles of context access and %0d of result wait, which release 1.0 allowed besides",
               access_cycles, result_wait_cycles);
      $display("activity: work gate clocked in %0d cycles of %0d windows in which a result waited", work_hold_edges,
               work_hold_windows);

      // once per Kalman update, store read and load write
      wanted = longint'(kalman_updates) + longint'(store_reads) + longint'(loads_written);
      $display("activity: parameter SRAM enabled in %0d cycles for %0d updates, %0d stores and %0d loads", param_enables,
               kalman_updates, store_reads, loads_written);
      $display("activity: %0d gated clock edges and SRAM enables while the block was idle, %0d of them %s", idle_faults,
               status_idle_edges, "at the status snapshot's gates");

      // every rule's verdict is printed before the run stops
      if (idle_faults > 0) begin
        faults.push_back($sformatf("%0d gated clock edges or SRAM enables while the block was idle", idle_faults));
      end
      if (work_cycles > bound) begin
        faults.push_back($sformatf("work gate of the first-path detector clocked in %0d cycles, over %0d for %0d %s",
                                   work_cycles, bound, detections, "detections"));
      end
      if (work_hold_edges > 0) begin
        faults.push_back($sformatf("work gate of the first-path detector clocked in %0d cycles while a result waited",
                                   work_hold_edges));
      end
      if (param_enables != wanted) begin
        faults.push_back($sformatf("parameter SRAM enabled in %0d cycles, expected %0d (%0d updates, %0d stores, %0d %s)",
                                   param_enables, wanted, kalman_updates, store_reads, loads_written, "loads"));
      end
      foreach (faults[i]) begin
        if (i < faults.size() - 1) begin
          error_count++;
          $display("[%0.0f ns] BENCH FAIL %s", $realtime, faults[i]);
        end else begin
          report_error(faults[i]);
        end
      end
    endfunction

    task automatic start_run();
      logic [31:0] id;
      model = new();
      framing = new();
      ctx_error_history = new();
      ring_registers_default();
      push_config(0.0);
      for (int peer = 0; peer < PEERS; peer++) begin
        ctx_unchecked_peer[peer] = 1'b0;
        peer_rx_time[peer] = '0;
        peer_rtt[peer] = '0;
      end
      wait_ns(INITIAL_RESET_NS + REOPEN_NS + 100.0);
      ring_read(ADDR_ID, id);
      lanes = int'(id[15:0]);
      if (id !== ID_VALUE) begin
        report_error($sformatf("ID reads %h, expected %h", id, ID_VALUE));
        lanes = int'(ID_VALUE[15:0]);
      end
    endtask

    task automatic finish_run();
      check_activity();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", error_count);
      end
      $finish;
    endtask

    // ---------------------------------------------------------------------
    // helpers for the runs

    task automatic wait_re_accepted(int count, real timeout);
      real limit;
      limit = $realtime + timeout;
      while (re_accepted < count) begin
        if ($realtime > limit) begin
          report_error($sformatf("only %0d of %0d REs taken", re_accepted, count));
          return;
        end
        @(posedge clk_smp);
      end
    endtask

    task automatic wait_re_idle(real timeout);
      real limit;
      limit = $realtime + timeout;
      while (re_queue.size() > 0 || re_valid) begin
        if ($realtime > limit) begin
          report_error("RE source did not finish");
          return;
        end
        @(posedge clk_smp);
      end
    endtask

    task automatic wait_posts(real timeout);
      real limit;
      limit = $realtime + timeout;
      while (post_requests.size() > 0) begin
        if ($realtime > limit) begin
          report_error("descriptor posts did not finish");
          return;
        end
        @(posedge clk_ring);
      end
    endtask

    function automatic occasion_record find_occasion(int serial);
      foreach (expected[i]) begin
        if (expected[i].serial == serial) begin
          return expected[i];
        end
      end
      return null;
    endfunction

    // occasion with a channel whose first path sits at first_tap
    function automatic int send_occasion(int peer, logic [3:0] tag, logic [7:0] hyps, real first_tap, int extra_paths,
                                         int gap_percent);
      channel_t channel;
      descriptor_t desc;
      int number;
      channel = builder.make_channel(first_tap, extra_paths, 2.0);
      number = queue_occasion(peer, tag, hyps, channel, 1'b1, gap_percent, desc);
      intended_by_seed[int'(desc.seed)] = int'($floor(first_tap));
      return number;
    endfunction

    // records made but lost in the result queue, oldest first
    function automatic void records_lost(int count);
      occasion_record entry;
      for (int i = 0; i < count; i++) begin
        if (expected.size() == 0) begin
          report_error("fewer records in flight than lost");
          return;
        end
        entry = expected.pop_front();
        void'(evaluate(entry, -1.0, '0));
        $display("[%0.0f ns] record of occasion %0d lost", $realtime, entry.serial);
      end
    endfunction

    // core reset: occasions in flight never give a record and counters restart
    function automatic void core_reset_effects(logic staged_lost);
      while (expected.size() > 0) begin
        $display("[%0.0f ns] occasion %0d lost in the core reset", $realtime, expected[0].serial);
        void'(expected.pop_front());
        // it may have reached the detector
        detections++;
      end
      framing.core_reset(staged_lost);
      records_done = 0;
      ctx_errors_model = 0;
      ctx_error_history.set(16'd0, $realtime);
      previous_correlation_low = 0.0;
      previous_duration = 0.0;
      ctx_reset_flush();
    endfunction

    task automatic check_stores(int first, int last);
      for (int peer = first; peer <= last; peer++) begin
        check_peer_store(peer);
      end
    endtask

    task automatic configure(logic [4:0] shift, logic [7:0] factor, logic [19:0] hyp_step, logic [19:0] hyp_base);
      ring_write_checked(ADDR_CORR_CONFIG, {16'd0, factor, 3'd0, shift});
      ring_write_checked(ADDR_HYP_STEP, {12'd0, hyp_step});
      ring_write_checked(ADDR_HYP_BASE, {12'd0, hyp_base});
    endtask

    // time from a pin falling to re_ready closing, for the log
    task automatic report_closing(int domain);
      fork
        begin
          real fallen;
          fallen = reset_fall[domain];
          while ($realtime < fallen + 200.0) begin
            if (re_ready !== 1'b1) begin
              break;
            end
            #(0.5);
          end
          $display("[%0.0f ns] port closed %0.1f ns after the pin fell", $realtime, $realtime - fallen);
        end
      join_none
    endtask

    // ---------------------------------------------------------------------
    // runs

    task automatic test_workload();
      int peers[4] = '{0, 17, 42, 0};
      real spacing;
      int cycles;
      int expected_cycles;
      ring_background_percent = 10;
      setup_peer(0, 1'b0, 16);
      setup_peer(17, 1'b1, 16);
      setup_peer(42, 1'b0, 16);
      // the detector stops its scan at the first path, so one first tap for all
      // keeps the record spacing equal to the occasion time
      for (int n = 0; n < 4; n++) begin
        void'(send_occasion(peers[n], next_tag, 8'd128, 21.2, 2, 0));
        next_tag++;
      end
      wait_records(4, 200000.0);
      expected_cycles = 2 * POSITIONS * ((128 + lanes - 1) / lanes);
      if (records_received >= 4) begin
        spacing = (record_times[3] - record_times[0]) / 3.0;
        cycles = int'(spacing / core_period);
        $display("FIGURE occasion_cycles %0d", cycles);
        // steady state for power, from the first record to the last
        $display("FIGURE steady_from_ns %0d", int'(record_times[0]));
        $display("FIGURE steady_to_ns %0d", int'(record_times[3]));
        if (cycles < expected_cycles - 2 || cycles > expected_cycles + 2) begin
          report_error($sformatf("occasion takes %0d cycles, expected %0d", cycles, expected_cycles));
        end
      end
      $display("FIGURE lanes %0d", lanes);
      wait_quiet(20000.0);
      check_status(0);
      check_stores(0, 0);
      check_peer_store(17);
      check_peer_store(42);
    endtask

    task automatic test_reset_core();
      int number;
      int sixth;
      int taken;
      ring_background_percent = 20;
      setup_peer(3, 1'b1, 16);
      setup_peer(5, 1'b1, 16);
      setup_peer(9, 1'b0, 16);
      configure(5'd17, 8'h50, 20'd1290, 20'd100);
      wait_ns(1200.0);
      tready_mode = 2;
      void'(send_occasion(3, 4'd1, 8'd8, 6.2, 1, 0));
      void'(send_occasion(5, 4'd2, 8'd8, 3.1, 1, 0));
      void'(send_occasion(9, 4'd3, 8'd64, 20.0, 2, 0));
      void'(send_occasion(3, 4'd4, 8'd8, 5.0, 1, 0));
      // descriptors 5 and 6 once 1 and 2 are paired
      wait_re_accepted(POSITIONS + 10, 20000.0);
      wait_ns(300.0);
      void'(request_post(make_descriptor(5, 4'd5, 8'd8)));
      sixth = request_post(make_descriptor(9, 4'd6, 8'd8));
      wait_re_accepted(3 * POSITIONS + 400, 40000.0);

      // two store words pending with rsp_ready low, a third request held
      rsp_ready_mode = 2;
      void'(ctx_submit(1'b0, 3, 0, '0, 0));
      void'(ctx_submit(1'b0, 3, 1, '0, 0));
      wait_ns(40.0);
      number = ctx_submit(1'b0, 5, 0, '0, 0);
      wait_ns(40.0);
      if (ctx_accepted != number) begin
        report_error("a third context request was taken with two responses pending");
      end

      assert_reset(DOMAIN_CORE);
      report_closing(DOMAIN_CORE);
      wait_ns(60.0);
      tready_mode = 0;
      wait_ns(240.0);
      if (records_received != 2) begin
        report_error($sformatf("%0d of 2 queued records left during the core reset", records_received));
      end
      release_reset(DOMAIN_CORE);
      core_reset_effects(1'b1);
      taken = re_accepted;
      rsp_ready_mode = 0;
      ctx_wait(number, 3000.0);
      void'(ctx_submit(1'b0, 5, 1, '0, 0));
      void'(ctx_submit(1'b0, 5, 2, '0, 0));

      // the rest of occasion 4 is dropped, occasion 5 skipped, occasion 6 pairs
      wait_re_idle(20000.0);
      $display("[%0.0f ns] %0d REs taken after the core reset", $realtime, re_accepted - taken);
      send_for_post(sixth, 2.0, 0);
      wait_quiet(30000.0);
      check_status(0);

      // a second reset with descriptor 7 staged and 8 queued on the ring side,
      // and the start of occasion 8 held at re_ for the first cycle after it
      void'(request_post(make_descriptor(5, 4'd7, 8'd8)));
      wait_posts(5000.0);
      wait_ns(1100.0);
      number = request_post(make_descriptor(3, 4'd8, 8'd8));
      wait_posts(5000.0);
      wait_ns(1100.0);
      re_hold = 1'b1;
      send_for_post(number, 4.0, 0);
      assert_reset(DOMAIN_CORE);
      wait_ns(close_bound[DOMAIN_CORE] + 10.0);
      re_hold = 1'b0;
      wait_ns(150.0);
      taken = re_accepted;
      re_mark = taken + 1;
      release_reset(DOMAIN_CORE);
      core_reset_effects(1'b1);
      wait_re_accepted(taken + 1, 2000.0);
      if (re_marked_index[11:0] != 12'd0) begin
        report_error("the first RE taken after the core reset is not the held occasion start");
      end
      wait_quiet(30000.0);
      check_status(0);

      // a core reset while a descriptor crosses from the ring queue to the
      // empty staging register: the transfer is abandoned, the descriptor
      // stays queued and pairs after the reset
      ring_background_percent = 0;
      wait_ns(1100.0);
      number = request_post(make_descriptor(9, 4'd9, 8'd8));
      while (!(ring_in_valid === 1'b1 && ring_in_write === 1'b1 && ring_in_ack === 1'b0 &&
               ring_in_addr === {RING_WINDOW, ADDR_DESC_POST})) begin
        #(1.0);
      end
      wait_ns(14.0);
      assert_reset(DOMAIN_CORE);
      wait_ns(200.0);
      release_reset(DOMAIN_CORE);
      core_reset_effects(1'b0);
      ring_background_percent = 20;
      send_for_post(number, 5.0, 0);
      wait_quiet(30000.0);
      check_status(0);
      check_peer_store(3);
      check_peer_store(5);
      check_peer_store(9);

      // seven of the nine counters away from 0: an occasion older than the
      // head descriptor, a truncated one, a start at distance 7 that drops the
      // head and finds no descriptor, REs outside occasions, ignored requests
      number = request_post(make_descriptor(9, 4'd11, 8'd8));
      wait_posts(5000.0);
      wait_ns(1100.0);
      send_partial(4'd10, 30, -1);
      send_altered(number, 0, 300);
      wait_re_idle(20000.0);
      number = request_post(make_descriptor(5, 4'd12, 8'd8));
      wait_posts(5000.0);
      wait_ns(1100.0);
      send_partial(4'd3, 30, -1);
      wait_re_idle(5000.0);
      wait_ns(2200.0);
      for (int i = 0; i < 3; i++) begin
        void'(ctx_submit(1'b1, 9, 3, 128'(builder.random_next()), 0));
      end
      wait_quiet(30000.0);
      check_status(0);

      // a core reset of 2 us with nothing in flight (review C8): the status
      // reads 0 from the ring's closing until the snapshot after the reset
      // and, with the counters cleared, 0 after it
      check_status_over_core_reset(2000.0);
      check_status(0);
    endtask

    task automatic test_reset_fab();
      logic [255:0] state;
      logic [63:0] params;
      logic [31:0] done;
      int number;
      int prior_serial;
      int start_records;
      real latency;
      ring_background_percent = 20;
      setup_peer(2, 1'b1, 16);
      setup_peer(6, 1'b1, 16);
      setup_peer(11, 1'b0, 16);
      tready_mode = 2;
      void'(send_occasion(2, 4'd1, 8'd8, 4.0, 1, 0));
      void'(send_occasion(6, 4'd2, 8'd8, 6.3, 1, 0));
      void'(send_occasion(11, 4'd3, 8'd64, 12.0, 2, 0));
      void'(send_occasion(2, 4'd4, 8'd8, 3.2, 1, 0));
      wait_re_accepted(3 * POSITIONS + 300, 40000.0);
      ring_read(ADDR_OCC_DONE, done);
      if (done != 2) begin
        report_error($sformatf("OCC_DONE reads %0d before the fab reset, expected 2", done));
      end

      // partial load of peer 11 left pending, a load of peer 6 held behind it
      rsp_ready_mode = 2;
      for (int word = 0; word < 8; word++) begin
        state[32 * word +: 32] = builder.random_next();
      end
      void'(ctx_submit(1'b1, 11, 0, state[127:0], 0));
      void'(ctx_submit(1'b1, 11, 1, state[255:128], 0));
      wait_ns(40.0);
      params = make_params(12);
      state = make_state(6, 1'b1, params);
      number = ctx_submit(1'b1, 6, 0, state[127:0], 0);
      void'(ctx_submit(1'b1, 6, 1, state[255:128], 0));
      void'(ctx_submit(1'b1, 6, 2, {64'd0, params}, 0));
      wait_ns(40.0);

      // tready rises once the queue is closed, so that no record may leave
      assert_reset(DOMAIN_FAB);
      wait_ns(close_bound[DOMAIN_FAB] + 5.0);
      tready_mode = 0;
      wait_ns(150.0);
      release_reset(DOMAIN_FAB);
      records_lost(2);
      ctx_reset_flush();
      rsp_ready_mode = 0;
      ctx_wait(number + 2, 3000.0);
      wait_quiet(40000.0);
      if (records_received != 2) begin
        report_error($sformatf("%0d records after the fab reset, expected 2", records_received));
      end
      check_status(0);

      // a fab reset after word 0 and after word 1 of a load, then of a store,
      // and after word 1 of a store whose two responses wait at the port
      for (int kind = 0; kind < 5; kind++) begin
        fab_reset_in_access(11, kind < 2, kind == 4 ? 2 : kind % 2 + 1, kind == 4, 4'(5 + kind));
      end
      latency = record_times[records_received - 1] - re_last_accept;

      // a record offered while the fab domain is in reset waits for it to end
      prior_serial = occasion_serial;
      void'(send_occasion(6, 4'd9, 8'd8, 4.0, 1, 0));
      while (occasion_serial == prior_serial) begin
        @(posedge clk_smp);
      end
      start_records = records_received;
      wait_ns(latency - 1000.0);
      assert_reset(DOMAIN_FAB);
      wait_ns(2000.0);
      if (records_received != start_records) begin
        report_error("a record left during the fab reset");
      end
      release_reset(DOMAIN_FAB);
      ctx_reset_flush();
      wait_quiet(10000.0);
      if (records_received != start_records + 1 || record_times[records_received - 1] < reset_rise[DOMAIN_FAB]) begin
        report_error("the record offered during the fab reset did not follow it");
      end
      check_status(0);
      check_peer_store(2);
      check_peer_store(6);
      check_peer_store(11);
    endtask

    // fab reset with the first words of a context access taken; the peer is
    // unlocked, nothing was written, and the next word of the access is refused.
    // With held the responses are not taken: the reset comes once the word 0
    // response of a store is offered, which proves the parameter SRAM read.
    // Over the access and its reset the parameter SRAM is enabled once for a
    // store and never for a load.
    task automatic fab_reset_in_access(int peer, logic write, int words, logic held, logic [3:0] tag);
      logic [255:0] junk;
      logic [63:0] params;
      int serial;
      int start_records;
      int reads;
      int counted;
      longint enables;
      real limit;
      string access;
      int ready_mode;
      for (int word = 0; word < 8; word++) begin
        junk[32 * word +: 32] = builder.random_next();
      end
      if (write) begin
        access = "a load";
      end else begin
        access = "a store";
      end
      enables = param_enables;
      counted = store_reads + loads_written + kalman_updates;
      reads = store_reads;
      ready_mode = rsp_ready_mode;
      if (held) begin
        rsp_ready_mode = 2;
      end
      for (int word = 0; word < words; word++) begin
        serial = ctx_submit(write, peer, word, write ? junk[128 * word +: 128] : '0, 0);
      end
      if (held) begin
        // every word taken and the first response offered
        limit = $realtime + 3000.0;
        while (ctx_accepted <= serial || (!write && store_reads == reads)) begin
          if ($realtime > limit) begin
            report_error("context words not taken, or no response offered, before the fab reset");
            break;
          end
          @(posedge clk_fab);
        end
      end else begin
        ctx_wait(serial, 3000.0);
      end
      assert_reset(DOMAIN_FAB);
      wait_ns(150.0);
      release_reset(DOMAIN_FAB);
      if (held && ctx_expectations.size() != words) begin
        report_error($sformatf("%0d of %0d context responses waited at the fab reset", ctx_expectations.size(), words));
      end
      ctx_reset_flush();
      rsp_ready_mode = ready_mode;
      wait_ns(100.0);
      check_param_window(enables, counted, $sformatf("%s cut by a fab reset after word %0d", access, words - 1));
      if (!write && store_reads != reads + 1) begin
        report_error("a store cut by a fab reset counted other than one read");
      end
      serial = ctx_submit(write, peer, words, write ? junk[128 * words +: 128] : '0, 0);
      ctx_wait(serial, 3000.0);

      // no access has started since, so only the reset can have unlocked the peer
      start_records = records_received;
      void'(send_occasion(peer, tag, 8'd8, 4.0, 1, 0));
      wait_quiet(30000.0);
      if (records_received == start_records) begin
        report_error($sformatf("peer %0d stays locked after a fab reset in its %s", peer, write ? "load" : "store"));
      end
      check_peer_store(peer);
      params = make_params(16);
      ctx_load(peer, make_state(peer, 1'b1, params), params);
      check_peer_store(peer);
    endtask

    task automatic test_reset_smp();
      int taken;
      int number;
      ring_background_percent = 20;
      setup_peer(1, 1'b1, 16);
      setup_peer(4, 1'b0, 16);
      void'(send_occasion(1, 4'd7, 8'd32, 9.0, 2, 0));
      void'(send_occasion(4, 4'd8, 8'd8, 2.0, 1, 0));
      number = request_post(make_descriptor(1, 4'd9, 8'd8));
      wait_re_accepted(POSITIONS + 400, 20000.0);

      // pause the source so that the first RE after the reset starts occasion 9
      re_hold = 1'b1;
      wait_ns(30.0);
      assert_reset(DOMAIN_SMP);
      report_closing(DOMAIN_SMP);
      wait_ns(close_bound[DOMAIN_SMP] + 10.0);
      re_queue.delete();
      send_for_post(number, 3.0, 1);
      re_hold = 1'b0;
      wait_ns(150.0);
      taken = re_accepted;
      re_mark = taken + 1;
      release_reset(DOMAIN_SMP);
      framing.smp_reset();
      wait_re_accepted(taken + 1, 2000.0);
      if (re_marked_index[11:0] != 12'd0) begin
        report_error("the first RE taken after the smp reset is not the held occasion start");
      end
      wait_quiet(30000.0);
      check_status(0);

      // both banks hold occasions of 64 hypotheses, so the third start waits
      // for a bank when the reset comes; its descriptor stays queued
      void'(send_occasion(1, 4'd10, 8'd64, 6.0, 1, 0));
      void'(send_occasion(4, 4'd11, 8'd64, 8.0, 1, 0));
      number = request_post(make_descriptor(1, 4'd12, 8'd8));
      send_partial(4'd12, 40, number);
      smp_reset_at_waiting_start();
      send_for_post(number, 4.0, 0);
      wait_quiet(60000.0);
      check_status(0);

      // the start of tag 14 truncates occasion 13 and waits for a descriptor
      number = request_post(make_descriptor(4, 4'd13, 8'd8));
      send_partial(4'd13, 30, number);
      send_partial(4'd14, 20, -1);
      smp_reset_at_waiting_start();
      check_status(0);
      check_peer_store(1);
      check_peer_store(4);

      // a start that finds the staging register empty long after the last
      // pairing waits for a descriptor all the same
      send_partial(4'd15, 20, -1);
      smp_reset_at_waiting_start();
      check_status(0);
    endtask

    // smp reset shortly after the REs queued so far were taken, while the
    // last occasion start in them still waits
    task automatic smp_reset_at_waiting_start();
      wait_re_idle(30000.0);
      wait_ns(100.0);
      assert_reset(DOMAIN_SMP);
      wait_ns(150.0);
      release_reset(DOMAIN_SMP);
      framing.smp_reset_waiting();
      wait_ns(2500.0);
    endtask

    task automatic test_reset_ring();
      ring_word_t burst[$];
      int ids[$];
      logic [31:0] value;
      real released;
      ring_background_percent = 20;
      setup_peer(7, 1'b1, 16);
      setup_peer(8, 1'b1, 16);
      configure(5'd17, 8'h30, 20'd1287, 20'd50);
      wait_ns(1200.0);
      void'(send_occasion(7, 4'd1, 8'd32, 10.0, 2, 0));
      void'(send_occasion(8, 4'd2, 8'd8, 3.0, 1, 0));
      void'(request_post(make_descriptor(7, 4'd3, 8'd8)));
      void'(request_post(make_descriptor(8, 4'd4, 8'd8)));
      wait_posts(20000.0);
      wait_re_accepted(POSITIONS, 20000.0);
      wait_ns(2000.0);

      // every ring cycle carries a transfer through the reset
      ring_background_percent = 100;
      wait_ns(30.0);
      assert_reset(DOMAIN_RING);
      ring_registers_default();
      push_config($realtime);
      wait_ns(200.0);
      release_reset(DOMAIN_RING);
      released = $realtime;
      framing.ring_reset();
      burst.push_back(ring_word(1'b0, ADDR_CORR_CONFIG, 32'h0));
      burst.push_back(ring_word(1'b0, ADDR_CONTROL, 32'h0));
      burst.push_back(ring_word(1'b1, ADDR_HYP_BASE, 32'h0000_0123));
      burst.push_back(ring_word(1'b0, ADDR_HYP_BASE, 32'h0));
      burst.push_back(ring_word(1'b0, ADDR_HYP_STEP, 32'h0));
      burst.push_back(ring_word(1'b0, ADDR_ID, 32'h0));
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        foreach (burst[i]) begin
          ids.push_back(ring_submit(burst[i]));
        end
      end
      ring_wait(ids[ids.size() - 1]);
      ring_background_percent = 20;
      ring_read(ADDR_QUEUE_LEVEL, value);
      if (value != 0) begin
        report_error($sformatf("QUEUE_LEVEL reads %0d after the ring reset", value));
      end
      wait_re_idle(20000.0);
      wait_ns(1500.0);
      void'(send_occasion(7, 4'd5, 8'd8, 4.0, 1, 0));
      wait_quiet(40000.0);
      check_status(0);
      check_peer_store(7);
      check_peer_store(8);

      // a ring reset with nothing in flight: no counter changes, and the
      // status reads as before from 1 us after the crossing reopens
      ring_background_percent = 0;
      wait_ns(CROSSING_NS);
      assert_reset(DOMAIN_RING);
      ring_registers_default();
      push_config($realtime);
      wait_ns(200.0);
      release_reset(DOMAIN_RING);
      framing.ring_reset();
      wait_ns(REOPEN_NS);
      check_status(0);
    endtask

    task automatic test_backpressure();
      int total;
      int peer;
      re_item_t item;
      logic [31:0] done;
      logic [31:0] waits;
      total = 264;
      ring_background_percent = 5;
      for (peer = 0; peer < 6; peer++) begin
        setup_peer(peer, peer % 2 == 1, 16);
      end
      // factor 0.5, so that one hypothesis can still find its path
      configure(5'd18, 8'h08, 20'd1285, 20'd0);
      wait_ns(1200.0);

      // RE_DROPPED passes 65535 and holds
      for (int i = 0; i < 65536 + 37; i++) begin
        item.data = 48'(builder.random_next());
        item.index = make_index(4 * (i % 204) + 2, 1, 4'(i));
        item.gap = 0;
        item.wait_post = -1;
        re_queue.push_back(item);
      end
      wait_re_idle(200000.0);
      wait_ns(CROSSING_NS + RACE_MARGIN);
      check_full_counter(1024);

      tready_mode = 2;
      for (int n = 0; n < total; n++) begin
        void'(send_occasion(n % 6, next_tag, 8'(builder.random_range(1, 8)), 0.0, 0, 0));
        next_tag++;
      end
      while (!(re_valid && $realtime > re_stall_start + 10000.0)) begin
        if ($realtime > 2200000.0) begin
          report_error("re_ready never stalled with the result queue held");
          break;
        end
        @(posedge clk_smp);
      end
      $display("[%0.0f ns] re_ready held low with %0d occasions complete", $realtime, occasion_serial);
      ring_read(ADDR_OCC_DONE, done);
      // 256 records in the SRAMs, one at the output and one in the holding register
      if (done != 258) begin
        report_error($sformatf("OCC_DONE reads %0d with the result queue full, expected 258", done));
      end
      if (occasion_serial < 257) begin
        report_error($sformatf("pipeline stalled after only %0d occasions", occasion_serial));
      end
      // results wait behind the full queue
      check_work_hold(20000.0);
      tready_mode = 1;
      wait_quiet(400000.0);
      tready_mode = 0;
      check_status(-1);
      ring_read(ADDR_PROFILE_WAITS, waits);
      if (waits == 0) begin
        report_error("no profile wait counted while the result queue was full");
      end
      for (peer = 0; peer < 6; peer++) begin
        check_peer_store(peer);
      end
    endtask

    // phase of a record field against the channel, in 2^-16 cycle
    function automatic int phase_error(logic [15:0] measured, real radians);
      logic [15:0] wanted;
      logic [15:0] error;
      wanted = 16'(longint'($floor(radians / 6.2831853 * 65536.0 + 0.5)));
      error = measured - wanted;
      return int'($signed(error));
    endfunction

    // the two records of the path between taps 10 and 11
    task automatic check_straddle(logic [127:0] records[2], channel_t channel);
      int delay[2];
      int error;
      logic [15:0] step;
      for (int n = 0; n < 2; n++) begin
        delay[n] = int'($signed(records[n][31:16]));
      end
      if (records[0][11] !== 1'b1 || records[1][11] !== 1'b1 || delay[0] < 2432 || delay[0] > 2688 ||
          delay[1] <= 2688 || delay[1] > 2944) begin
        report_error($sformatf("path at 10.6 taps found at delays %0d and %0d, wanted tap 10 and then tap 11",
                               delay[0], delay[1]));
        return;
      end
      // a steering phase referred to position 0 would put them half a cycle apart
      for (int antenna = 0; antenna < 2; antenna++) begin
        step = records[1][96 + 16 * antenna +: 16] - records[0][96 + 16 * antenna +: 16];
        $display("[%0.0f ns] antenna %0d phase at tap 10 %h, at tap 11 %h", $realtime, antenna,
                 records[0][96 + 16 * antenna +: 16], records[1][96 + 16 * antenna +: 16]);
        if ($signed(step) > 1024 || $signed(step) < -1024) begin
          report_error($sformatf("antenna %0d phase moves by %0d / 65536 cycle from tap 10 to tap 11", antenna,
                                 $signed(step)));
        end
        for (int n = 0; n < 2; n++) begin
          error = phase_error(records[n][96 + 16 * antenna +: 16],
                              antenna == 0 ? channel.phase0[0] : channel.phase1[0]);
          if (error > 1024 || error < -1024) begin
            report_error($sformatf("antenna %0d phase at tap %0d is %0d / 65536 cycle off the channel", antenna,
                                   10 + n, error));
          end
        end
      end
    endtask

    task automatic test_hyps();
      logic [7:0] alone[3];
      logic [7:0] chained[3];
      real latency[3];
      real gap;
      int wanted;
      int first;
      int slack;
      descriptor_t desc;
      channel_t channel;
      logic [127:0] straddle[2];
      logic [19:0] edge_base;
      int position;
      alone = '{8'd1, 8'd13, 8'd17};
      chained = '{8'd127, 8'd0, 8'd129};
      ring_background_percent = 10;
      setup_peer(3, 1'b0, 16);
      setup_peer(12, 1'b1, 16);

      // alone, so that latencies compare: 17 takes one pass per antenna more than 13
      channel = builder.make_channel(3.0, 1, 2.0);
      for (int n = 0; n < 3; n++) begin
        void'(queue_occasion(n % 2 == 0 ? 3 : 12, 4'(n), alone[n], channel, 1'b1, 0, desc));
        wait_quiet(30000.0);
        latency[n] = record_times[records_received - 1] - re_last_accept;
      end
      gap = latency[2] - latency[1];
      wanted = 2 * POSITIONS * ((17 + lanes - 1) / lanes - (13 + lanes - 1) / lanes);
      $display("[%0.0f ns] latency of H=17 minus H=13: %0.0f ns, expected about %0d cycles", $realtime, gap, wanted);
      if (gap < real'(wanted - 48) * core_period || gap > real'(wanted + 48) * core_period) begin
        report_error($sformatf("H=17 takes %0.0f ns longer than H=13, expected %0d cycles", gap, wanted));
      end

      // back to back with one channel, so that records are spaced by the occasion time
      channel = builder.make_channel(40.0, 2, 2.0);
      first = records_received;
      for (int n = 0; n < 3; n++) begin
        void'(queue_occasion(n % 2 == 0 ? 12 : 3, 4'(3 + n), chained[n], channel, 1'b1, 0, desc));
      end
      wait_quiet(150000.0);
      for (int n = 1; n < 3; n++) begin
        gap = record_times[first + n] - record_times[first + n - 1];
        wanted = 2 * POSITIONS * ((hyps_count(chained[n]) + lanes - 1) / lanes);
        // the detector reads 2H entries, so H=127 against 128 moves a record by a few cycles
        slack = hyps_count(chained[n]) == hyps_count(chained[n - 1]) ? 2 : 8;
        $display("[%0.0f ns] occasion with H field %0d: %0.0f ns after the one before", $realtime, chained[n], gap);
        if (gap < real'(wanted - slack) * core_period || gap > real'(wanted + slack) * core_period) begin
          report_error($sformatf("occasion with H field %0d takes %0.0f ns, expected %0d cycles", chained[n], gap,
                                 wanted));
        end
      end
      // antenna 1 silent: its (0, 0) at the first path has phase 0
      channel = builder.make_channel(2.0, 0, 0.0);
      channel.antenna1_gain = 0.0;
      void'(queue_occasion(3, 4'd9, 8'd8, channel, 1'b1, 0, desc));
      wait_quiet(30000.0);

      // the first path on the last hypothesis reads Wp as 0, whatever the
      // entries above 2H hold from the occasion before
      channel = builder.make_channel(41.0, 0, 2.0);
      channel.amplitude[0] = 1500.0;
      void'(queue_occasion(12, 4'd6, 8'd64, channel, 1'b1, 0, desc));
      channel = builder.make_channel(40.5, 0, 2.0);
      void'(queue_occasion(12, 4'd7, 8'd41, channel, 1'b1, 0, desc));
      wait_quiet(60000.0);

      // one path at 10.6 taps, taken at tap 10 with factor 4 and at tap 11
      // with factor 12; steered from the band centre, both taps give the
      // carrier phase that the channel was made with
      wait_ns(2000.0);
      channel = builder.make_channel(10.6, 0, 2.0);
      channel.amplitude[0] = 800.0;
      for (int n = 0; n < 2; n++) begin
        if (n == 1) begin
          wait_ns(2000.0);
          configure(5'd18, 8'hC0, 20'd1285, 20'd0);
          wait_ns(1200.0);
        end
        void'(queue_occasion(12, 4'(10 + n), 8'd32, channel, 1'b1, 0, desc));
        wait_quiet(30000.0);
        straddle[n] = record_values[records_received - 1];
      end
      check_straddle(straddle, channel);

      // shift 12 saturates both antennas to (-32768, -32768) at the first path,
      // the largest power that the detector can see
      wait_ns(2000.0);
      configure(5'd12, 8'h40, 20'd1285, 20'd0);
      wait_ns(1200.0);
      channel = builder.make_channel(6.0, 0, 2.0);
      channel.phase0[0] = 3.92699;
      channel.phase1[0] = 3.92699;
      void'(queue_occasion(3, 4'd8, 8'd16, channel, 1'b1, 0, desc));
      wait_quiet(30000.0);

      // and at an eighth of a cycle to (32767, 32767)
      channel.phase0[0] = 0.785398;
      channel.phase1[0] = 0.785398;
      void'(queue_occasion(3, 4'd12, 8'd16, channel, 1'b1, 0, desc));
      wait_quiet(30000.0);

      // one estimate, with hypothesis 0 steered to a table bin edge there:
      // the start phase on an edge and the estimate one step below the next,
      // then the start one step below an edge and the estimate on one
      for (int n = 0; n < 2; n++) begin
        edge_base = bin_edge_base(n == 0 ? 0 : 1023, n == 0 ? 1023 : 0, position);
        wait_ns(2000.0);
        configure(5'd0, 8'h08, 20'd1285, edge_base);
        wait_ns(1200.0);
        send_single_estimate(12, 4'(13 + n), position);
        wait_quiet(30000.0);
      end
      check_status(0);
      check_peer_store(3);
      check_peer_store(12);
    endtask

    // HYP_BASE whose start phase theta(0)[20:1] has start_bits in its low ten
    // bits and whose phase at the returned position has end_bits there
    function automatic logic [19:0] bin_edge_base(int start_bits, int end_bits, output int position);
      logic [20:0] theta;
      logic [19:0] phase;
      for (int base = 1; base < 65536; base += 2) begin
        theta = 21'(-815 * base);
        phase = theta[20:1];
        if (int'(phase[9:0]) != start_bits) begin
          continue;
        end
        for (position = 1; position < POSITIONS; position++) begin
          phase = theta[20:1] + 20'(position * base);
          if (int'(phase[9:0]) == end_bits) begin
            return 20'(base);
          end
        end
      end
      report_error("no HYP_BASE puts the steering phase on a bin edge");
      position = 0;
      return 20'd0;
    endfunction

    // occasion of one hypothesis whose estimates are 0 but (16, 0) at position
    task automatic send_single_estimate(int peer, logic [3:0] tag, int position);
      descriptor_t desc;
      channel_t channel;
      logic [407:0] bits;
      int symbol;
      int m;
      logic [11:0] x;
      logic [11:0] y;
      desc = make_descriptor(peer, tag, 8'd1);
      channel = builder.make_channel(0.0, 0, 0.0);
      channel.amplitude[0] = 0.0;
      builder.build(tag, desc.seed, channel, reg_hyp_step[19:0], reg_hyp_base[19:0], 0);
      builder.items[0].wait_post = request_post(desc);
      // RE = 8 (x + jy) on both antennas, so that the estimate is 16
      symbol = position % 4 == 0 ? 0 : position % 4 == 2 ? 1 : position % 4 == 1 ? 2 : 3;
      m = position / 4;
      bits = gold_bits(symbol_c_init(desc.seed, symbol));
      x = bits[2 * m] ? -12'sd8 : 12'sd8;
      y = bits[2 * m + 1] ? -12'sd8 : 12'sd8;
      foreach (builder.items[i]) begin
        if (int'(builder.items[i].index[9:0]) == position) begin
          builder.items[i].data = {y, x, y, x};
        end
        re_queue.push_back(builder.items[i]);
      end
    endtask

    // part of an occasion, the first count REs, possibly altered
    task automatic send_partial(logic [3:0] tag, int count, int number);
      descriptor_t desc;
      desc = make_descriptor(13, tag, 8'd16);
      builder.build(tag, desc.seed, builder.make_channel(4.0, 0, 2.0), reg_hyp_step[19:0], reg_hyp_base[19:0], 0);
      builder.items[0].wait_post = number;
      for (int i = 0; i < count; i++) begin
        re_queue.push_back(builder.items[i]);
      end
    endtask

    // an occasion for an earlier post
    task automatic send_for_post(int number, real first_tap, int extra_paths);
      descriptor_t desc;
      desc = requested_descs[number];
      builder.build(desc.tag, desc.seed, builder.make_channel(first_tap, extra_paths, 2.0), reg_hyp_step[19:0],
                    reg_hyp_base[19:0], 0);
      intended_by_seed[int'(desc.seed)] = int'($floor(first_tap));
      builder.items[0].wait_post = number;
      foreach (builder.items[i]) begin
        re_queue.push_back(builder.items[i]);
      end
    endtask

    // kind 0 drops the RE at where, 1 swaps it with the next, 2 changes its tag
    task automatic send_altered(int number, int kind, int where);
      re_item_t item;
      descriptor_t desc;
      logic [3:0] tag;
      desc = requested_descs[number];
      tag = desc.tag;
      builder.build(tag, desc.seed, builder.make_channel(4.0, 0, 2.0), reg_hyp_step[19:0], reg_hyp_base[19:0], 0);
      builder.items[0].wait_post = number;
      case (kind)
        0: builder.items.delete(where);
        1: begin
          item = builder.items[where];
          builder.items[where] = builder.items[where + 1];
          builder.items[where + 1] = item;
        end
        default: builder.items[where].index[15:12] = tag + 4'd1;
      endcase
      for (int i = 0; i < where + 20; i++) begin
        re_queue.push_back(builder.items[i]);
      end
    endtask

    task automatic test_pairing();
      re_item_t item;
      int number;
      ring_background_percent = 10;
      setup_peer(13, 1'b1, 16);
      setup_peer(14, 1'b0, 16);

      // REs outside any occasion
      for (int i = 0; i < 5; i++) begin
        item.data = 48'(builder.random_next());
        item.index = make_index(4 * i + 2, 1, 4'd0);
        item.gap = 0;
        item.wait_post = -1;
        re_queue.push_back(item);
      end
      void'(send_occasion(13, 4'd0, 8'd16, 4.0, 0, 5));

      // descriptor 1 lost: occasion 1 is older than the head
      number = request_post(make_descriptor(14, 4'd2, 8'd16));
      wait_posts(5000.0);
      wait_ns(1100.0);
      send_partial(4'd1, 30, -1);
      send_for_post(number, 5.0, 0);

      // occasion 3 cut short by the start of occasion 4
      number = request_post(make_descriptor(13, 4'd3, 8'd16));
      send_partial(4'd3, 300, number);
      void'(send_occasion(13, 4'd4, 8'd16, 6.0, 0, 0));

      // a missing RE, two swapped REs, a tag changing inside
      number = request_post(make_descriptor(13, 4'd5, 8'd16));
      send_altered(number, 0, 500);
      number = request_post(make_descriptor(13, 4'd6, 8'd16));
      send_altered(number, 1, 100);
      number = request_post(make_descriptor(13, 4'd7, 8'd16));
      send_altered(number, 2, 200);
      wait_quiet(60000.0);

      // occasion 8 lost upstream with 8 to 11 queued
      for (int tag = 8; tag < 12; tag++) begin
        number = request_post(make_descriptor(tag % 2 == 0 ? 13 : 14, 4'(tag), 8'd16));
      end
      wait_posts(5000.0);
      for (int tag = 9; tag < 12; tag++) begin
        send_for_post(number - 11 + tag, 4.0 + real'(tag - 9), 0);
      end
      wait_quiet(60000.0);

      // no descriptor at all
      wait_ns(1100.0);
      send_partial(4'd14, 30, -1);
      wait_re_idle(5000.0);
      wait_ns(2200.0);

      // disabled: every RE dropped, the descriptor kept
      number = request_post(make_descriptor(14, 4'd15, 8'd16));
      wait_posts(5000.0);
      ring_write_checked(ADDR_CONTROL, 32'h0);
      wait_ns(1200.0);
      send_partial(4'd15, 40, number);
      wait_re_idle(5000.0);
      wait_ns(300.0);
      ring_write_checked(ADDR_CONTROL, 32'h1);
      wait_ns(1200.0);
      send_for_post(number, 5.0, 0);

      // tags wrap
      void'(send_occasion(13, 4'd0, 8'd16, 7.0, 0, 0));
      wait_quiet(40000.0);

      // distance 7 drops the head, distance 8 keeps it
      void'(request_post(make_descriptor(13, 4'd0, 8'd16)));
      wait_posts(5000.0);
      wait_ns(1100.0);
      send_partial(4'd7, 30, -1);
      wait_re_idle(5000.0);
      wait_ns(2200.0);
      number = request_post(make_descriptor(14, 4'd1, 8'd16));
      wait_posts(5000.0);
      wait_ns(1100.0);
      send_partial(4'd9, 30, -1);
      wait_re_idle(5000.0);
      check_status(0);
      send_for_post(number, 3.0, 0);
      wait_quiet(30000.0);
      check_status(0);

      // disabled inside an occasion: the REs meanwhile are dropped and the
      // occasion goes on from its next RE once enabled again
      send_interrupted(13, 4'd2, 300, 340, 300);
      wait_quiet(30000.0);

      // the first RE after re-enabling is not the expected one: truncated
      send_interrupted(14, 4'd3, 100, 120, 121);
      wait_re_idle(10000.0);
      check_status(0);

      // five stale descriptors at a time, dropped by one occasion start, so
      // that DESC_DROPPED passes 16
      for (int round = 0; round < 4; round++) begin
        for (int tag = 0; tag < 5; tag++) begin
          void'(request_post(make_descriptor(13, 4'(4 + 6 * round + tag), 8'd16)));
        end
        wait_posts(10000.0);
        wait_ns(1100.0);
        send_partial(4'(9 + 6 * round), 1, -1);
        wait_re_idle(5000.0);
        wait_ns(2200.0);
      end
      check_status(0);
      check_peer_store(13);
      check_peer_store(14);
    endtask

    // an occasion whose REs from stop on are sent while CONTROL.enable is 0,
    // up to drop_end; from resume on they follow once it is 1 again
    task automatic send_interrupted(int peer, logic [3:0] tag, int stop, int drop_end, int resume);
      re_item_t items[$];
      int number;
      number = request_post(make_descriptor(peer, tag, 8'd16));
      wait_posts(5000.0);
      wait_ns(1100.0);
      builder.build(tag, requested_descs[number].seed, builder.make_channel(5.0, 0, 2.0), reg_hyp_step[19:0],
                    reg_hyp_base[19:0], 0);
      builder.items[0].wait_post = number;
      items = builder.items;
      for (int i = 0; i < stop; i++) begin
        re_queue.push_back(items[i]);
      end
      wait_re_idle(10000.0);
      wait_ns(300.0);
      ring_write_checked(ADDR_CONTROL, 32'h0);
      wait_ns(1200.0);
      for (int i = stop; i < drop_end; i++) begin
        re_queue.push_back(items[i]);
      end
      wait_re_idle(10000.0);
      wait_ns(300.0);
      ring_write_checked(ADDR_CONTROL, 32'h1);
      wait_ns(1200.0);
      for (int i = resume; i < POSITIONS; i++) begin
        re_queue.push_back(items[i]);
      end
    endtask

    task automatic test_context();
      logic [255:0] state;
      logic [255:0] loaded;
      logic [63:0] params;
      logic [255:0] stored;
      logic [63:0] stored_params;
      real latency;
      real target;
      real offsets[6] = '{150.0, 90.0, 60.0, 40.0, 20.0, 0.0};
      logic writes[18];
      int peers[18];
      int words[18];
      logic [127:0] data;
      occasion_record entry;
      int serial;
      int start_records;
      int prior_serial;
      ring_background_percent = 10;
      rsp_ready_mode = 1;
      for (int peer = 20; peer < 24; peer++) begin
        setup_peer(peer, peer % 2 == 1, 16);
      end
      check_stores(20, 23);

      // protocol errors, each answered with 0 while the access goes on; a load
      // of 21 that survives three of them, a store of 22 that survives two, and
      // a load of 23 abandoned by a store of 23
      for (int word = 0; word < 8; word++) begin
        state[32 * word +: 32] = builder.random_next();
      end
      params = make_params(16);
      writes = '{1, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0};
      peers = '{20, 20, 21, 21, 22, 21, 21, 21, 22, 22, 22, 22, 22, 23, 23, 23, 23, 23};
      words = '{1, 3, 0, 2, 1, 1, 3, 2, 0, 2, 1, 2, 1, 0, 1, 0, 1, 2};
      for (int i = 0; i < 18; i++) begin
        if (peers[i] == 21 && words[i] < 2 && writes[i] == 1) begin
          data = state[128 * words[i] +: 128];
        end else if (peers[i] == 21 && words[i] == 2) begin
          data = {64'(builder.random_next()), params};
        end else begin
          data = {4{builder.random_next()}};
        end
        serial = ctx_submit(writes[i], peers[i], words[i], data, i % 3);
      end
      ctx_wait(serial, 5000.0);
      $display("[%0.0f ns] %0d context requests ignored so far", $realtime, ctx_errors_model);

      // peer 20 locked by a load while two of its occasions wait, then updated
      // back to back; behind them the detector holds its second profile, so the
      // first write of the fourth occasion waits with the path on the last lane
      params = make_params(16);
      loaded = make_state(20, 1'b1, params);
      void'(ctx_submit(1'b1, 20, 0, loaded[127:0], 0));
      serial = ctx_submit(1'b1, 20, 1, loaded[255:128], 0);
      ctx_wait(serial, 5000.0);
      start_records = records_received;
      void'(send_occasion(20, 4'd0, 8'd8, 3.0, 1, 0));
      void'(send_occasion(20, 4'd1, 8'd8, 5.0, 1, 0));
      void'(send_occasion(22, 4'd2, 8'd8, 6.0, 1, 0));
      void'(send_occasion(22, 4'd3, 8'd8, 7.0, 0, 0));
      wait_re_idle(30000.0);
      wait_ns(3000.0);
      if (records_received != start_records) begin
        report_error("an occasion of a locked peer gave its record before the load finished");
      end
      wait_ns(1000.0);
      check_work_hold(5000.0);
      serial = ctx_submit(1'b1, 20, 2, {64'd0, params}, 0);
      wait_quiet(20000.0);

      // an abandoned load keeps peer 21 locked until the next access starts
      void'(ctx_submit(1'b1, 21, 0, 128'(builder.random_next()), 0));
      start_records = records_received;
      void'(send_occasion(21, 4'd4, 8'd8, 4.0, 1, 0));
      wait_re_idle(30000.0);
      wait_ns(3000.0);
      if (records_received != start_records) begin
        report_error("an occasion of a peer locked by an abandoned load gave its record");
      end
      wait_ns(1000.0);
      check_work_hold(5000.0);
      void'(ctx_submit(1'b0, 22, 0, '0, 0));
      void'(ctx_submit(1'b0, 22, 1, '0, 0));
      void'(ctx_submit(1'b0, 22, 2, '0, 0));
      wait_quiet(20000.0);

      // loads and stores of peer 23 timed around its updates
      void'(send_occasion(23, 4'd5, 8'd8, 4.0, 1, 0));
      wait_quiet(20000.0);
      latency = record_times[records_received - 1] - re_last_accept;
      $display("[%0.0f ns] record latency %0.0f ns after the last RE", $realtime, latency);
      ctx_unchecked_peer[23] = 1'b1;
      for (int trial = 0; trial < 6; trial++) begin
        prior_serial = occasion_serial;
        void'(send_occasion(23, 4'(6 + trial), 8'd8, 4.0, 1, 0));
        while (occasion_serial == prior_serial) begin
          @(posedge clk_smp);
        end
        entry = find_occasion(prior_serial);
        target = entry.last_time + latency - offsets[trial];
        while ($realtime < target) begin
          @(posedge clk_fab);
        end
        if (trial % 2 == 0) begin
          params = make_params(16);
          loaded = make_state(23, 1'b1, params);
          entry.race_load = 1'b1;
          entry.race_state = loaded;
          entry.race_params = params;
          void'(ctx_submit(1'b1, 23, 0, loaded[127:0], 0));
          void'(ctx_submit(1'b1, 23, 1, loaded[255:128], 0));
          serial = ctx_submit(1'b1, 23, 2, {64'd0, params}, 0);
          ctx_wait(serial, 5000.0);
          wait_quiet(20000.0);
        end else begin
          serial = ctx_submit(1'b0, 23, 0, '0, 0);
          void'(ctx_submit(1'b0, 23, 1, '0, 0));
          void'(ctx_submit(1'b0, 23, 2, '0, 0));
          ctx_wait(serial + 2, 5000.0);
          wait_quiet(20000.0);
          stored = {ctx_responses[serial + 1], ctx_responses[serial]};
          stored_params = ctx_responses[serial + 2][63:0];
          if (stored_params !== model.params[23]) begin
            report_error("store racing an update returned other parameters");
          end
          if (stored === model.state[23]) begin
            $display("[%0.0f ns] store of peer 23 saw the update", $realtime);
          end else if (stored === model.state_before[23]) begin
            $display("[%0.0f ns] store of peer 23 came before the update", $realtime);
          end else begin
            report_error($sformatf("store racing an update returned %h, neither %h nor %h", stored,
                                   model.state_before[23], model.state[23]));
          end
        end
      end
      ctx_unchecked_peer[23] = 1'b0;

      // the same wait with the first path around lanes 3 to 5 and 0 to 2
      locked_profile_wait(22, 4'd12, 4.3);
      locked_profile_wait(21, 4'd0, 1.3);
      check_status(3);
      check_stores(20, 23);
    endtask

    // a load of peer held after word 1 while an occasion of the peer and three
    // more arrive: the Kalman unit waits for the peer, the detector holds the
    // third profile, and the fourth occasion's first profile write waits with
    // the lanes holding their results
    task automatic locked_profile_wait(int peer, logic [3:0] first_tag, real waiting_tap);
      logic [255:0] loaded;
      logic [63:0] params;
      int serial;
      int start_records;
      params = make_params(16);
      loaded = make_state(peer, 1'b1, params);
      void'(ctx_submit(1'b1, peer, 0, loaded[127:0], 0));
      serial = ctx_submit(1'b1, peer, 1, loaded[255:128], 0);
      ctx_wait(serial, 5000.0);
      start_records = records_received;
      void'(send_occasion(peer, first_tag, 8'd8, 3.0, 1, 0));
      void'(send_occasion(20, first_tag + 4'd1, 8'd8, 5.0, 1, 0));
      void'(send_occasion(20, first_tag + 4'd2, 8'd8, 6.0, 1, 0));
      void'(send_occasion(20, first_tag + 4'd3, 8'd8, waiting_tap, 0, 0));
      wait_re_idle(40000.0);
      wait_ns(3000.0);
      if (records_received != start_records) begin
        report_error("an occasion of a locked peer gave its record before the load finished");
      end
      wait_ns(1000.0);
      check_work_hold(5000.0);
      void'(ctx_submit(1'b1, peer, 2, {64'd0, params}, 0));
      wait_quiet(20000.0);
    endtask

    task automatic test_registers();
      logic [31:0] value;
      logic acked;
      logic [7:0] writable[9];
      logic [31:0] patterns[3];
      ring_word_t word;
      int ids[$];
      int numbers[5];
      int refusals;
      descriptor_t sixth;
      channel_t channel;
      occasion_record entry;
      writable = '{ADDR_CONTROL, ADDR_CORR_CONFIG, ADDR_HYP_STEP, ADDR_HYP_BASE, ADDR_DESC_PEER, ADDR_DESC_SEED,
                   ADDR_DESC_RX_TIME, ADDR_DESC_TX_TIME, ADDR_DESC_TURNAROUND};
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};
      ring_background_percent = 0;

      // reset values; the checker knows every register but the status ones
      for (int offset = 0; offset < 32; offset++) begin
        ring_read(8'(offset), value);
        if (offset >= 16 && value != 0) begin
          report_error($sformatf("register %h reads %h after reset", offset, value));
        end
      end
      ring_read(8'h80, value);
      ring_read(8'hFF, value);

      // each writable register read back in the cycle after its write
      foreach (patterns[p]) begin
        foreach (writable[r]) begin
          ids.push_back(ring_submit(ring_word(1'b1, writable[r], patterns[p] ^ 32'(r))));
          ids.push_back(ring_submit(ring_word(1'b0, writable[r], 32'h0)));
        end
      end
      ring_wait(ids[ids.size() - 1]);
      ring_write_checked(ADDR_CONTROL, 32'h1);
      ring_write_checked(ADDR_CORR_CONFIG, CORR_CONFIG_DEFAULT);
      ring_write_checked(ADDR_HYP_STEP, HYP_STEP_DEFAULT);
      ring_write_checked(ADDR_HYP_BASE, 32'h0);

      // read-only and unused addresses take writes and ignore them
      ring_write_checked(ADDR_ID, 32'hFFFF_FFFF);
      ring_write_checked(ADDR_QUEUE_LEVEL, 32'h7);
      ring_write_checked(ADDR_OCC_DONE, 32'h55);
      ring_write_checked(ADDR_CTX_ERRORS, 32'h3);
      ring_write_checked(8'h05, 32'h1234_5678);
      ring_write_checked(8'h1A, 32'h1234_5678);
      ring_write_checked(8'hC0, 32'h1234_5678);
      ring_read(ADDR_ID, value);
      ring_read(8'h05, value);
      ring_read(8'h1A, value);
      ring_read(8'hC0, value);
      ring_read(ADDR_DESC_POST, value);
      read_status(ADDR_QUEUE_LEVEL, 0);
      read_status(ADDR_OCC_DONE, 0);
      read_status(ADDR_CTX_ERRORS, 0);

      // foreign, acknowledged and idle transfers pass unchanged
      ids.delete();
      word = ring_word(1'b1, ADDR_HYP_STEP, 32'h0000_0777);
      word.ack = 1'b1;
      ids.push_back(ring_submit(word));
      word = ring_word(1'b0, ADDR_HYP_STEP, 32'hDEAD_BEEF);
      word.ack = 1'b1;
      ids.push_back(ring_submit(word));
      word = ring_word(1'b1, ADDR_HYP_BASE, 32'h0000_0999);
      word.valid = 1'b0;
      ids.push_back(ring_submit(word));
      foreach (patterns[p]) begin
        word = ring_word(p % 2 == 0, ADDR_HYP_STEP, patterns[p]);
        word.addr[15:8] = p == 0 ? 8'h5D : p == 1 ? 8'h5B : 8'hDC;
        ids.push_back(ring_submit(word));
        word.addr[15:8] = 8'h1C;
        word.ack = 1'b1;
        ids.push_back(ring_submit(word));
      end
      ids.push_back(ring_submit(ring_word(1'b0, ADDR_HYP_STEP, 32'h0)));
      ids.push_back(ring_submit(ring_word(1'b0, ADDR_HYP_BASE, 32'h0)));
      ring_wait(ids[ids.size() - 1]);
      ring_background_percent = 25;

      // five descriptors outstanding: four in the ring queue, one staged
      setup_peer(30, 1'b1, 16);
      setup_peer(31, 1'b0, 16);
      wait_ns(1200.0);
      for (int tag = 0; tag < 5; tag++) begin
        numbers[tag] = request_post(make_descriptor(tag % 2 == 0 ? 30 : 31, 4'(tag), tag == 2 || tag == 3 ? 8'd32 : 8'd8));
        wait_posts(5000.0);
        if (tag == 0) begin
          wait_ns(1200.0);
        end
      end
      wait_ns(1200.0);
      read_status(ADDR_QUEUE_LEVEL, 4);
      sixth = make_descriptor(30, 4'd5, 8'd8);
      ring_write_checked(ADDR_DESC_PEER, {8'd0, sixth.hyps, 4'd0, sixth.tag, 1'b0, sixth.peer});
      ring_write_checked(ADDR_DESC_SEED, {1'b0, sixth.seed});
      ring_write_checked(ADDR_DESC_RX_TIME, sixth.rx_time);
      ring_write_checked(ADDR_DESC_TX_TIME, sixth.tx_time);
      ring_write_checked(ADDR_DESC_TURNAROUND, sixth.turnaround);
      refusals = post_refusals;
      ring_write(ADDR_DESC_POST, 32'h0, acked);
      if (acked || post_refusals != refusals + 1) begin
        report_error("DESC_POST taken with four descriptors queued and one staged");
      end
      read_status(ADDR_QUEUE_LEVEL, 4);

      // the first occasion frees a place
      send_for_post(numbers[0], 3.0, 0);
      wait_re_idle(20000.0);
      wait_ns(1500.0);
      read_status(ADDR_QUEUE_LEVEL, 3);
      ring_write(ADDR_DESC_POST, 32'h0, acked);
      if (!acked) begin
        report_error("DESC_POST refused after a descriptor was taken");
      end

      // a configuration written during occasion 2 applies from occasion 3 on
      for (int tag = 1; tag < 5; tag++) begin
        if (tag == 2 || tag == 3) begin
          channel.paths = 2;
          channel.tap[0] = 4.0;
          channel.tap[1] = 10.0;
          channel.amplitude[0] = 600.0;
          channel.amplitude[1] = 1200.0;
          for (int path = 0; path < 2; path++) begin
            channel.phase0[path] = 6.2831853 * builder.random_real();
            channel.phase1[path] = 6.2831853 * builder.random_real();
          end
          channel.antenna1_gain = 1.0;
          channel.noise = 2.0;
          builder.build(4'(tag), requested_descs[numbers[tag]].seed, channel, reg_hyp_step[19:0], reg_hyp_base[19:0],
                        0);
          builder.items[0].wait_post = numbers[tag];
          foreach (builder.items[i]) begin
            re_queue.push_back(builder.items[i]);
          end
        end else begin
          send_for_post(numbers[tag], 2.0 + real'(tag), 0);
        end
      end
      builder.build(4'd5, sixth.seed, builder.make_channel(6.0, 1, 2.0), reg_hyp_step[19:0], reg_hyp_base[19:0], 0);
      foreach (builder.items[i]) begin
        re_queue.push_back(builder.items[i]);
      end
      while (occasion_serial < 3) begin
        @(posedge clk_smp);
      end
      entry = find_occasion(2);
      if (entry != null) begin
        while ($realtime < entry.last_time + 1500.0) begin
          @(posedge clk_fab);
        end
      end
      // factor 9.0 moves the first path of occasions 2 and 3 to a later, stronger one
      configure(5'd17, 8'h90, 20'd1300, 20'd200);
      wait_quiet(60000.0);

      // a second configuration write while the first still crosses to clk_core
      // reaches clk_core too
      ids.delete();
      ids.push_back(ring_submit(ring_word(1'b1, ADDR_CORR_CONFIG, 32'h0000_4011)));
      word = ring_word(1'b1, ADDR_HYP_BASE, 32'h0);
      word.valid = 1'b0;
      for (int i = 0; i < 2; i++) begin
        ids.push_back(ring_submit(word));
      end
      ids.push_back(ring_submit(ring_word(1'b1, ADDR_HYP_BASE, 32'd900)));
      ring_wait(ids[ids.size() - 1]);
      wait_ns(1200.0);
      numbers[0] = request_post(make_descriptor(31, 4'd6, 8'd16));
      wait_posts(5000.0);
      wait_ns(1100.0);
      send_for_post(numbers[0], 5.0, 0);
      wait_quiet(30000.0);
      check_status_freshness(30);
      check_status(0);
      check_peer_store(30);
      check_peer_store(31);
    endtask

    // configured over the ring, then idle with every clock running: the
    // interval between the two figures gives the idle power of a netlist, and
    // with +activity it is one idle window
    task automatic test_idle();
      logic [31:0] value;
      real idle_start;
      real idle_end;
      ring_background_percent = 0;
      for (int domain = 0; domain < 4; domain++) begin
        assert_reset(domain);
      end
      wait_ns(200.0);
      for (int domain = 0; domain < 4; domain++) begin
        release_reset(domain);
      end
      ring_registers_default();
      push_config($realtime);
      framing.ring_reset();
      core_reset_effects(1'b0);
      wait_ns(REOPEN_NS);
      ring_write_checked(ADDR_CONTROL, 32'h1);
      configure(5'd17, 8'h30, 20'd1287, 20'd40);
      ring_read(ADDR_CONTROL, value);
      ring_read(ADDR_CORR_CONFIG, value);
      ring_read(ADDR_HYP_STEP, value);
      ring_read(ADDR_HYP_BASE, value);
      check_status(0);

      // the last ring transfer has crossed to clk_core
      wait_ns(CROSSING_NS + RACE_MARGIN);
      if (!block_idle()) begin
        report_error("the block is not idle after its configuration");
      end
      wait_quiet_instant();
      idle_start = $realtime;
      $display("[%0.0f ns] idle interval of %0.0f ns", idle_start, IDLE_TEST_NS);
      idle_window = 1'b1;
      wait_ns(IDLE_TEST_NS);
      wait_quiet_instant();
      idle_window = 1'b0;
      idle_end = $realtime;
      if (!block_idle()) begin
        report_error("the block left its idle state in the idle interval");
      end
      $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
      $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end)));
      check_status(0);
    endtask

    task automatic test_random();
      int peers[4];
      int choice;
      int hyps;
      int number;
      int peer;
      ring_background_percent = 30;
      tready_mode = 1;
      rsp_ready_mode = 1;
      rtt_jump_percent = 25;
      for (int i = 0; i < 4; i++) begin
        peers[i] = builder.random_range(0, 127);
        for (int j = 0; j < i; j++) begin
          if (peers[j] == peers[i]) begin
            peers[i] = (peers[i] + 1) % 128;
          end
        end
        setup_peer(peers[i], builder.random_range(0, 1), builder.random_range(4, 40));
      end
      for (int round = 0; round < 3; round++) begin
        if (round > 0) begin
          configure(5'(builder.random_range(16, 19)), 8'(builder.random_range(8'h20, 8'h60)), 20'(builder.random_range(1280, 1290)),
                    20'(builder.random_range(0, 300)));
          wait_ns(1200.0);
        end
        for (int k = 0; k < 3; k++) begin
          choice = builder.random_range(0, 99);
          hyps = builder.random_range(1, 48);
          peer = peers[builder.random_range(0, 3)];
          if (choice < 10) begin
            // descriptor whose occasion never comes
            void'(request_post(make_descriptor(peer, next_tag, 8'(hyps))));
            next_tag++;
          end else if (choice < 20) begin
            number = request_post(make_descriptor(peer, next_tag, 8'(hyps)));
            send_partial(next_tag, builder.random_range(50, 800), number);
            next_tag++;
          end
          void'(send_occasion(peer, next_tag, 8'(hyps), real'(builder.random_range(0, hyps > 30 ? 29 : hyps - 1)) +
                              0.3 * builder.random_real(), builder.random_range(0, 2), builder.random_range(0, 10)));
          next_tag++;
        end
        wait_quiet(80000.0);
        check_peer_store(peers[builder.random_range(0, 3)]);
      end
      check_status(0);
      for (int i = 0; i < 4; i++) begin
        check_peer_store(peers[i]);
      end
    endtask
  endclass

  initial begin : main
    real watchdog_ns;
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed_value) * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 31 + 32'(test_name[i]);
    end
    builder = new(random_state);
    activity_judged = $test$plusargs("activity");
    watchdog_ns = 400000.0;
    if (test_name == "backpressure") begin
      watchdog_ns = 2500000.0;
    end
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    join_none
    steps = new();
    #(0.1);
    steps.start_run();
    case (test_name)
      "workload": steps.test_workload();
      "reset_core": steps.test_reset_core();
      "reset_fab": steps.test_reset_fab();
      "reset_smp": steps.test_reset_smp();
      "reset_ring": steps.test_reset_ring();
      "backpressure": steps.test_backpressure();
      "hyps": steps.test_hyps();
      "pairing": steps.test_pairing();
      "context": steps.test_context();
      "registers": steps.test_registers();
      "random": steps.test_random();
      "idle": steps.test_idle();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    // the idle run's interval is its idle window
    if (activity_judged && test_name != "idle") begin
      steps.check_idle();
    end
    steps.finish_run();
  end

endmodule
