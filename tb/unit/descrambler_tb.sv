// Unit bench of the descrambler and the estimate buffer
module descrambler_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        cfg_enable = 1'b1;
  logic        desc_valid = 1'b0;
  logic        desc_pop;
  logic [6:0]  desc_peer = '0;
  logic [3:0]  desc_tag = '0;
  logic [7:0]  desc_hyps = '0;
  logic [30:0] desc_seed = '0;
  logic [31:0] desc_rx_time = '0;
  logic [31:0] desc_tx_time = '0;
  logic [31:0] desc_turnaround = '0;
  logic        est_wr_en;
  logic        est_wr_bank;
  logic [9:0]  est_wr_addr;
  logic [63:0] est_wr_data;
  logic        occ_valid;
  logic        occ_ready = 1'b0;
  logic        occ_bank;
  logic [6:0]  occ_peer;
  logic [3:0]  occ_tag;
  logic [7:0]  occ_hyps;
  logic [31:0] occ_rx_time;
  logic [31:0] occ_tx_time;
  logic [31:0] occ_turnaround;
  logic        bank_release_pulse = 1'b0;
  logic        bank_release_id = 1'b0;
  logic        ev_occ_no_desc;
  logic        ev_occ_tag_mismatch;
  logic        ev_occ_truncated;
  logic        ev_occ_reset;
  logic        ev_desc_dropped;
  logic        ev_re_dropped;
  logic        rd_en = 1'b0;
  logic        rd_bank = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic [63:0] rd_data;

  descrambler dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .smp_rst_n           (smp_rst_n),
    .scan_en             (1'b0),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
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

  est_buffer buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .est_wr_en   (est_wr_en),
    .est_wr_bank (est_wr_bank),
    .est_wr_addr (est_wr_addr),
    .est_wr_data (est_wr_data),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  int errors = 0;

  // Reference estimate
  function automatic logic [31:0] conjugate(input logic [23:0] sample, input bit c0, input bit c1);
    int a;
    int b;
    int x;
    int y;
    int est_i;
    int est_q;
    a = int'(signed'(sample[11:0]));
    b = int'(signed'(sample[23:12]));
    x = 1 - 2 * int'(c0);
    y = 1 - 2 * int'(c1);
    est_i = a * x + b * y;
    est_q = b * x - a * y;
    return {est_q[15:0], est_i[15:0]};
  endfunction

  // Gold sequence straight from its definition
  function automatic void gold_sequence(input logic [30:0] c_init, output bit c [408]);
    bit x1 [2039];
    bit x2 [2039];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = c_init[n];
    end
    for (int n = 0; n + 31 < 2039; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < 408; n++) begin
      c[n] = x1[n + 1600] ^ x2[n + 1600];
    end
  endfunction

  class Occasion;
    logic [6:0]  peer;
    logic [3:0]  tag;
    logic [7:0]  hyps;
    logic [30:0] seed;
    logic [31:0] rx_time;
    logic [31:0] tx_time;
    logic [31:0] turnaround;
    logic [63:0] words [816];
    logic [63:0] res [816];

    function new(logic [3:0] occasion_tag);
      tag = occasion_tag;
      peer = 7'($urandom_range(127));
      hyps = 8'($urandom_range(1, 128));
      seed = 31'($urandom);
      rx_time = $urandom;
      tx_time = $urandom;
      turnaround = $urandom;
      for (int symbol = 0; symbol < 4; symbol++) begin
        bit c [408];
        gold_sequence(seed ^ (31'(symbol) << 24), c);
        for (int m = 0; m < 204; m++) begin
          int k;
          logic [47:0] sample;
          k = 4 * m + ((symbol & 1) << 1) + (symbol >> 1);
          sample = {$urandom, $urandom};
          res[symbol * 204 + m] = {tag, 2'(symbol), 10'(k), sample};
          words[k] = {conjugate(sample[47:24], c[2 * m], c[2 * m + 1]), conjugate(sample[23:0], c[2 * m], c[2 * m + 1])};
        end
      end
    endfunction
  endclass

  // Descriptor queue and its staging register
  Occasion desc_queue [$];
  int      staging_delay = 40;
  int      staging_count = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_pop) begin
      desc_valid <= 1'b0;
      staging_count <= staging_delay;
    end else if (!desc_valid && staging_count > 0) begin
      staging_count <= staging_count - 1;
    end else if (!desc_valid && desc_queue.size() > 0) begin
      Occasion head;
      head = desc_queue.pop_front();
      desc_valid <= 1'b1;
      desc_peer <= head.peer;
      desc_tag <= head.tag;
      desc_hyps <= head.hyps;
      desc_seed <= head.seed;
      desc_rx_time <= head.rx_time;
      desc_tx_time <= head.tx_time;
      desc_turnaround <= head.turnaround;
    end
  end

  // RE source
  logic [63:0] stream [$];
  int          idle_percent = 20;
  bit          flush = 1'b0;

  always @(posedge clk) begin
    if (flush) begin
      stream.delete();
      in_valid <= 1'b0;
    end else if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (stream.size() > 0 && $urandom_range(99) >= 32'(idle_percent)) begin
      in_valid <= 1'b1;
      in_data <= stream.pop_front();
    end else begin
      in_valid <= 1'b0;
    end
  end

  task automatic send(Occasion occasion, int first, int count, int skip);
    for (int index = first; index < first + count && index < 816; index++) begin
      if (index != skip) begin
        stream.push_back(occasion.res[index]);
      end
    end
  endtask

  // Correlator model: takes each occasion, reads its bank back and releases it
  Occasion expected [$];
  Occasion current;
  int      handoffs = 0;
  int      hold_cycles = 1200;
  int      step = 0;
  bit      reading = 1'b0;
  logic    current_bank = 1'b0;

  always @(posedge clk) begin
    bank_release_pulse <= 1'b0;
    if (reading) begin
      rd_en <= (step < 816);
      rd_bank <= current_bank;
      rd_addr <= 10'(step);
      if (step >= 3 && step < 819 && current != null && rd_data !== current.words[step - 3]) begin
        if (errors < 10) begin
          $display("ERROR tag %0d word %0d: %h, want %h", current.tag, step - 3, rd_data, current.words[step - 3]);
        end
        errors++;
      end
      if (step == 819 + hold_cycles) begin
        reading <= 1'b0;
        bank_release_pulse <= 1'b1;
        bank_release_id <= current_bank;
      end
      step <= step + 1;
    end else if (occ_valid && occ_ready) begin
      occ_ready <= 1'b0;
      current_bank <= occ_bank;
      reading <= 1'b1;
      step <= 0;
      handoffs <= handoffs + 1;
      if (expected.size() == 0) begin
        $display("ERROR unexpected handoff of tag %0d", occ_tag);
        errors++;
        current <= null;
      end else begin
        if (occ_tag !== expected[0].tag || occ_peer !== expected[0].peer || occ_hyps !== expected[0].hyps ||
            occ_rx_time !== expected[0].rx_time || occ_tx_time !== expected[0].tx_time ||
            occ_turnaround !== expected[0].turnaround) begin
          $display("ERROR handoff fields: tag %0d peer %0d, want tag %0d peer %0d", occ_tag, occ_peer, expected[0].tag, expected[0].peer);
          errors++;
        end
        current <= expected.pop_front();
      end
    end else if (occ_valid && $urandom_range(3) == 0) begin
      occ_ready <= 1'b1;
    end
  end

  // Event counts
  int no_desc = 0;
  int tag_mismatch = 0;
  int truncated = 0;
  int occ_reset = 0;
  int desc_dropped = 0;
  int re_dropped = 0;

  always @(posedge clk) begin
    no_desc <= no_desc + int'(ev_occ_no_desc);
    tag_mismatch <= tag_mismatch + int'(ev_occ_tag_mismatch);
    truncated <= truncated + int'(ev_occ_truncated);
    occ_reset <= occ_reset + int'(ev_occ_reset);
    desc_dropped <= desc_dropped + int'(ev_desc_dropped);
    re_dropped <= re_dropped + int'(ev_re_dropped);
  end

  task automatic drain();
    while (stream.size() > 0 || in_valid) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    while (expected.size() > 0 || occ_valid || reading) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check(string name, int want_no_desc, int want_mismatch, int want_truncated,
                       int want_reset, int want_dropped, int want_re_dropped, int want_handoffs);
    if (no_desc != want_no_desc || tag_mismatch != want_mismatch || truncated != want_truncated ||
        occ_reset != want_reset || desc_dropped != want_dropped || re_dropped != want_re_dropped ||
        handoffs != want_handoffs) begin
      $display("ERROR %s: no_desc %0d mismatch %0d truncated %0d reset %0d desc_dropped %0d re_dropped %0d handoffs %0d",
               name, no_desc, tag_mismatch, truncated, occ_reset, desc_dropped, re_dropped, handoffs);
      $display("      want    %0d          %0d           %0d         %0d                %0d              %0d            %0d",
               want_no_desc, want_mismatch, want_truncated, want_reset, want_dropped, want_re_dropped, want_handoffs);
      errors++;
    end else begin
      $display("ok  %s", name);
    end
  endtask

  Occasion occasions [16];

  initial begin
    for (int tag = 0; tag < 16; tag++) begin
      occasions[tag] = new(4'(tag));
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    smp_rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Lost occasion 0: its descriptor is dropped, occasion 1 pairs
    for (int tag = 0; tag < 4; tag++) begin
      desc_queue.push_back(occasions[tag]);
    end
    expected.push_back(occasions[1]);
    send(occasions[1], 0, 816, -1);
    drain();
    check("stale descriptor", 0, 0, 0, 0, 1, 0, 1);

    // Back to back, the second waits for a bank
    hold_cycles = 3000;
    idle_percent = 0;
    expected.push_back(occasions[2]);
    expected.push_back(occasions[3]);
    send(occasions[2], 0, 816, -1);
    send(occasions[3], 0, 816, -1);
    drain();
    check("back to back", 0, 0, 0, 0, 1, 0, 3);
    hold_cycles = 200;
    idle_percent = 20;

    // Missing RE: truncated, the rest dropped
    desc_queue.push_back(occasions[4]);
    send(occasions[4], 0, 816, 500);
    drain();
    check("missing RE", 0, 0, 1, 0, 1, 314, 3);

    // New start inside an occasion
    desc_queue.push_back(occasions[5]);
    desc_queue.push_back(occasions[6]);
    expected.push_back(occasions[6]);
    send(occasions[5], 0, 100, -1);
    send(occasions[6], 0, 816, -1);
    drain();
    check("restart", 0, 0, 2, 0, 1, 314, 4);

    // Occasion older than the head descriptor
    desc_queue.push_back(occasions[9]);
    send(occasions[7], 0, 816, -1);
    expected.push_back(occasions[9]);
    send(occasions[9], 0, 816, -1);
    drain();
    check("tag mismatch", 0, 1, 2, 0, 1, 314 + 815, 5);

    // No descriptor at all
    send(occasions[10], 0, 816, -1);
    drain();
    check("no descriptor", 1, 1, 2, 0, 1, 314 + 2 * 815, 5);

    // Disabled, then the same occasion enabled
    desc_queue.push_back(occasions[11]);
    repeat (100) @(posedge clk);
    cfg_enable <= 1'b0;
    send(occasions[11], 0, 816, -1);
    drain();
    cfg_enable <= 1'b1;
    expected.push_back(occasions[11]);
    send(occasions[11], 0, 816, -1);
    drain();
    check("disabled", 1, 1, 2, 0, 1, 314 + 2 * 815 + 816, 6);

    // smp reset while filling
    desc_queue.push_back(occasions[12]);
    desc_queue.push_back(occasions[13]);
    send(occasions[12], 0, 300, -1);
    drain();
    flush <= 1'b1;
    smp_rst_n <= 1'b0;
    repeat (10) @(posedge clk);
    flush <= 1'b0;
    smp_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    expected.push_back(occasions[13]);
    send(occasions[13], 0, 816, -1);
    drain();
    check("smp reset", 1, 1, 2, 1, 1, 314 + 2 * 815 + 816, 7);

    // Stale descriptor whose successor is slow to arrive, and tags that wrap
    staging_delay = 700;
    desc_queue.push_back(occasions[14]);
    desc_queue.push_back(occasions[15]);
    expected.push_back(occasions[15]);
    send(occasions[15], 0, 816, -1);
    drain();
    staging_delay = 40;
    occasions[0] = new(4'd0);
    occasions[14] = new(4'd14);
    desc_queue.push_back(occasions[14]);
    desc_queue.push_back(occasions[0]);
    expected.push_back(occasions[0]);
    send(occasions[0], 0, 816, -1);
    drain();
    check("slow and wrapping", 1, 1, 2, 1, 3, 314 + 2 * 815 + 816, 9);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL timeout");
    $finish;
  end

endmodule
