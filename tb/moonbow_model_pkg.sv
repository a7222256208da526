// Bit-accurate reference model of Moonbow-SLR
package moonbow_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POSITIONS = 816;
  localparam int SYMBOL_RES = 204;
  localparam int MAX_HYPS = 128;
  localparam int PEERS = 128;

  // descriptor as posted over the ring
  typedef struct packed {
    logic [6:0] peer;
    logic [3:0] tag;
    logic [7:0] hyps;
    logic [30:0] seed;
    logic [31:0] rx_time;
    logic [31:0] tx_time;
    logic [31:0] turnaround;
  } descriptor_t;

  typedef struct packed {
    logic found;
    logic [6:0] h0;
    logic [15:0] delay;
    logic [15:0] phase0;
    logic [15:0] phase1;
    // antenna with the larger P(h0, a)
    logic antenna;
  } detection_t;

  // ID register: 0x4D, version 2, lane count 8
  localparam logic [31:0] ID_VALUE = 32'h4D02_0008;

  // status counters: OCC_DONE wraps, the other eight hold at 0xFFFF
  localparam logic [15:0] COUNT_FULL = 16'hFFFF;

  function automatic logic [15:0] count_saturating(logic [15:0] value);
    return value == COUNT_FULL ? value : value + 16'd1;
  endfunction

  // a status register after a number of events
  function automatic logic [15:0] status_of_events(longint events, logic saturates);
    if (saturates && events >= longint'(COUNT_FULL)) begin
      return COUNT_FULL;
    end
    return 16'(events);
  endfunction

  // indices into the status counter array
  typedef enum int {
    COUNT_OCC_NO_DESC,
    COUNT_OCC_TAG_MISMATCH,
    COUNT_OCC_TRUNCATED,
    COUNT_OCC_RESET,
    COUNT_DESC_DROPPED,
    COUNT_RE_DROPPED,
    COUNT_KINDS
  } count_kind_t;

  function automatic int comb_offset(int symbol);
    case (symbol)
      0: return 0;
      1: return 2;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int hyps_count(logic [7:0] raw);
    if (raw == 0 || raw > 128) begin
      return 128;
    end
    return int'(raw);
  endfunction

  function automatic logic [15:0] make_index(int position, int symbol, logic [3:0] tag);
    logic [15:0] index;
    index[9:0] = position[9:0];
    index[11:10] = symbol[1:0];
    index[15:12] = tag;
    return index;
  endfunction

  // Gold sequence c(0) to c(407) of one symbol
  function automatic logic [407:0] gold_bits(logic [30:0] c_init);
    logic [30:0] x1;
    logic [30:0] x2;
    logic [407:0] bits;
    logic feedback1;
    logic feedback2;
    x1 = 31'd1;
    x2 = c_init;
    for (int n = 0; n < 1600 + 408; n++) begin
      if (n >= 1600) begin
        bits[n - 1600] = x1[0] ^ x2[0];
      end
      feedback1 = x1[3] ^ x1[0];
      feedback2 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
      x1 = {feedback1, x1[30:1]};
      x2 = {feedback2, x2[30:1]};
    end
    return bits;
  endfunction

  function automatic logic [30:0] symbol_c_init(logic [30:0] seed, int symbol);
    logic [30:0] offset;
    offset = 31'(symbol) << 24;
    return seed ^ offset;
  endfunction

  // one antenna: est = (a + jb)(x - jy)
  function automatic logic [31:0] descramble_antenna(logic [11:0] a, logic [11:0] b, logic cx, logic cy);
    int ai;
    int bi;
    int x;
    int y;
    int est_i;
    int est_q;
    ai = int'($signed(a));
    bi = int'($signed(b));
    x = cx ? -1 : 1;
    y = cy ? -1 : 1;
    est_i = ai * x + bi * y;
    est_q = bi * x - ai * y;
    return {est_q[15:0], est_i[15:0]};
  endfunction

  function automatic logic [63:0] estimate_word(logic [47:0] re_data, logic cx, logic cy);
    logic [31:0] antenna0;
    logic [31:0] antenna1;
    antenna0 = descramble_antenna(re_data[11:0], re_data[23:12], cx, cy);
    antenna1 = descramble_antenna(re_data[35:24], re_data[47:36], cx, cy);
    return {antenna1, antenna0};
  endfunction

  // quarter-wave table entry, round(2047 cos(2 pi (j + 0.5) / 1024))
  function automatic int sine_table_entry(int j);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(j) + 0.5) / 1024.0;
    return int'(2047.0 * $cos(angle));
  endfunction

  function automatic void sin_cos_lookup(input int table_values[256], input logic [9:0] index,
                                         output int cosine, output int sine);
    logic [1:0] quadrant;
    int j;
    int r;
    quadrant = index[9:8];
    j = int'(index[7:0]);
    r = 255 - j;
    case (quadrant)
      2'd0: begin
        cosine = table_values[j];
        sine = table_values[r];
      end
      2'd1: begin
        cosine = -table_values[r];
        sine = table_values[j];
      end
      2'd2: begin
        cosine = -table_values[j];
        sine = -table_values[r];
      end
      default: begin
        cosine = table_values[r];
        sine = -table_values[j];
      end
    endcase
  endfunction

  function automatic logic [15:0] round_saturate(longint acc, int shift);
    longint rounded;
    if (shift > 0) begin
      rounded = (acc + (longint'(1) <<< (shift - 1))) >>> shift;
    end else begin
      rounded = acc;
    end
    if (rounded > 32767) begin
      rounded = 32767;
    end
    if (rounded < -32768) begin
      rounded = -32768;
    end
    return 16'(rounded);
  endfunction

  function automatic logic [15:0] cordic_phase(logic [15:0] i_value, logic [15:0] q_value);
    int angles[16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                       652, 326, 163, 81, 41, 20, 10, 5};
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [19:0] z;
    logic [20:0] rounded;
    // the iterations alone would give about 0.28 cycle here
    if (i_value == 0 && q_value == 0) begin
      return 16'd0;
    end
    if ($signed(i_value) < 0) begin
      x = -20'(signed'(i_value));
      y = -20'(signed'(q_value));
      z = 20'h80000;
    end else begin
      x = 20'(signed'(i_value));
      y = 20'(signed'(q_value));
      z = 20'h00000;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + 20'(angles[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - 20'(angles[i]);
      end
      x = x_next;
      y = y_next;
    end
    rounded = {1'b0, z} + 21'd8;
    return rounded[19:4];
  endfunction

  // Kalman update of one peer; returns the new state
  function automatic logic [255:0] kalman_update(input logic [255:0] state, input logic [63:0] params,
                                                 input descriptor_t desc, input detection_t detection,
                                                 output logic reseeded);
    logic [31:0] phase;
    logic [31:0] rate;
    logic [31:0] last_time;
    logic [15:0] updates;
    logic [15:0] slips;
    logic init;
    logic antenna;
    logic track;
    logic [15:0] m;
    logic [15:0] alpha;
    logic [15:0] kb;
    logic [15:0] scale;
    logic [7:0] slip_limit;
    logic [31:0] dt;
    longint product;
    logic [63:0] product_bits;
    logic [31:0] pred;
    logic [31:0] diff;
    logic [31:0] meas;
    logic [31:0] rtt;
    logic [31:0] rng;
    logic [31:0] seed;
    logic [31:0] distance;
    logic [31:0] magnitude;
    logic far;
    logic [31:0] new_phase;
    logic [31:0] new_rate;
    logic [31:0] new_innov;
    logic [15:0] new_slips;
    logic [255:0] next_state;

    phase = state[31:0];
    rate = state[63:32];
    last_time = state[95:64];
    updates = state[175:160];
    slips = state[191:176];
    init = state[224];
    antenna = state[225];
    alpha = params[15:0];
    kb = params[31:16];
    scale = params[47:32];
    slip_limit = params[55:48];

    // measured phase of the tracked antenna
    track = init ? antenna : detection.antenna;
    m = track ? detection.phase1 : detection.phase0;

    // prediction
    dt = desc.rx_time - last_time;
    product = longint'($signed(rate)) * longint'({32'd0, dt});
    product_bits = 64'(product);
    pred = phase + product_bits[47:16];

    // ambiguity resolution
    diff = pred - {16'd0, m};
    meas = ((diff + 32'h8000) & 32'hFFFF_0000) + {16'd0, m};

    // round-trip range
    rtt = desc.rx_time - desc.tx_time - desc.turnaround;
    product = longint'({32'd0, rtt}) * longint'({48'd0, scale});
    product_bits = 64'(product) << 3;
    rng = product_bits[31:0];
    seed = ((rng - {16'd0, m} + 32'h8000) & 32'hFFFF_0000) + {16'd0, m};
    distance = pred - rng;
    magnitude = distance[31] ? -distance : distance;
    far = magnitude > {8'd0, slip_limit, 16'd0};

    if (!init || far) begin
      reseeded = 1'b1;
      new_phase = seed;
      new_rate = init ? rate : 32'd0;
      new_innov = 32'd0;
      new_slips = slips + (init ? 16'd1 : 16'd0);
    end else begin
      reseeded = 1'b0;
      new_innov = meas - pred;
      product = longint'($signed(new_innov)) * longint'({48'd0, alpha});
      product_bits = 64'(product);
      new_phase = pred + product_bits[47:16];
      product = longint'($signed(new_innov)) * longint'({48'd0, kb});
      product_bits = 64'(product);
      new_rate = rate + product_bits[39:8];
      new_slips = slips;
    end

    next_state = '0;
    next_state[31:0] = new_phase;
    next_state[63:32] = new_rate;
    next_state[95:64] = desc.rx_time;
    next_state[127:96] = rtt;
    next_state[143:128] = detection.delay;
    next_state[159:144] = m;
    next_state[175:160] = updates + 16'd1;
    next_state[191:176] = new_slips;
    next_state[223:192] = new_innov;
    next_state[224] = 1'b1;
    next_state[225] = track;
    return next_state;
  endfunction

  function automatic logic [127:0] result_record(descriptor_t desc, detection_t detection,
                                                 logic reseeded, logic [255:0] new_state);
    logic [127:0] record;
    record = '0;
    record[6:0] = desc.peer;
    record[10:7] = desc.tag;
    if (detection.found) begin
      record[11] = 1'b1;
      record[12] = reseeded;
      // antenna that gave m
      record[13] = new_state[225];
      record[31:16] = detection.delay;
      record[63:32] = new_state[31:0];
      record[95:64] = new_state[63:32];
      record[111:96] = detection.phase0;
      record[127:112] = detection.phase1;
    end
    return record;
  endfunction

  // estimates, profile and detection of one occasion
  class occasion_model;
    logic [63:0] estimate[POSITIONS];
    logic [31:0] profile[256];
    longint power[MAX_HYPS];
    int table_values[256];

    function new();
      for (int j = 0; j < 256; j++) begin
        table_values[j] = sine_table_entry(j);
      end
      for (int e = 0; e < 256; e++) begin
        profile[e] = '0;
      end
    endfunction

    // re_data is indexed by position
    function void descramble(logic [30:0] seed, logic [47:0] re_data[POSITIONS]);
      logic [407:0] bits;
      int position;
      for (int symbol = 0; symbol < 4; symbol++) begin
        bits = gold_bits(symbol_c_init(seed, symbol));
        for (int m = 0; m < SYMBOL_RES; m++) begin
          position = 4 * m + comb_offset(symbol);
          estimate[position] = estimate_word(re_data[position], bits[2 * m], bits[2 * m + 1]);
        end
      end
    endfunction

    function void correlate(int hyps, logic [19:0] hyp_step, logic [19:0] hyp_base, logic [4:0] shift);
      logic [19:0] step;
      logic [20:0] theta;
      logic [20:0] theta_step;
      int cosine;
      int sine;
      longint acc_i;
      longint acc_q;
      int ei;
      int eq;
      logic [15:0] out_i;
      logic [15:0] out_q;
      for (int h = 0; h < hyps; h++) begin
        step = hyp_base + 20'(h) * hyp_step;
        for (int antenna = 0; antenna < 2; antenna++) begin
          acc_i = 0;
          acc_q = 0;
          theta = 21'(-815 * longint'(step));
          theta_step = {step, 1'b0};
          for (int k = 0; k < POSITIONS; k++) begin
            sin_cos_lookup(table_values, theta[20:11], cosine, sine);
            ei = int'($signed(estimate[k][32 * antenna +: 16]));
            eq = int'($signed(estimate[k][32 * antenna + 16 +: 16]));
            acc_i += longint'(ei * cosine - eq * sine);
            acc_q += longint'(ei * sine + eq * cosine);
            theta = theta + theta_step;
          end
          out_i = round_saturate(acc_i, int'(shift));
          out_q = round_saturate(acc_q, int'(shift));
          profile[2 * h + antenna] = {out_q, out_i};
        end
      end
    endfunction

    function longint entry_power(int entry);
      longint i_value;
      longint q_value;
      i_value = longint'($signed(profile[entry][15:0]));
      q_value = longint'($signed(profile[entry][31:16]));
      return i_value * i_value + q_value * q_value;
    endfunction

    function detection_t detect(int hyps, logic [7:0] factor);
      detection_t detection;
      longint total;
      longint floor_value;
      longint threshold;
      longint w_minus;
      longint w_plus;
      longint w_next;
      longint w_after;
      longint numerator;
      longint denominator;
      longint magnitude;
      longint frac;
      int h0;
      longint p0;
      longint p1;
      detection = '0;
      total = 0;
      for (int h = 0; h < hyps; h++) begin
        power[h] = entry_power(2 * h) + entry_power(2 * h + 1);
        total += power[h];
      end
      floor_value = total / longint'(hyps);
      threshold = (floor_value * longint'(factor)) >> 4;
      // first tap above the threshold and at least a quarter of each of the next two
      h0 = -1;
      for (int h = 0; h < hyps; h++) begin
        w_next = (h + 1 < hyps) ? power[h + 1] : 0;
        w_after = (h + 2 < hyps) ? power[h + 2] : 0;
        if (power[h] > threshold && 4 * power[h] >= w_next && 4 * power[h] >= w_after) begin
          h0 = h;
          break;
        end
      end
      if (h0 < 0) begin
        return detection;
      end

      // parabolic interpolation
      w_minus = (h0 == 0) ? 0 : power[h0 - 1];
      w_plus = (h0 == hyps - 1) ? 0 : power[h0 + 1];
      numerator = w_plus - w_minus;
      denominator = 2 * power[h0] - w_minus - w_plus;
      magnitude = numerator < 0 ? -numerator : numerator;
      if (denominator <= 0 || magnitude >= denominator) begin
        frac = numerator > 0 ? 128 : numerator < 0 ? -128 : 0;
      end else begin
        frac = (128 * magnitude) / denominator;
        if (numerator < 0) begin
          frac = -frac;
        end
      end

      detection.found = 1'b1;
      detection.h0 = 7'(h0);
      detection.delay = 16'(256 * h0 + frac);
      detection.phase0 = cordic_phase(profile[2 * h0][15:0], profile[2 * h0][31:16]);
      detection.phase1 = cordic_phase(profile[2 * h0 + 1][15:0], profile[2 * h0 + 1][31:16]);
      p0 = entry_power(2 * h0);
      p1 = entry_power(2 * h0 + 1);
      detection.antenna = p1 > p0;
      return detection;
    endfunction
  endclass

  // a completed occasion waiting for its result record
  class occasion_record;
    int serial;
    descriptor_t desc;
    logic [47:0] re_data[POSITIONS];
    real first_time;
    real last_time;
    // lost: the record was made and then lost in the result queue
    logic lost;
    // a fabric load of the same peer races with this update
    logic race_load;
    logic [255:0] race_state;
    logic [63:0] race_params;
    int intended_tap;
  endclass

  // occasion framing, descriptor pairing and the descrambler's counters
  class framing_model;
    descriptor_t queue[$];
    real queue_time[$];
    logic enable;
    logic filling;
    int next_symbol;
    int next_m;
    logic [3:0] tag;
    descriptor_t desc;
    logic [47:0] re_data[POSITIONS];
    logic [15:0] counts[COUNT_KINDS];
    // the occasion that the last call completed
    descriptor_t done_desc;
    logic [47:0] done_data[POSITIONS];
    // queue and counts before the last start was paired
    descriptor_t start_queue[$];
    real start_queue_time[$];
    logic [15:0] start_counts[COUNT_KINDS];

    function new();
      enable = 1'b1;
      filling = 1'b0;
      clear_counts();
    endfunction

    function void clear_counts();
      for (int kind = 0; kind < COUNT_KINDS; kind++) begin
        counts[kind] = '0;
      end
    endfunction

    // the six kept here all saturate
    function void count(count_kind_t kind);
      counts[kind] = count_saturating(counts[kind]);
    endfunction

    function void post(descriptor_t posted, real time_posted);
      queue.push_back(posted);
      queue_time.push_back(time_posted);
    endfunction

    function void pop_head();
      void'(queue.pop_front());
      void'(queue_time.pop_front());
    endfunction

    // latest post time among the descriptors that pairing would look at
    function real pairing_post_time(logic [3:0] occasion_tag, output logic exhausted);
      logic [3:0] distance;
      real latest;
      latest = -1.0;
      exhausted = 1'b1;
      for (int i = 0; i < queue.size(); i++) begin
        if (queue_time[i] > latest) begin
          latest = queue_time[i];
        end
        distance = occasion_tag - queue[i].tag;
        if (distance == 0 || distance > 7) begin
          exhausted = 1'b0;
          break;
        end
      end
      return latest;
    endfunction

    // pairing at an occasion start; returns 1 when a descriptor was taken
    function logic pair(logic [3:0] occasion_tag);
      logic [3:0] distance;
      forever begin
        if (queue.size() == 0) begin
          count(COUNT_OCC_NO_DESC);
          return 1'b0;
        end
        distance = occasion_tag - queue[0].tag;
        if (distance == 0) begin
          desc = queue[0];
          pop_head();
          return 1'b1;
        end
        if (distance <= 7) begin
          pop_head();
          count(COUNT_DESC_DROPPED);
        end else begin
          count(COUNT_OCC_TAG_MISMATCH);
          return 1'b0;
        end
      end
    endfunction

    // one accepted RE; returns 1 when it completes an occasion
    function logic re_seen(logic [47:0] data, logic [15:0] index);
      int position;
      int symbol;
      logic [3:0] re_tag;
      position = int'(index[9:0]);
      symbol = int'(index[11:10]);
      re_tag = index[15:12];
      if (!enable) begin
        count(COUNT_RE_DROPPED);
        return 1'b0;
      end
      if (symbol == 0 && position == 0) begin
        if (filling) begin
          count(COUNT_OCC_TRUNCATED);
          filling = 1'b0;
        end
        start_queue = queue;
        start_queue_time = queue_time;
        start_counts = counts;
        if (pair(re_tag)) begin
          filling = 1'b1;
          tag = re_tag;
          re_data[0] = data;
          next_symbol = 0;
          next_m = 1;
        end
        return 1'b0;
      end
      if (!filling) begin
        count(COUNT_RE_DROPPED);
        return 1'b0;
      end
      if (symbol != next_symbol || position != 4 * next_m + comb_offset(next_symbol) || re_tag != tag) begin
        count(COUNT_OCC_TRUNCATED);
        filling = 1'b0;
        return 1'b0;
      end
      re_data[position] = data;
      next_m++;
      if (next_m == SYMBOL_RES) begin
        next_m = 0;
        next_symbol++;
      end
      if (next_symbol == 4) begin
        filling = 1'b0;
        done_desc = desc;
        done_data = re_data;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // smp reset: the occasion being filled is lost with its descriptor
    function void smp_reset();
      if (filling) begin
        count(COUNT_OCC_RESET);
        filling = 1'b0;
      end
    endfunction

    // smp reset while the last start still waits for a bank or a descriptor:
    // it never paired, and the REs behind it never left the FIFO
    function void smp_reset_waiting();
      queue = start_queue;
      queue_time = start_queue_time;
      counts = start_counts;
      filling = 1'b0;
      count(COUNT_OCC_RESET);
    endfunction

    // core reset: counters cleared, the staged head lost when there was one
    function void core_reset(logic staged_lost);
      filling = 1'b0;
      clear_counts();
      if (staged_lost && queue.size() > 0) begin
        pop_head();
      end
    endfunction

    // ring reset: every queued descriptor is lost, a paired occasion goes on
    function void ring_reset();
      queue.delete();
      queue_time.delete();
    endfunction
  endclass

  // One status counter as a ring read sees it. The ring side holds a snapshot
  // taken after each change of the counter, so a read returns a value that the
  // counter held at some time in a bound before the read (95 ns), and the exact
  // value once the bound has passed since the last change.
  class status_history;
    real times[$];
    logic [15:0] values[$];

    function new();
      times.push_back(0.0);
      values.push_back(16'd0);
    endfunction

    function void set(logic [15:0] value, real at);
      times.push_back(at);
      values.push_back(value);
    endfunction

    function logic [15:0] value_at(real at);
      logic [15:0] value;
      value = values[0];
      foreach (times[i]) begin
        if (times[i] <= at) begin
          value = values[i];
        end
      end
      return value;
    endfunction

    function real last_change();
      return times[times.size() - 1];
    endfunction

    // held at some time in [at - bound, at]
    function logic readable(logic [15:0] value, real at, real bound);
      if (value_at(at - bound) == value) begin
        return 1'b1;
      end
      foreach (times[i]) begin
        if (times[i] > at - bound && times[i] <= at && values[i] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // peer contexts and the per-occasion result
  class peer_model;
    logic [255:0] state[PEERS];
    logic [63:0] params[PEERS];
    logic [255:0] state_before[PEERS];
    logic updated[PEERS];
    occasion_model occasion;

    function new();
      occasion = new();
      for (int p = 0; p < PEERS; p++) begin
        state[p] = '0;
        params[p] = '0;
        state_before[p] = '0;
        updated[p] = 1'b0;
      end
    endfunction

    function void load(int peer, logic [255:0] new_state, logic [63:0] new_params);
      state[peer] = new_state;
      params[peer] = new_params;
    endfunction

    // detection alone, for an occasion's data and its configuration
    function detection_t detection_of(descriptor_t desc, logic [47:0] re_data[POSITIONS],
                                      logic [19:0] hyp_step, logic [19:0] hyp_base,
                                      logic [4:0] shift, logic [7:0] factor);
      int hyps;
      hyps = hyps_count(desc.hyps);
      occasion.descramble(desc.seed, re_data);
      occasion.correlate(hyps, hyp_step, hyp_base, shift);
      return occasion.detect(hyps, factor);
    endfunction

    // record of a detection with the given starting state; no state change
    function logic [127:0] record_from(descriptor_t desc, detection_t detection, logic [255:0] start_state,
                                       logic [63:0] start_params, output logic [255:0] next_state);
      logic reseeded;
      if (!detection.found) begin
        next_state = start_state;
        return result_record(desc, detection, 1'b0, start_state);
      end
      next_state = kalman_update(start_state, start_params, desc, detection, reseeded);
      return result_record(desc, detection, reseeded, next_state);
    endfunction

    // full occasion with the model's own peer state, which it updates
    function logic [127:0] update_occasion(descriptor_t desc, detection_t detection);
      logic [255:0] next_state;
      logic [127:0] record;
      int peer;
      peer = int'(desc.peer);
      record = record_from(desc, detection, state[peer], params[peer], next_state);
      if (detection.found) begin
        state_before[peer] = state[peer];
        updated[peer] = 1'b1;
        state[peer] = next_state;
      end
      return record;
    endfunction
  endclass

endpackage
