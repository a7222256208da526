// Unit testbench of result_queue: order, back pressure, streaming and resets
`timescale 1ns / 1ps

module result_queue_tb;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         core_fab_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         fab_core_rst_n = 1'b0;

  logic         res_valid = 1'b0;
  logic         res_ready;
  logic [127:0] res_data = '0;
  logic         fab_res_tvalid;
  logic         fab_res_tready = 1'b0;
  logic [127:0] fab_res_tdata;
  logic         fab_res_tlast;

  int           errors = 0;
  int           reset_errors = 0;
  int           sent = 0;
  int           received = 0;
  int           last_number = -1;
  bit           gap_allowed = 1'b0;
  int           ready_mode = 0;
  int           beats_in_row = 0;
  int           first_run = 0;
  bit           measuring = 1'b0;
  bit           held_valid = 1'b0;
  logic [127:0] held_data;

  // clk_fab rises with every second rising edge of clk_core.
  always #0.5 begin
    clk_core = !clk_core;
    if (clk_core) begin
      clk_fab = !clk_fab;
    end
  end

  result_queue dut (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .core_fab_rst_n (core_fab_rst_n),
    .fab_rst_n      (fab_rst_n),
    .fab_core_rst_n (fab_core_rst_n),
    .scan_en        (1'b0),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .fab_res_tvalid (fab_res_tvalid),
    .fab_res_tready (fab_res_tready),
    .fab_res_tdata  (fab_res_tdata),
    .fab_res_tlast  (fab_res_tlast)
  );

  // A record carries its number four times, so that a torn record shows.
  function automatic logic [127:0] record(input int number);
    return {4{32'(number)}};
  endfunction

  // Consumer
  always @(negedge clk_fab) begin
    case (ready_mode)
      0: fab_res_tready <= ($urandom_range(0, 2) != 0);
      1: fab_res_tready <= 1'b0;
      default: fab_res_tready <= 1'b1;
    endcase
  end

  always @(posedge clk_fab) begin
    if (fab_res_tvalid && !fab_res_tlast) begin
      $display("ERROR: tlast low with tvalid");
      errors <= errors + 1;
    end
    if (held_valid && fab_rst_n && (!fab_res_tvalid || fab_res_tdata !== held_data)) begin
      $display("ERROR: record changed or withdrawn before it was taken");
      errors <= errors + 1;
    end
    held_valid <= fab_res_tvalid && !fab_res_tready;
    held_data <= fab_res_tdata;
    if (!fab_rst_n && fab_res_tvalid) begin
      $display("ERROR: tvalid during the fab reset");
      errors <= errors + 1;
    end
    if (fab_res_tvalid && fab_res_tready) begin
      if (fab_res_tdata !== record(int'(fab_res_tdata[31:0]))) begin
        $display("ERROR: torn record %h", fab_res_tdata);
        errors <= errors + 1;
      end else if (int'(fab_res_tdata[31:0]) <= last_number || (!gap_allowed && int'(fab_res_tdata[31:0]) != last_number + 1)) begin
        $display("ERROR: record %0d after %0d", int'(fab_res_tdata[31:0]), last_number);
        errors <= errors + 1;
      end
      last_number <= int'(fab_res_tdata[31:0]);
      received <= received + 1;
      beats_in_row <= beats_in_row + 1;
    end else begin
      beats_in_row <= 0;
      if (measuring && beats_in_row > 0) begin
        first_run <= beats_in_row;
        measuring <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!core_fab_rst_n && res_ready) begin
      $display("ERROR: res_ready during the reset of the crossing");
      reset_errors <= reset_errors + 1;
    end
  end

  // Producer: offers records in clk_core's low half and waits for ready
  task automatic send(input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      res_valid = 1'b1;
      res_data = record(sent);
      #0.1;
      while (!res_ready) begin
        @(negedge clk_core);
        #0.1;
      end
      @(negedge clk_core);
      res_valid = 1'b0;
      sent++;
      repeat ($urandom_range(0, gap)) @(negedge clk_core);
    end
  endtask

  // Records lost in a fab reset are skipped, so this waits for the last number.
  task automatic wait_drained();
    while (last_number != sent - 1) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  initial begin
    int taken_before;

    repeat (4) @(negedge clk_fab);
    fab_rst_n = 1'b1;
    fab_core_rst_n = 1'b1;
    core_fab_rst_n = 1'b1;

    // Random traffic in order, the first record right after the reset
    send(2000, 6);
    wait_drained();

    // Fill past the queue while more records wait, then drain at full rate:
    // the queued records leave back to back.
    ready_mode = 1;
    fork
      send(300, 0);
      begin
        repeat (700) @(negedge clk_fab);
        check(!res_ready, "the queue took more than it holds");
        measuring = 1'b1;
        ready_mode = 2;
      end
    join
    wait_drained();
    check(first_run >= 257, $sformatf("%0d records back to back from a full queue", first_run));
    ready_mode = 0;

    // Fab reset with records queued: they are lost, and traffic goes on
    ready_mode = 1;
    send(40, 0);
    repeat (20) @(negedge clk_fab);
    @(negedge clk_core);
    core_fab_rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    @(negedge clk_fab);
    fab_rst_n = 1'b0;
    fab_core_rst_n = 1'b0;
    gap_allowed = 1'b1;
    repeat (8) @(negedge clk_fab);
    fab_rst_n = 1'b1;
    fab_core_rst_n = 1'b1;
    repeat (5) @(negedge clk_core);
    core_fab_rst_n = 1'b1;
    ready_mode = 0;
    taken_before = received;
    send(1, 0);
    while (received == taken_before) begin
      @(posedge clk_fab);
    end
    gap_allowed = 1'b0;
    send(200, 3);
    wait_drained();

    // Core reset with records queued: they still leave
    ready_mode = 1;
    send(60, 0);
    repeat (10) @(negedge clk_fab);
    fab_core_rst_n = 1'b0;
    repeat (3) @(negedge clk_core);
    core_fab_rst_n = 1'b0;
    taken_before = received;
    ready_mode = 2;
    repeat (100) @(negedge clk_fab);
    ready_mode = 0;
    check(received - taken_before == 60, $sformatf("%0d of 60 queued records left during the core reset", received - taken_before));
    core_fab_rst_n = 1'b1;
    @(negedge clk_fab);
    @(negedge clk_fab);
    fab_core_rst_n = 1'b1;
    send(200, 2);
    wait_drained();

    repeat (10) @(negedge clk_fab);
    $display("%0d records sent, %0d received, %0d back to back from a full queue", sent, received, first_run);
    errors += reset_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
