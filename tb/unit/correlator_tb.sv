// Unit bench of the correlator and its lanes against a direct computation of the profile
module correlator_tb #(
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
  logic [31:0] occ_rx_time = '0;
  logic [31:0] occ_tx_time = '0;
  logic [31:0] occ_turnaround = '0;
  logic        bank_release_pulse;
  logic        bank_release_id;
  logic        est_rd_en;
  logic        est_rd_bank;
  logic [9:0]  est_rd_addr;
  logic [63:0] est_rd_data;
  logic [4:0]  cfg_shift = 5'd18;
  logic [19:0] cfg_hyp_step = 20'd1285;
  logic [19:0] cfg_hyp_base = 20'd0;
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
  logic        prof_release_pulse = 1'b0;
  logic        ev_profile_wait;

  correlator #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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
  end

  // Occasions offered and their expected profiles
  typedef struct {
    int         hyps;
    int         shift;
    int         step;
    int         base;
    logic [6:0] peer;
    logic [3:0] tag;
    int         rx_time;
  } occasion_t;

  occasion_t offered [$];
  int        expected [$][256];

  int table_value [256];

  initial begin
    for (int j = 0; j < 256; j++) begin
      table_value[j] = $rtoi(2047.0 * $cos(2.0 * 3.14159265358979323846 * (j + 0.5) / 1024.0) + 0.5);
    end
  end

  function automatic int saturate(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // Profile of one occasion, straight from the formulas
  task automatic reference(input occasion_t occ, input int bank, output int profile [256]);
    for (int entry = 0; entry < 256; entry++) begin
      profile[entry] = 0;
    end
    for (int h = 0; h < occ.hyps; h++) begin
      longint step;
      step = (longint'(occ.base) + longint'(h) * occ.step) % 1048576;
      for (int antenna = 0; antenna < 2; antenna++) begin
        longint acc_i;
        longint acc_q;
        longint round_i;
        longint round_q;
        acc_i = 0;
        acc_q = 0;
        for (int k = 0; k < 816; k++) begin
          longint theta;
          int index;
          int quadrant;
          int fine;
          int cos_value;
          int sin_value;
          longint ei;
          longint eq;
          theta = ((longint'(2 * k - 815) * step) % 2097152 + 2097152) % 2097152;
          index = int'(theta >> 11);
          quadrant = index >> 8;
          fine = index % 256;
          case (quadrant)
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
        round_i = (acc_i + (occ.shift > 0 ? (64'sd1 <<< (occ.shift - 1)) : 0)) >>> occ.shift;
        round_q = (acc_q + (occ.shift > 0 ? (64'sd1 <<< (occ.shift - 1)) : 0)) >>> occ.shift;
        profile[2 * h + antenna] = (saturate(round_q) << 16) | (saturate(round_i) & 32'hffff);
      end
    end
  endtask

  // Offer one occasion as the descrambler does
  int estimate_range = 4096;

  task automatic offer(input occasion_t occ);
    int bank;
    int profile [256];
    while (bank_busy[0] && bank_busy[1]) begin
      @(posedge clk);
    end
    bank = bank_busy[0] ? 1 : 0;
    for (int k = 0; k < 816; k++) begin
      for (int part = 0; part < 4; part++) begin
        int value;
        value = $urandom_range(2 * estimate_range) - estimate_range;
        if ($urandom_range(50) == 0) begin
          value = ($urandom_range(1) == 0) ? -estimate_range : estimate_range;
        end
        bank_word[bank][k][16 * part +: 16] = 16'(value);
      end
    end
    reference(occ, bank, profile);
    offered.push_back(occ);
    expected.push_back(profile);
    bank_busy[bank] = 1'b1;
    @(negedge clk);
    occ_bank = 1'(bank);
    occ_peer = occ.peer;
    occ_tag = occ.tag;
    occ_hyps = 8'(occ.hyps);
    occ_rx_time = occ.rx_time;
    occ_tx_time = ~occ.rx_time;
    occ_turnaround = occ.rx_time + 7;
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
    // Configuration changes after the handoff apply to the next occasion only
    cfg_shift = 5'($urandom);
    cfg_hyp_step = 20'($urandom);
    cfg_hyp_base = 20'($urandom);
  endtask

  always @(posedge clk) begin
    if (bank_release_pulse) begin
      bank_busy[bank_release_id] = 1'b0;
    end
  end

  // Profile memory and the detector's side of the handoff
  int  profile_memory [256];
  int  written [256];
  int  release_delay = 300;
  bit  profile_held = 1'b0;
  int  occasions_done = 0;
  int  waits = 0;
  int  entries_checked = 0;

  always @(posedge clk) begin
    if (prof_wr_en) begin
      if (profile_held) begin
        $display("ERROR cycle %0d: profile write to %0d while the detector holds the profile", cycle, prof_wr_addr);
        errors++;
      end
      profile_memory[prof_wr_addr] = prof_wr_data;
      written[prof_wr_addr]++;
    end
    if (ev_profile_wait) begin
      waits++;
    end
  end

  always @(posedge clk) begin
    if (prof_done_pulse) begin
      occasion_t occ;
      int profile [256];
      if (offered.size() == 0) begin
        $display("ERROR cycle %0d: profile done with no occasion outstanding", cycle);
        errors++;
      end else begin
        occ = offered[0];
        profile = expected[0];
        offered.delete(0);
        expected.delete(0);
        if (prof_peer != occ.peer || prof_tag != occ.tag || prof_hyps != 8'(occ.hyps) ||
            prof_rx_time != occ.rx_time || prof_tx_time != ~occ.rx_time || prof_turnaround != occ.rx_time + 7) begin
          $display("ERROR cycle %0d: descriptor of tag %0d wrong", cycle, occ.tag);
          errors++;
        end
        for (int entry = 0; entry < 256; entry++) begin
          int count;
          count = (entry < 2 * occ.hyps) ? 1 : 0;
          if (written[entry] != count) begin
            $display("ERROR cycle %0d: tag %0d entry %0d written %0d times", cycle, occ.tag, entry, written[entry]);
            errors++;
          end else if (count == 1 && profile_memory[entry] != profile[entry]) begin
            $display("ERROR cycle %0d: tag %0d entry %0d is %08x, expected %08x", cycle, occ.tag, entry,
                     profile_memory[entry], profile[entry]);
            errors++;
          end
          entries_checked += count;
          written[entry] = 0;
        end
        occasions_done++;
      end
      profile_held = 1'b1;
      fork
        begin
          repeat (release_delay) @(posedge clk);
          profile_held = 1'b0;
          prof_release_pulse <= 1'b1;
          @(posedge clk);
          prof_release_pulse <= 1'b0;
        end
      join_none
    end
  end

  // Read activity
  longint first_read = -1;
  longint last_read = 0;
  longint reads = 0;
  int     pass_starts = 0;
  longint late_last_read = 0;
  longint late_first_read = 0;

  always @(posedge clk) begin
    if (est_rd_en) begin
      if (first_read < 0) begin
        first_read = cycle;
      end
      if (est_rd_addr == 10'd0) begin
        pass_starts++;
        if (cycle - last_read > 1) begin
          late_first_read = cycle;
          late_last_read = last_read;
        end
      end
      last_read = cycle;
      reads++;
    end
  end

  task automatic wait_done(input int count);
    int guard;
    guard = 0;
    while (occasions_done < count && guard < 2000000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000000) begin
      $display("ERROR: timeout waiting for occasion %0d", count);
      errors++;
    end
  endtask

  function automatic occasion_t make(input int hyps, input int shift, input int tag);
    occasion_t occ;
    occ.hyps = hyps;
    occ.shift = shift;
    occ.step = int'($urandom_range(1048575));
    occ.base = int'($urandom_range(1048575));
    occ.peer = 7'($urandom);
    occ.tag = 4'(tag);
    occ.rx_time = int'($urandom);
    return occ;
  endfunction

  function automatic int passes(input int hyps);
    return (hyps + LANES - 1) / LANES;
  endfunction

  int tag = 0;

  initial begin
    longint span;
    longint expected_reads;
    bank_busy[0] = 1'b0;
    bank_busy[1] = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Sustained full occasions: passes and occasions abut, no waits
    expected_reads = 0;
    for (int n = 0; n < 3; n++) begin
      occasion_t occ;
      occ = make(128, 18, tag++);
      if (n == 1) begin
        occ.step = 1285;
        occ.base = 0;
      end
      offer(occ);
      expected_reads += 2 * 816 * passes(128);
    end
    wait_done(3);
    span = last_read - first_read + 1;
    $display("sustained: %0d reads in %0d cycles, %0d cycles per occasion", reads, span, span / 3);
    if (span != expected_reads || reads != expected_reads) begin
      $display("ERROR: sustained run took %0d cycles for %0d reads, expected %0d", span, reads, expected_reads);
      errors++;
    end
    if (waits != 0) begin
      $display("ERROR: %0d profile waits in the sustained run", waits);
      errors++;
    end

    // Hypothesis counts that are no multiple of the lane count, shifts at the ends
    begin
      static int counts [8] = '{1, 5, LANES, LANES + 1, 37, 100, 127, 2 * LANES - 1};
      static int shifts [8] = '{0, 1, 31, 12, 18, 3, 24, 0};
      for (int n = 0; n < 8; n++) begin
        offer(make(counts[n], shifts[n], tag++));
      end
      wait_done(11);
    end

    // Estimates at the limit of the lanes' 14 bits with small shifts saturate
    estimate_range = 8191;
    for (int n = 0; n < 3; n++) begin
      offer(make(2 * LANES + 3, n * 5, tag++));
    end
    wait_done(14);
    estimate_range = 4096;

    // A slow detector makes the first write of each occasion wait
    release_delay = 2500;
    waits = 0;
    for (int n = 0; n < 3; n++) begin
      offer(make(3 * LANES, 18, tag++));
    end
    wait_done(17);
    repeat (release_delay + 100) @(posedge clk);
    if (waits != 2) begin
      $display("ERROR: %0d profile waits counted, expected 2", waits);
      errors++;
    end

    // An occasion that arrives while the correlator is idle
    release_delay = 50;
    repeat (3000) @(posedge clk);
    offer(make(LANES + 2, 10, tag++));
    wait_done(18);
    repeat (200) @(posedge clk);

    // An occasion offered during the last reads of the previous one follows after a short gap
    begin
      int     starts;
      longint gap;
      starts = pass_starts;
      offer(make(LANES, 12, tag++));
      while (pass_starts < starts + 2 || est_rd_addr != 10'd808) begin
        @(posedge clk);
      end
      offer(make(LANES + 1, 12, tag++));
      wait_done(20);
      gap = late_first_read - late_last_read - 1;
      $display("late offer: %0d idle cycles between the occasions", gap);
      if (gap <= 0 || gap > 2 * LANES + 8) begin
        $display("ERROR: late offer left %0d idle cycles", gap);
        errors++;
      end
    end

    // A reset in mid-occasion drops it; the next occasions run as usual
    offer(make(3 * LANES, 18, tag++));
    repeat (2500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    offered.delete();
    expected.delete();
    bank_busy[0] = 1'b0;
    bank_busy[1] = 1'b0;
    occ_valid = 1'b0;
    for (int entry = 0; entry < 256; entry++) begin
      written[entry] = 0;
    end
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    offer(make(2 * LANES, 18, tag++));
    offer(make(128, 18, tag++));
    wait_done(22);
    repeat (200) @(posedge clk);

    $display("occasions checked: %0d, entries checked: %0d", occasions_done, entries_checked);
    if (occasions_done != 22) begin
      $display("ERROR: %0d occasions done, expected 22", occasions_done);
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
