// Unit bench of the delay profile between its writer and its reader
//
// The correlator fills the profile and the first-path detector reads it, so
// the bench checks the handoff with the real timing of both sides: no read
// meets a write (the profile's own assertion), every detection matches the
// formulas applied to the expected profile, and full occasions follow each
// other without a profile wait.
module delay_profile_tb #(
  parameter int LANES = 8
);

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        occ_valid = 1'b0;
  logic        occ_ready;
  logic        occ_bank = 1'b0;
  logic [6:0]  occ_peer = '0;
  logic [3:0]  occ_tag = '0;
  logic [7:0]  occ_hyps = '0;
  logic        bank_release_pulse;
  logic        bank_release_id;
  logic        est_rd_en;
  logic        est_rd_bank;
  logic [9:0]  est_rd_addr;
  logic [63:0] est_rd_data;
  logic [4:0]  cfg_shift = 5'd18;
  logic [19:0] cfg_hyp_step = 20'd1285;
  logic [19:0] cfg_hyp_base = 20'd0;
  logic [7:0]  cfg_factor = 8'h40;
  logic        prof_wr_en;
  logic [7:0]  prof_wr_addr;
  logic [31:0] prof_wr_data;
  logic        prof_rd_en;
  logic [7:0]  prof_rd_addr;
  logic [31:0] prof_rd_data;
  logic        prof_done_pulse;
  logic [6:0]  prof_peer;
  logic [3:0]  prof_tag;
  logic [7:0]  prof_hyps;
  logic [31:0] prof_rx_time;
  logic [31:0] prof_tx_time;
  logic [31:0] prof_turnaround;
  logic        prof_release_pulse;
  logic        ev_profile_wait;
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

  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .occ_valid          (occ_valid),
    .occ_ready          (occ_ready),
    .occ_bank           (occ_bank),
    .occ_peer           (occ_peer),
    .occ_tag            (occ_tag),
    .occ_hyps           (occ_hyps),
    .occ_rx_time        (32'd0),
    .occ_tx_time        (32'd0),
    .occ_turnaround     (32'd0),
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

  delay_profile u_profile (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .wr_en   (prof_wr_en),
    .wr_addr (prof_wr_addr),
    .wr_data (prof_wr_data),
    .rd_en   (prof_rd_en),
    .rd_addr (prof_rd_addr),
    .rd_data (prof_rd_data)
  );

  first_path u_detector (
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

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Estimate banks, two-cycle read
  logic [63:0] bank_word [2][816];
  logic [63:0] read_stage;
  logic        bank_busy [2];

  always @(posedge clk) begin
    if (est_rd_en) begin
      read_stage <= bank_word[est_rd_bank][est_rd_addr];
    end
    est_rd_data <= read_stage;
    if (bank_release_pulse) begin
      bank_busy[bank_release_id] = 1'b0;
    end
  end

  // Reference: profile from the lane formulas, detection from the detector formulas
  int table_value [256];

  initial begin
    for (int j = 0; j < 256; j++) begin
      table_value[j] = $rtoi(2047.0 * $cos(2.0 * 3.14159265358979323846 * (j + 0.5) / 1024.0) + 0.5);
    end
  end

  function automatic longint saturate(input longint value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  localparam int ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                652, 326, 163, 81, 41, 20, 10, 5};

  function automatic int cordic_ref(input longint i_in, input longint q_in);
    longint x;
    longint y;
    longint z;
    if (i_in == 0 && q_in == 0) begin
      return 0;
    end
    x = (i_in < 0) ? -i_in : i_in;
    y = (i_in < 0) ? -q_in : q_in;
    z = (i_in < 0) ? 524288 : 0;
    for (int i = 0; i < 16; i++) begin
      longint x_next;
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = (z + longint'(ANGLE[i])) & 64'hfffff;
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = (z - longint'(ANGLE[i])) & 64'hfffff;
      end
      x = x_next;
    end
    return int'(((z + 8) >> 4) & 64'hffff);
  endfunction

  typedef struct {
    int      hyps;
    int      shift;
    int      step;
    int      base;
    int      tag;
    int      factor;
    longint  entry_i [256];
    longint  entry_q [256];
  } occasion_t;

  occasion_t offered [$];

  task automatic reference_profile(inout occasion_t occ, input int bank);
    for (int h = 0; h < occ.hyps; h++) begin
      longint step;
      step = (longint'(occ.base) + longint'(h) * occ.step) % 1048576;
      for (int antenna = 0; antenna < 2; antenna++) begin
        longint acc_i;
        longint acc_q;
        longint half;
        acc_i = 0;
        acc_q = 0;
        for (int k = 0; k < 816; k++) begin
          longint theta;
          int index;
          int fine;
          int cos_value;
          int sin_value;
          longint ei;
          longint eq;
          theta = ((longint'(2 * k - 815) * step) % 2097152 + 2097152) % 2097152;
          index = int'(theta >> 11);
          fine = index % 256;
          case (index >> 8)
            0: begin
              cos_value = table_value[fine];
              sin_value = table_value[255 - fine];
            end
            1: begin
              cos_value = -table_value[255 - fine];
              sin_value = table_value[fine];
            end
            2: begin
              cos_value = -table_value[fine];
              sin_value = -table_value[255 - fine];
            end
            default: begin
              cos_value = table_value[255 - fine];
              sin_value = -table_value[fine];
            end
          endcase
          ei = longint'($signed(bank_word[bank][k][32 * antenna +: 16]));
          eq = longint'($signed(bank_word[bank][k][32 * antenna + 16 +: 16]));
          acc_i += ei * cos_value - eq * sin_value;
          acc_q += ei * sin_value + eq * cos_value;
        end
        half = (occ.shift > 0) ? (64'sd1 <<< (occ.shift - 1)) : 0;
        occ.entry_i[2 * h + antenna] = saturate((acc_i + half) >>> occ.shift);
        occ.entry_q[2 * h + antenna] = saturate((acc_q + half) >>> occ.shift);
      end
    end
  endtask

  typedef struct {
    bit found;
    int delay;
    int phase0;
    int phase1;
    bit antenna;
  } detection_t;

  function automatic detection_t reference_detection(input occasion_t occ);
    detection_t result;
    longint w [128];
    longint power [256];
    longint sum;
    longint threshold;
    longint w_next;
    longint w_after;
    int     peak;
    sum = 0;
    for (int entry = 0; entry < 2 * occ.hyps; entry++) begin
      power[entry] = occ.entry_i[entry] * occ.entry_i[entry] + occ.entry_q[entry] * occ.entry_q[entry];
    end
    for (int h = 0; h < occ.hyps; h++) begin
      w[h] = power[2 * h] + power[2 * h + 1];
      sum += w[h];
    end
    threshold = ((sum / longint'(occ.hyps)) * occ.factor) >> 4;
    // first tap above the threshold and at least a quarter of each of the next two, W(h) = 0 from H on
    peak = -1;
    for (int h = occ.hyps - 1; h >= 0; h--) begin
      w_next = (h + 1 < occ.hyps) ? w[h + 1] : 0;
      w_after = (h + 2 < occ.hyps) ? w[h + 2] : 0;
      if (w[h] > threshold && 4 * w[h] >= w_next && 4 * w[h] >= w_after) begin
        peak = h;
      end
    end
    result = '{default: 0};
    if (peak >= 0) begin
      longint left;
      longint right;
      longint numerator;
      longint denominator;
      longint magnitude;
      longint fraction;
      left = (peak > 0) ? w[peak - 1] : 0;
      right = (peak < occ.hyps - 1) ? w[peak + 1] : 0;
      numerator = right - left;
      denominator = 2 * w[peak] - left - right;
      magnitude = (numerator < 0) ? -numerator : numerator;
      if (denominator <= 0 || magnitude >= denominator) begin
        fraction = (numerator > 0) ? 128 : (numerator < 0) ? -128 : 0;
      end else begin
        fraction = (128 * magnitude) / denominator;
        fraction = (numerator < 0) ? -fraction : fraction;
      end
      result.found = 1'b1;
      result.delay = int'((256 * longint'(peak) + fraction) & 64'hffff);
      result.phase0 = cordic_ref(occ.entry_i[2 * peak], occ.entry_q[2 * peak]);
      result.phase1 = cordic_ref(occ.entry_i[2 * peak + 1], occ.entry_q[2 * peak + 1]);
      result.antenna = power[2 * peak + 1] > power[2 * peak];
    end
    return result;
  endfunction

  // An occasion with one strong path at a chosen hypothesis over noise
  task automatic offer(input int hyps, input int path, input int factor);
    occasion_t occ;
    int bank;
    occ.hyps = hyps;
    occ.shift = 18;
    occ.step = 1285;
    occ.base = int'($urandom_range(1048575));
    occ.tag = int'(offered.size() + $urandom_range(3)) % 16;
    occ.factor = factor;
    while (bank_busy[0] && bank_busy[1]) begin
      @(negedge clk);
    end
    bank = bank_busy[0] ? 1 : 0;
    for (int k = 0; k < 816; k++) begin
      longint step;
      real angle;
      step = (longint'(occ.base) + longint'(path) * occ.step) % 1048576;
      angle = 6.283185307179586 * real'(((longint'(2 * k - 815) * step) % 2097152 + 2097152) % 2097152) / 2097152.0;
      for (int antenna = 0; antenna < 2; antenna++) begin
        int value_i;
        int value_q;
        value_i = $rtoi(1500.0 * $cos(angle + antenna)) + int'($urandom_range(1200)) - 600;
        value_q = $rtoi(-1500.0 * $sin(angle + antenna)) + int'($urandom_range(1200)) - 600;
        bank_word[bank][k][32 * antenna +: 16] = 16'(value_i);
        bank_word[bank][k][32 * antenna + 16 +: 16] = 16'(value_q);
      end
    end
    reference_profile(occ, bank);
    offered.push_back(occ);
    bank_busy[bank] = 1'b1;
    @(negedge clk);
    occ_bank = 1'(bank);
    occ_tag = 4'(occ.tag);
    occ_peer = 7'(offered.size());
    occ_hyps = 8'(hyps);
    cfg_shift = 5'(occ.shift);
    cfg_hyp_step = 20'(occ.step);
    cfg_hyp_base = 20'(occ.base);
    occ_valid = 1'b1;
    @(negedge clk);
    while (!occ_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    occ_valid = 1'b0;
  endtask

  // Detections in occasion order; the factor follows the occasion being detected
  int     detections = 0;
  int     found = 0;
  int     waits = 0;
  int     ready_delay = 0;
  longint done_cycle = 0;
  longint worst_release = 0;

  always @(negedge clk) begin
    if (offered.size() > 0) begin
      cfg_factor = 8'(offered[0].factor);
    end
  end

  always @(posedge clk) begin
    if (prof_done_pulse) begin
      done_cycle = cycle;
    end
    if (prof_release_pulse && cycle - done_cycle > worst_release) begin
      worst_release = cycle - done_cycle;
    end
    if (ev_profile_wait) begin
      waits++;
    end
  end

  initial begin
    forever begin
      detection_t expect_result;
      @(negedge clk);
      if (det_valid) begin
        expect_result = reference_detection(offered[0]);
        if (det_tag != 4'(offered[0].tag) || det_found != expect_result.found ||
            det_delay != 16'(expect_result.delay) || det_phase0 != 16'(expect_result.phase0) ||
            det_phase1 != 16'(expect_result.phase1) || det_antenna != expect_result.antenna) begin
          $display("ERROR cycle %0d: tag %0d found %0d delay %0d phases %0d %0d antenna %0d, expected %0d %0d %0d %0d %0d",
                   cycle, det_tag, det_found, $signed(det_delay), det_phase0, det_phase1, det_antenna,
                   expect_result.found, $signed(16'(expect_result.delay)), expect_result.phase0,
                   expect_result.phase1, expect_result.antenna);
          errors++;
        end
        found += int'(det_found);
        detections++;
        offered.delete(0);
        if (ready_delay > 0) begin
          det_ready = 1'b0;
          repeat (ready_delay) @(negedge clk);
        end
        det_ready = 1'b1;
        @(negedge clk);
      end
    end
  end

  task automatic wait_detections(input int count);
    int guard;
    guard = 0;
    while (detections < count && guard < 3000000) begin
      @(negedge clk);
      guard++;
    end
    if (detections < count) begin
      $display("ERROR: timeout waiting for detection %0d", count);
      errors++;
    end
  endtask

  initial begin
    bank_busy[0] = 1'b0;
    bank_busy[1] = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Full occasions back to back: no profile wait
    for (int n = 0; n < 4; n++) begin
      offer(128, 5 + 30 * n, 64);
    end
    wait_detections(4);
    if (waits != 0) begin
      $display("ERROR: %0d profile waits with full occasions", waits);
      errors++;
    end

    // Short occasions, paths at the ends, and no path at all
    offer(LANES + 3, 0, 48);
    offer(2 * LANES, 2 * LANES - 1, 32);
    offer(37, 36, 20);
    offer(60, 20, 255);
    offer(1, 0, 16);
    wait_detections(9);

    // A slow Kalman side holds the detector, so the correlator waits
    ready_delay = 5000;
    waits = 0;
    for (int n = 0; n < 3; n++) begin
      offer(2 * LANES, 3 + n, 64);
    end
    wait_detections(12);
    if (waits == 0) begin
      $display("ERROR: no profile wait behind a slow detector");
      errors++;
    end
    repeat (2000) @(negedge clk);

    $display("detections checked: %0d, with a path: %0d, worst cycles from done to release: %0d, waits in the slow run: %0d",
             detections, found, worst_release, waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
