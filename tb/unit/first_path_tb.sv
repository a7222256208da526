// Unit bench of the first-path detector, its CORDIC and the delay profile against the formulas
module first_path_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        prof_rd_en;
  logic [7:0]  prof_rd_addr;
  logic [31:0] prof_rd_data;
  logic        prof_done_pulse = 1'b0;
  logic [6:0]  prof_peer = '0;
  logic [3:0]  prof_tag = '0;
  logic [7:0]  prof_hyps = '0;
  logic [31:0] prof_rx_time = '0;
  logic [31:0] prof_tx_time = '0;
  logic [31:0] prof_turnaround = '0;
  logic        prof_release_pulse;
  logic [7:0]  cfg_factor = 8'h40;
  logic        det_valid;
  logic        det_ready = 1'b1;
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

  delay_profile u_profile (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (prof_rd_en),
    .rd_addr (prof_rd_addr),
    .rd_data (prof_rd_data)
  );

  first_path dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .prof_done_pulse    (prof_done_pulse),
    .prof_peer          (prof_peer),
    .prof_tag           (prof_tag),
    .prof_hyps          (prof_hyps),
    .prof_rx_time       (prof_rx_time),
    .prof_tx_time       (prof_tx_time),
    .prof_turnaround    (prof_turnaround),
    .prof_release_pulse (prof_release_pulse),
    .prof_rd_en         (prof_rd_en),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_data       (prof_rd_data),
    .cfg_factor         (cfg_factor),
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

  // A second CORDIC for a direct sweep
  logic        sweep_valid = 1'b0;
  logic [15:0] sweep_i = '0;
  logic [15:0] sweep_q = '0;
  logic        sweep_out_valid;
  logic [15:0] sweep_phase;

  cordic u_sweep (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (sweep_valid),
    .in_i      (sweep_i),
    .in_q      (sweep_q),
    .out_valid (sweep_out_valid),
    .out_phase (sweep_phase)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference arithmetic
  localparam int ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                652, 326, 163, 81, 41, 20, 10, 5};

  function automatic longint wrap20(input longint value);
    longint low;
    low = value & 64'hfffff;
    return (low >= 524288) ? low - 1048576 : low;
  endfunction

  function automatic int cordic_ref(input int i_in, input int q_in);
    longint x;
    longint y;
    longint z;
    if (i_in == 0 && q_in == 0) begin
      return 0;
    end
    if (i_in < 0) begin
      x = -longint'(i_in);
      y = -longint'(q_in);
      z = 524288;
    end else begin
      x = longint'(i_in);
      y = longint'(q_in);
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      longint x_next;
      longint y_next;
      if (y >= 0) begin
        x_next = wrap20(x + (y >>> i));
        y_next = wrap20(y - (x >>> i));
        z = (z + longint'(ANGLE[i])) & 64'hfffff;
      end else begin
        x_next = wrap20(x - (y >>> i));
        y_next = wrap20(y + (x >>> i));
        z = (z - longint'(ANGLE[i])) & 64'hfffff;
      end
      x = x_next;
      y = y_next;
    end
    return int'(((z + 8) >> 4) & 64'hffff);
  endfunction

  typedef struct {
    bit found;
    int delay;
    int phase0;
    int phase1;
    bit antenna;
  } detection_t;

  int entry_i [256];
  int entry_q [256];

  // taps above the threshold passed over by the quarter test, and first paths at a quarter exactly
  int passed_over = 0;
  int quarter_edges = 0;

  function automatic detection_t detect_ref(input int hyps, input int factor);
    detection_t result;
    longint w [128];
    longint p0;
    longint p1;
    longint sum;
    longint floor_value;
    longint threshold;
    longint w_next;
    longint w_after;
    int     peak;
    sum = 0;
    for (int h = 0; h < hyps; h++) begin
      p0 = longint'(entry_i[2 * h]) * entry_i[2 * h] + longint'(entry_q[2 * h]) * entry_q[2 * h];
      p1 = longint'(entry_i[2 * h + 1]) * entry_i[2 * h + 1] + longint'(entry_q[2 * h + 1]) * entry_q[2 * h + 1];
      w[h] = p0 + p1;
      sum += w[h];
    end
    floor_value = sum / longint'(hyps);
    threshold = (floor_value * factor) >> 4;
    // first tap above the threshold and at least a quarter of each of the next two, W(h) = 0 from H on
    peak = -1;
    for (int h = 0; h < hyps; h++) begin
      w_next = (h + 1 < hyps) ? w[h + 1] : 0;
      w_after = (h + 2 < hyps) ? w[h + 2] : 0;
      if (peak < 0 && w[h] > threshold && 4 * w[h] >= w_next && 4 * w[h] >= w_after) begin
        peak = h;
        if (4 * w[h] == w_next || 4 * w[h] == w_after) begin
          quarter_edges++;
        end
      end
      if (peak < 0 && w[h] > threshold) begin
        passed_over++;
      end
    end
    result = '{default: 0};
    if (peak >= 0) begin
      longint w_before;
      longint w_after;
      longint numerator;
      longint denominator;
      longint magnitude;
      longint fraction;
      w_before = (peak > 0) ? w[peak - 1] : 0;
      w_after = (peak < hyps - 1) ? w[peak + 1] : 0;
      numerator = w_after - w_before;
      denominator = 2 * w[peak] - w_before - w_after;
      magnitude = (numerator < 0) ? -numerator : numerator;
      if (denominator <= 0 || magnitude >= denominator) begin
        fraction = (numerator > 0) ? 128 : (numerator < 0) ? -128 : 0;
      end else begin
        fraction = (128 * magnitude) / denominator;
        if (numerator < 0) begin
          fraction = -fraction;
        end
      end
      p0 = longint'(entry_i[2 * peak]) * entry_i[2 * peak] + longint'(entry_q[2 * peak]) * entry_q[2 * peak];
      p1 = longint'(entry_i[2 * peak + 1]) * entry_i[2 * peak + 1] + longint'(entry_q[2 * peak + 1]) * entry_q[2 * peak + 1];
      result.found = 1'b1;
      result.delay = int'((256 * longint'(peak) + fraction) & 64'hffff);
      result.phase0 = cordic_ref(entry_i[2 * peak], entry_q[2 * peak]);
      result.phase1 = cordic_ref(entry_i[2 * peak + 1], entry_q[2 * peak + 1]);
      result.antenna = p1 > p0;
    end
    return result;
  endfunction

  // Profile load through the write port, as the correlator does
  task automatic load_profile(input int hyps);
    for (int entry = 0; entry < 2 * hyps; entry++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = 8'(entry);
      wr_data = {16'(entry_q[entry]), 16'(entry_i[entry])};
    end
    @(negedge clk);
    wr_en = 1'b0;
  endtask

  function automatic int noise(input int level);
    return int'($urandom_range(2 * level)) - level;
  endfunction

  // Profile shapes
  task automatic make_profile(input int hyps, input int shape, input int peak);
    for (int entry = 0; entry < 256; entry++) begin
      entry_i[entry] = noise(300);
      entry_q[entry] = noise(300);
    end
    case (shape)
      0: begin
        // Clear peak with neighbours of random height
        entry_i[2 * peak] = noise(9000);
        entry_q[2 * peak] = 9000 + noise(500);
        entry_i[2 * peak + 1] = -8000 + noise(500);
        entry_q[2 * peak + 1] = noise(8000);
        if (peak > 0) begin
          entry_i[2 * peak - 2] = noise(3000);
          entry_q[2 * peak - 2] = noise(3000);
        end
        if (peak < hyps - 1) begin
          entry_i[2 * peak + 2] = noise(5000);
          entry_q[2 * peak + 2] = noise(5000);
        end
      end
      1: begin
        // Rising edge: the next tap is stronger but less than four times, so the fraction clamps
        entry_i[2 * peak] = 6000;
        entry_q[2 * peak] = 0;
        if (peak < hyps - 1) begin
          entry_i[2 * peak + 2] = 9000;
          entry_q[2 * peak + 2] = -4000;
          entry_i[2 * peak + 3] = 3000;
        end
      end
      2: begin
        // Full-scale entries at the tap, including the most negative code
        entry_i[2 * peak] = -32768;
        entry_q[2 * peak] = -32768;
        entry_i[2 * peak + 1] = -32768;
        entry_q[2 * peak + 1] = -32768;
      end
      3: begin
        // Equal neighbours, numerator zero; one antenna silent
        entry_i[2 * peak] = 7000;
        entry_q[2 * peak] = 7000;
        entry_i[2 * peak + 1] = 0;
        entry_q[2 * peak + 1] = 0;
        if (peak > 0 && peak < hyps - 1) begin
          entry_i[2 * peak - 2] = 1000;
          entry_q[2 * peak - 2] = 0;
          entry_i[2 * peak - 1] = 0;
          entry_q[2 * peak - 1] = 0;
          entry_i[2 * peak + 2] = 0;
          entry_q[2 * peak + 2] = 1000;
          entry_i[2 * peak + 3] = 0;
          entry_q[2 * peak + 3] = 0;
        end
      end
      4: begin
        // The next tap equals the found one, so the numerator equals the denominator
        entry_i[2 * peak] = 5000;
        entry_q[2 * peak] = -3000;
        entry_i[2 * peak + 1] = 100;
        entry_q[2 * peak + 1] = 200;
        if (peak < hyps - 1) begin
          entry_i[2 * peak + 2] = 5000;
          entry_q[2 * peak + 2] = -3000;
          entry_i[2 * peak + 3] = 100;
          entry_q[2 * peak + 3] = 200;
        end
      end
      5: begin
        // Sidelobe: the tap before is above the threshold but under a quarter of the next
        entry_i[2 * peak] = 8000;
        entry_q[2 * peak] = 7000;
        entry_i[2 * peak + 1] = -6000;
        entry_q[2 * peak + 1] = 5000;
        if (peak > 0) begin
          entry_i[2 * peak - 2] = -2500;
          entry_q[2 * peak - 2] = 1500;
          entry_i[2 * peak - 1] = 2000;
          entry_q[2 * peak - 1] = 2000;
        end
        if (peak > 1) begin
          entry_i[2 * peak - 4] = 900;
          entry_q[2 * peak - 4] = -1200;
        end
      end
      6: begin
        // Quarter edge at the next tap: 4 W(h) = W(h + 1), taken; the tap before fails on W(h + 1)
        entry_i[2 * peak] = 3000;
        entry_q[2 * peak] = 4000;
        entry_i[2 * peak + 1] = 0;
        entry_q[2 * peak + 1] = 0;
        if (peak < hyps - 1) begin
          entry_i[2 * peak + 2] = 6000;
          entry_q[2 * peak + 2] = -8000;
          entry_i[2 * peak + 3] = 0;
          entry_q[2 * peak + 3] = 0;
        end
        if (peak > 0) begin
          entry_i[2 * peak - 2] = 1500;
          entry_q[2 * peak - 2] = 2000;
          entry_i[2 * peak - 1] = 0;
          entry_q[2 * peak - 1] = -1;
        end
      end
      7: begin
        // Quarter edge two taps on: 4 W(h) = W(h + 2), taken; the tap before meets W(h) at a
        // quarter and fails on W(h + 1) by one
        entry_i[2 * peak] = 0;
        entry_q[2 * peak] = 0;
        entry_i[2 * peak + 1] = -4000;
        entry_q[2 * peak + 1] = 3000;
        if (peak < hyps - 1) begin
          entry_i[2 * peak + 2] = 5000;
          entry_q[2 * peak + 2] = 1;
          entry_i[2 * peak + 3] = 0;
          entry_q[2 * peak + 3] = 0;
        end
        if (peak < hyps - 2) begin
          entry_i[2 * peak + 4] = 0;
          entry_q[2 * peak + 4] = 0;
          entry_i[2 * peak + 5] = -8000;
          entry_q[2 * peak + 5] = -6000;
        end
        if (peak > 0) begin
          entry_i[2 * peak - 2] = 1500;
          entry_q[2 * peak - 2] = 2000;
          entry_i[2 * peak - 1] = 0;
          entry_q[2 * peak - 1] = 0;
        end
      end
      8: begin
        // Just under the quarter twice: 4 W(h) = W(h + 1) - 1 and 4 W(h + 1) = W(h + 2) - 1
        entry_i[2 * peak] = 3000;
        entry_q[2 * peak] = 4000;
        entry_i[2 * peak + 1] = 0;
        entry_q[2 * peak + 1] = 0;
        if (peak < hyps - 1) begin
          entry_i[2 * peak + 2] = 10000;
          entry_q[2 * peak + 2] = 1;
          entry_i[2 * peak + 3] = 0;
          entry_q[2 * peak + 3] = 0;
        end
        if (peak < hyps - 2) begin
          entry_i[2 * peak + 4] = 0;
          entry_q[2 * peak + 4] = 20000;
          entry_i[2 * peak + 5] = 2;
          entry_q[2 * peak + 5] = 1;
        end
        if (peak < hyps - 3) begin
          entry_i[2 * peak + 6] = 0;
          entry_q[2 * peak + 6] = 0;
          entry_i[2 * peak + 7] = 0;
          entry_q[2 * peak + 7] = 0;
        end
      end
      default: begin
        // Noise only
      end
    endcase
  endtask

  // One detection: done pulse, release and result
  longint worst_release = 0;
  longint worst_result = 0;
  int     detections = 0;

  task automatic run(input int hyps, input int factor, input int tag, input int ready_delay);
    detection_t expect_result;
    longint     start;
    longint     released;
    int         guard;
    bit         seen_release;
    expect_result = detect_ref(hyps, factor);
    load_profile(hyps);
    @(negedge clk);
    prof_hyps = 8'(hyps);
    prof_peer = 7'(tag * 5);
    prof_tag = 4'(tag);
    prof_rx_time = 32'(tag * 1001);
    prof_tx_time = 32'(tag * 2002);
    prof_turnaround = 32'(tag * 3003);
    cfg_factor = 8'(factor);
    prof_done_pulse = 1'b1;
    start = cycle;
    @(negedge clk);
    prof_done_pulse = 1'b0;
    det_ready = (ready_delay == 0);
    seen_release = 1'b0;
    released = 0;
    guard = 0;
    while (!det_valid && guard < 5000) begin
      if (prof_release_pulse) begin
        seen_release = 1'b1;
        released = cycle;
      end
      @(negedge clk);
      guard++;
    end
    if (prof_release_pulse) begin
      seen_release = 1'b1;
      released = cycle;
    end
    if (!det_valid) begin
      $display("ERROR: tag %0d gave no detection", tag);
      errors++;
      return;
    end
    if (!seen_release) begin
      $display("ERROR: tag %0d: detection without a release", tag);
      errors++;
    end
    if (released - start > worst_release) begin
      worst_release = released - start;
    end
    if (cycle - start > worst_result) begin
      worst_result = cycle - start;
    end
    // The factor is taken at the start, so changes after it have no effect
    cfg_factor = 8'($urandom);
    repeat (ready_delay) @(negedge clk);
    det_ready = 1'b1;
    if (det_found != expect_result.found || det_delay != 16'(expect_result.delay) ||
        det_phase0 != 16'(expect_result.phase0) || det_phase1 != 16'(expect_result.phase1) ||
        det_antenna != expect_result.antenna) begin
      $display("ERROR: tag %0d H %0d factor %0d: found %0d delay %0d phases %0d %0d antenna %0d, expected %0d %0d %0d %0d %0d",
               tag, hyps, factor, det_found, $signed(det_delay), det_phase0, det_phase1, det_antenna,
               expect_result.found, $signed(16'(expect_result.delay)), expect_result.phase0,
               expect_result.phase1, expect_result.antenna);
      errors++;
    end
    if (det_peer != 7'(tag * 5) || det_tag != 4'(tag) || det_rx_time != 32'(tag * 1001) ||
        det_tx_time != 32'(tag * 2002) || det_turnaround != 32'(tag * 3003)) begin
      $display("ERROR: tag %0d: descriptor fields wrong", tag);
      errors++;
    end
    @(negedge clk);
    if (det_valid) begin
      $display("ERROR: tag %0d: detection not taken", tag);
      errors++;
    end
    detections++;
  endtask

  // Reads stay inside the held profile
  bit profile_held = 1'b0;

  always @(posedge clk) begin
    if (prof_done_pulse) begin
      profile_held <= 1'b1;
    end
    if (prof_release_pulse) begin
      profile_held <= 1'b0;
    end
    if (prof_rd_en && !profile_held) begin
      $display("ERROR cycle %0d: profile read outside the held window", cycle);
      errors++;
    end
    if (prof_rd_en && prof_rd_addr >= 2 * prof_hyps) begin
      $display("ERROR cycle %0d: read of entry %0d beyond 2H", cycle, prof_rd_addr);
      errors++;
    end
  end

  // Work gate closed while a result waits in REPORT, and open for at most 816 cycles per detection
  int     work_edges = 0;
  int     edges_before = 0;
  bit     was_report = 1'b0;
  int     report_edges = 0;
  int     waiting_cycles = 0;
  int     start_edges = 0;
  int     worst_detect = 0;
  bit     detecting = 1'b0;

  always @(posedge dut.work_clk) begin
    work_edges++;
  end

  always @(negedge clk) begin
    if (was_report && work_edges != edges_before) begin
      report_edges++;
    end
    if (dut.state_q == dut.REPORT && !det_ready) begin
      waiting_cycles++;
    end
    was_report = dut.state_q == dut.REPORT;
    edges_before = work_edges;
    if (dut.start) begin
      detecting = 1'b1;
      start_edges = work_edges;
    end
    if (detecting && dut.state_q == dut.REPORT) begin
      detecting = 1'b0;
      if (work_edges - start_edges > worst_detect) begin
        worst_detect = work_edges - start_edges;
      end
    end
  end

  // CORDIC sweep against the formula
  int sweep_expected [$];
  int sweep_checked = 0;

  always @(posedge clk) begin
    if (sweep_out_valid) begin
      int expected_phase;
      expected_phase = sweep_expected[0];
      sweep_expected.delete(0);
      if (sweep_phase != 16'(expected_phase)) begin
        $display("ERROR: CORDIC gave %0d, expected %0d", sweep_phase, expected_phase);
        errors++;
      end
      sweep_checked++;
    end
  end

  task automatic sweep_one(input int i_value, input int q_value);
    @(negedge clk);
    sweep_valid = 1'b1;
    sweep_i = 16'(i_value);
    sweep_q = 16'(q_value);
    sweep_expected.push_back(cordic_ref(i_value, q_value));
  endtask

  int tag = 0;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // CORDIC: corners, then random vectors back to back
    begin
      static int corners [10][2] = '{'{0, 0}, '{-32768, 0}, '{0, -32768}, '{-32768, -32768}, '{32767, 0},
                                     '{-1, 0}, '{0, 1}, '{0, -1}, '{32767, 32767}, '{-32768, 32767}};
      for (int n = 0; n < 10; n++) begin
        sweep_one(corners[n][0], corners[n][1]);
      end
      for (int a = 0; a < 8; a++) begin
        for (int b = 0; b < 8; b++) begin
          static int levels [8] = '{-32768, -32767, -16384, -1, 0, 1, 16384, 32767};
          sweep_one(levels[a], levels[b]);
        end
      end
      for (int n = 0; n < 1024; n++) begin
        sweep_one($rtoi(32767.0 * $cos(6.283185307179586 * n / 1024.0)),
                  $rtoi(32767.0 * $sin(6.283185307179586 * n / 1024.0)));
      end
      for (int n = 0; n < 1000; n++) begin
        sweep_one((($urandom_range(1) == 1) ? 30000 : -32768) + int'($urandom_range(2767)),
                  (($urandom_range(1) == 1) ? 30000 : -32768) + int'($urandom_range(2767)));
      end
      for (int n = 0; n < 3000; n++) begin
        sweep_one(int'($urandom_range(65535)) - 32768, int'($urandom_range(65535)) - 32768);
      end
      @(negedge clk);
      sweep_valid = 1'b0;
      repeat (20) @(negedge clk);
    end

    // An empty profile has no path
    run(128, 64, tag++, 0);

    // Detections of every shape, the tap at both ends and inside
    for (int shape = 0; shape < 9; shape++) begin
      make_profile(128, shape, 0);
      run(128, 64, tag++, 0);
      make_profile(128, shape, 127);
      run(128, 64, tag++, 0);
      make_profile(128, shape, 1 + int'($urandom_range(125)));
      run(128, 64, tag++, 0);
      make_profile(37, shape, int'($urandom_range(36)));
      run(37, 40, tag++, 3);
      make_profile(2, shape, int'($urandom_range(1)));
      run(2, 20, tag++, 0);
    end

    // W(-1) is 0 for a tap found at 0, also after a detection that stopped early with a strong tap two on
    make_profile(128, 0, 10);
    entry_i[24] = entry_i[20];
    entry_q[24] = entry_q[20];
    entry_i[25] = entry_i[21];
    entry_q[25] = entry_q[21];
    run(128, 64, tag++, 0);
    make_profile(128, 0, 0);
    run(128, 64, tag++, 0);

    // W(h) is 0 from H on: taps H and H + 1 of a longer profile stay full scale in the memory
    for (int last = 1; last <= 2; last++) begin
      for (int entry = 0; entry < 256; entry++) begin
        entry_i[entry] = 32767;
        entry_q[entry] = -32768;
      end
      run(128, 64, tag++, 0);
      make_profile(40, 0, 40 - last);
      run(40, 64, tag++, 0);
    end

    // One hypothesis, factor 0, and noise only with a high factor
    make_profile(1, 0, 0);
    run(1, 0, tag++, 0);
    make_profile(128, 9, 0);
    run(128, 0, tag++, 0);
    make_profile(128, 9, 0);
    run(128, 255, tag++, 10);
    make_profile(100, 9, 0);
    run(100, 255, tag++, 0);

    // Random profiles and factors
    for (int n = 0; n < 40; n++) begin
      int hyps;
      hyps = 1 + int'($urandom_range(127));
      make_profile(hyps, int'($urandom_range(9)), int'($urandom_range(hyps - 1)));
      run(hyps, int'($urandom_range(255)), tag++, int'($urandom_range(1)) * 5);
    end

    // Longest detection: a tap found at 126 of 128 is read with both neighbours
    make_profile(128, 2, 126);
    run(128, 64, tag++, 20);

    // A second profile is done while the first detection still waits to be taken
    begin
      detection_t first;
      detection_t second;
      make_profile(64, 0, 20);
      first = detect_ref(64, 64);
      load_profile(64);
      @(negedge clk);
      det_ready = 1'b0;
      prof_hyps = 8'd64;
      prof_tag = 4'd1;
      cfg_factor = 8'd64;
      prof_done_pulse = 1'b1;
      @(negedge clk);
      prof_done_pulse = 1'b0;
      while (!prof_release_pulse) begin
        @(negedge clk);
      end
      make_profile(50, 0, 30);
      second = detect_ref(50, 100);
      load_profile(50);
      @(negedge clk);
      prof_hyps = 8'd50;
      prof_tag = 4'd2;
      cfg_factor = 8'd100;
      prof_done_pulse = 1'b1;
      @(negedge clk);
      prof_done_pulse = 1'b0;
      repeat (300) @(negedge clk);
      if (!det_valid || det_tag != 4'd1 || det_delay != 16'(first.delay) || det_phase0 != 16'(first.phase0)) begin
        $display("ERROR: held detection lost or changed");
        errors++;
      end
      det_ready = 1'b1;
      @(negedge clk);
      while (!det_valid) begin
        @(negedge clk);
      end
      if (det_tag != 4'd2 || det_delay != 16'(second.delay) || det_phase0 != 16'(second.phase0) ||
          det_phase1 != 16'(second.phase1) || det_antenna != second.antenna) begin
        $display("ERROR: detection after the held one is wrong");
        errors++;
      end
      @(negedge clk);
      detections += 2;
    end

    $display("CORDIC vectors checked: %0d, detections checked: %0d", sweep_checked, detections);
    $display("taps above the threshold passed over by the quarter test: %0d, first paths at a quarter exactly: %0d",
             passed_over, quarter_edges);
    if (passed_over < 10 || quarter_edges < 6) begin
      $display("ERROR: thin coverage of the quarter test");
      errors++;
    end
    $display("worst cycles from done to release: %0d, to detection: %0d", worst_release, worst_result);
    $display("work gate open for at most %0d cycles per detection, %0d cycles waiting in REPORT with det_ready low",
             worst_detect, waiting_cycles);
    if (report_edges != 0 || waiting_cycles == 0) begin
      $display("ERROR: work clock edges in REPORT: %0d, waiting cycles: %0d", report_edges, waiting_cycles);
      errors++;
    end
    if (worst_detect > 816) begin
      $display("ERROR: work gate open for %0d cycles in one detection", worst_detect);
      errors++;
    end
    if (sweep_checked != 5098) begin
      $display("ERROR: %0d CORDIC results", sweep_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
