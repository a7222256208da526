// Unit testbench of peer_context: loads, stores, errors, collisions and resets
`timescale 1ns / 1ps

module peer_context_tb;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_fab_rst_n = 1'b0;
  logic         fab_core_rst_n = 1'b0;
  logic         fab_closing = 1'b0;

  logic         ctx_rd_valid = 1'b0;
  logic         ctx_rd_ready;
  logic [6:0]   ctx_rd_peer = '0;
  logic         ctx_data_valid;
  logic [255:0] ctx_state;
  logic [63:0]  ctx_param;
  logic         ctx_wr_valid = 1'b0;
  logic [255:0] ctx_wr_state = '0;

  logic         fab_ctx_req_valid = 1'b0;
  logic         fab_ctx_req_ready;
  logic         fab_ctx_req_write = 1'b0;
  logic [6:0]   fab_ctx_req_peer = '0;
  logic [1:0]   fab_ctx_req_word = '0;
  logic [127:0] fab_ctx_req_data = '0;
  logic         fab_ctx_rsp_valid;
  logic         fab_ctx_rsp_ready = 1'b0;
  logic [127:0] fab_ctx_rsp_data;
  logic         ev_ctx_error;

  // Model of the memories
  logic [255:0] state_mem [128];
  logic [63:0]  param_mem [128];

  logic [127:0] expected_response [$];
  int           errors = 0;
  int           requests = 0;
  int           responses = 0;
  int           pending = 0;
  int           error_events = 0;
  int           expected_errors = 0;
  int           kalman_updates = 0;
  int           core_cycle = 0;
  int           write_back_cycle = 0;
  int           read_cycle = 0;
  int           response_cycle [$];
  bit           kalman_busy = 1'b0;

  // clk_fab rises with every second rising edge of clk_core.
  always #0.5 begin
    clk_core = !clk_core;
    if (clk_core) begin
      clk_fab = !clk_fab;
    end
  end

  peer_context dut (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_n             (rst_n),
    .core_fab_rst_n    (core_fab_rst_n),
    .fab_core_rst_n    (fab_core_rst_n),
    .fab_closing       (fab_closing),
    .scan_en           (1'b0),
    .ctx_rd_valid      (ctx_rd_valid),
    .ctx_rd_ready      (ctx_rd_ready),
    .ctx_rd_peer       (ctx_rd_peer),
    .ctx_data_valid    (ctx_data_valid),
    .ctx_state         (ctx_state),
    .ctx_param         (ctx_param),
    .ctx_wr_valid      (ctx_wr_valid),
    .ctx_wr_state      (ctx_wr_state),
    .fab_ctx_req_valid (fab_ctx_req_valid),
    .fab_ctx_req_ready (fab_ctx_req_ready),
    .fab_ctx_req_write (fab_ctx_req_write),
    .fab_ctx_req_peer  (fab_ctx_req_peer),
    .fab_ctx_req_word  (fab_ctx_req_word),
    .fab_ctx_req_data  (fab_ctx_req_data),
    .fab_ctx_rsp_valid (fab_ctx_rsp_valid),
    .fab_ctx_rsp_ready (fab_ctx_rsp_ready),
    .fab_ctx_rsp_data  (fab_ctx_rsp_data),
    .ev_ctx_error      (ev_ctx_error)
  );

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Fabric monitors
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (ev_ctx_error) begin
      error_events <= error_events + 1;
    end
  end

  always @(posedge clk_fab) begin
    if (fab_ctx_req_valid && fab_ctx_req_ready) begin
      requests <= requests + 1;
    end
    if (!fab_core_rst_n) begin
      pending <= 0;
    end else begin
      pending <= pending + int'(fab_ctx_req_valid && fab_ctx_req_ready) - int'(fab_ctx_rsp_valid && fab_ctx_rsp_ready);
    end
    if (fab_ctx_rsp_valid && fab_ctx_rsp_ready) begin
      if (expected_response.size() == 0) begin
        $display("ERROR: response %h with none expected", fab_ctx_rsp_data);
        errors <= errors + 1;
      end else begin
        if (fab_ctx_rsp_data !== expected_response[0]) begin
          $display("ERROR: response %0d\n  got      %h\n  expected %h", responses, fab_ctx_rsp_data, expected_response[0]);
          errors <= errors + 1;
        end
        void'(expected_response.pop_front());
      end
      response_cycle.push_back(core_cycle);
      responses <= responses + 1;
    end
    if (pending > 2) begin
      $display("ERROR: %0d responses pending", pending);
      errors <= errors + 1;
    end
    if (!fab_core_rst_n && (fab_ctx_req_ready || fab_ctx_rsp_valid)) begin
      $display("ERROR: fabric port open during reset");
      errors <= errors + 1;
    end
    if (fab_closing && fab_ctx_req_ready) begin
      $display("ERROR: fabric port takes requests while closing");
      errors <= errors + 1;
    end
  end

  always @(negedge clk_fab) begin
    fab_ctx_rsp_ready <= ($urandom_range(0, 3) != 0);
  end

  // Offers a request while clk_fab is low and waits until it is taken. The
  // ready seen in the low half holds until the next rising edge.
  task automatic fab_offer(input logic write, input logic [6:0] peer, input logic [1:0] word, input logic [127:0] data);
    if (clk_fab) begin
      @(negedge clk_fab);
    end
    fab_ctx_req_valid = 1'b1;
    fab_ctx_req_write = write;
    fab_ctx_req_peer = peer;
    fab_ctx_req_word = word;
    fab_ctx_req_data = data;
    #0.1;
    while (!fab_ctx_req_ready) begin
      @(negedge clk_fab);
      #0.1;
    end
    @(negedge clk_fab);
    fab_ctx_req_valid = 1'b0;
    fab_ctx_req_data = random_word();
  endtask

  // One fabric request; the expected response goes to the scoreboard.
  task automatic fab_request(input logic write, input logic [6:0] peer, input logic [1:0] word, input logic [127:0] data, input logic [127:0] response);
    expected_response.push_back(response);
    fab_offer(write, peer, word, data);
  endtask

  task automatic fab_load(input logic [6:0] peer, input logic [255:0] state, input logic [63:0] param);
    fab_request(1'b1, peer, 2'd0, state[127:0], 128'd1);
    fab_request(1'b1, peer, 2'd1, state[255:128], 128'd1);
    fab_request(1'b1, peer, 2'd2, {random_word()} << 64 | {64'd0, param}, 128'd3);
    state_mem[peer] = state;
    param_mem[peer] = param;
  endtask

  task automatic fab_store(input logic [6:0] peer);
    fab_request(1'b0, peer, 2'd0, random_word(), state_mem[peer][127:0]);
    fab_request(1'b0, peer, 2'd1, random_word(), state_mem[peer][255:128]);
    fab_request(1'b0, peer, 2'd2, random_word(), {64'd0, param_mem[peer]});
  endtask

  task automatic wait_responses();
    while (expected_response.size() != 0) begin
      @(posedge clk_fab);
    end
  endtask

  // Kalman side: read, check against the model, write back after a delay
  task automatic kalman_update(input logic [6:0] peer, input int delay);
    logic [255:0] state_new;
    kalman_busy = 1'b1;
    @(negedge clk_core);
    ctx_rd_valid = 1'b1;
    ctx_rd_peer = peer;
    #0.1;
    while (!ctx_rd_ready) begin
      @(negedge clk_core);
      #0.1;
    end
    read_cycle = core_cycle;
    @(negedge clk_core);
    ctx_rd_valid = 1'b0;
    if (!ctx_data_valid) begin
      $display("ERROR: no context data one cycle after the read");
      errors++;
    end
    if (ctx_state !== state_mem[peer] || ctx_param !== param_mem[peer]) begin
      $display("ERROR: Kalman read of peer %0d\n  got      %h %h\n  expected %h %h", peer, ctx_state, ctx_param, state_mem[peer], param_mem[peer]);
      errors++;
    end
    state_new = {ctx_state[127:0], ctx_state[255:128]} ^ {8{$urandom()}};
    repeat (delay) @(negedge clk_core);
    ctx_wr_valid = 1'b1;
    ctx_wr_state = state_new;
    @(negedge clk_core);
    ctx_wr_valid = 1'b0;
    write_back_cycle = core_cycle;
    state_mem[peer] = state_new;
    kalman_updates++;
    kalman_busy = 1'b0;
  endtask

  // Resets in the order that the reset controller gives them
  task automatic reset_fab();
    @(negedge clk_core);
    core_fab_rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    @(negedge clk_fab);
    fab_core_rst_n = 1'b0;
    repeat (8) @(negedge clk_fab);
    fab_core_rst_n = 1'b1;
    repeat (5) @(negedge clk_core);
    core_fab_rst_n = 1'b1;
  endtask

  // Core reset: fab closes its port when it sees core busy, core's side runs
  // on until core's internal reset, and fab resets its side after that. Fab
  // reopens its port as its side leaves reset.
  task automatic reset_core(input int closed_cycles = 5);
    @(negedge clk_fab);
    fab_closing = 1'b1;
    repeat (closed_cycles) @(negedge clk_core);
    rst_n = 1'b0;
    core_fab_rst_n = 1'b0;
    @(negedge clk_fab);
    @(negedge clk_fab);
    fab_core_rst_n = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_n = 1'b1;
    core_fab_rst_n = 1'b1;
    @(negedge clk_fab);
    @(negedge clk_fab);
    fab_core_rst_n = 1'b1;
    fab_closing = 1'b0;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Random traffic: Kalman updates of even peers, fabric accesses of odd ones
  task automatic random_traffic(input int count);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          kalman_update(7'($urandom_range(0, 63) * 2), $urandom_range(1, 26));
          repeat ($urandom_range(0, 6)) @(negedge clk_core);
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          logic [6:0] peer;
          peer = 7'($urandom_range(0, 63) * 2 + 1);
          if ($urandom_range(0, 1) == 0) begin
            fab_load(peer, {random_word(), random_word()}, {$urandom(), $urandom()});
          end else begin
            fab_store(peer);
          end
        end
        wait_responses();
      end
    join
  endtask

  initial begin
    logic [255:0] state;
    logic [63:0] param;
    int commit_cycle;

    repeat (4) @(negedge clk_fab);
    rst_n = 1'b1;
    core_fab_rst_n = 1'b1;
    fab_core_rst_n = 1'b1;

    // Load every peer, the first request right after the reset
    for (int p = 0; p < 128; p++) begin
      fab_load(7'(p), {random_word(), random_word()}, {$urandom(), $urandom()});
    end
    wait_responses();

    // Load and store, checked through both ports
    fab_load(7'd3, {random_word(), random_word()}, {$urandom(), $urandom()});
    fab_store(7'd3);
    kalman_update(7'd3, 5);
    fab_store(7'd3);
    wait_responses();

    // Ignored requests, and the access goes on
    state = {random_word(), random_word()};
    param = {$urandom(), $urandom()};
    fab_request(1'b0, 7'd10, 2'd1, random_word(), 128'd0);
    fab_request(1'b1, 7'd10, 2'd3, random_word(), 128'd0);
    fab_request(1'b1, 7'd10, 2'd0, state[127:0], 128'd1);
    fab_request(1'b1, 7'd10, 2'd2, random_word(), 128'd0);
    fab_request(1'b1, 7'd11, 2'd1, random_word(), 128'd0);
    fab_request(1'b0, 7'd10, 2'd1, random_word(), 128'd0);
    fab_request(1'b1, 7'd10, 2'd1, state[255:128], 128'd1);
    fab_request(1'b1, 7'd10, 2'd1, random_word(), 128'd0);
    fab_request(1'b1, 7'd10, 2'd2, {64'd0, param}, 128'd3);
    fab_request(1'b1, 7'd10, 2'd2, {64'd0, param}, 128'd0);
    state_mem[10] = state;
    param_mem[10] = param;
    expected_errors += 7;
    fab_store(7'd10);
    wait_responses();

    // Kalman read first: the load's word 0 waits for the write-back
    fork
      kalman_update(7'd20, 25);
      begin
        repeat (3) @(negedge clk_core);
        fab_request(1'b1, 7'd20, 2'd0, 128'd0, 128'd1);
      end
    join
    wait_responses();
    check(response_cycle[$] > write_back_cycle, "load word 0 answered before the write-back");
    state = {random_word(), random_word()};
    param = {$urandom(), $urandom()};
    fab_request(1'b1, 7'd20, 2'd0, state[127:0], 128'd1);
    fab_request(1'b1, 7'd20, 2'd1, state[255:128], 128'd1);
    fab_request(1'b1, 7'd20, 2'd2, {64'd0, param}, 128'd3);
    state_mem[20] = state;
    param_mem[20] = param;
    fab_store(7'd20);
    wait_responses();

    // Load first: the Kalman read waits until word 2 is written
    state = {random_word(), random_word()};
    param = {$urandom(), $urandom()};
    fab_request(1'b1, 7'd21, 2'd0, state[127:0], 128'd1);
    wait_responses();
    fork
      begin
        repeat (30) @(negedge clk_fab);
        fab_request(1'b1, 7'd21, 2'd1, state[255:128], 128'd1);
        state_mem[21] = state;
        param_mem[21] = param;
        fab_request(1'b1, 7'd21, 2'd2, {64'd0, param}, 128'd3);
        commit_cycle = core_cycle;
      end
      kalman_update(7'd21, 3);
    join
    wait_responses();
    check(read_cycle >= commit_cycle, "Kalman read of a locked peer went ahead");
    fab_store(7'd21);
    wait_responses();

    // Store during an update returns the updated state
    fork
      kalman_update(7'd22, 20);
      begin
        repeat (4) @(negedge clk_core);
        fab_offer(1'b0, 7'd22, 2'd0, random_word());
      end
    join
    expected_response.push_back(state_mem[22][127:0]);
    fab_request(1'b0, 7'd22, 2'd1, random_word(), state_mem[22][255:128]);
    fab_request(1'b0, 7'd22, 2'd2, random_word(), {64'd0, param_mem[22]});
    wait_responses();

    // Abandoned access: a new access unlocks its peer
    fab_request(1'b1, 7'd30, 2'd0, random_word(), 128'd1);
    fab_request(1'b0, 7'd31, 2'd0, random_word(), state_mem[31][127:0]);
    wait_responses();
    kalman_update(7'd30, 2);
    fab_request(1'b1, 7'd32, 2'd0, random_word(), 128'd1);
    wait_responses();
    fork
      kalman_update(7'd32, 2);
      begin
        repeat (40) @(negedge clk_core);
        check(kalman_busy && !ctx_rd_ready, "Kalman read of a peer locked by an abandoned access went ahead");
        fab_store(7'd33);
      end
    join
    wait_responses();

    // Fab reset in the middle of a load: nothing is written, the lock goes
    fab_request(1'b1, 7'd40, 2'd0, random_word(), 128'd1);
    fab_request(1'b1, 7'd40, 2'd1, random_word(), 128'd1);
    wait_responses();
    reset_fab();
    kalman_update(7'd40, 4);
    fab_store(7'd40);
    wait_responses();

    // Fab reset with a request waiting for the core: it is dropped
    fork
      kalman_update(7'd41, 20);
      begin
        repeat (3) @(negedge clk_core);
        fab_offer(1'b0, 7'd41, 2'd0, random_word());
        reset_fab();
      end
    join
    fab_store(7'd41);
    wait_responses();

    // Core reset during a store: the fabric port closes and reopens
    fab_request(1'b0, 7'd50, 2'd0, random_word(), state_mem[50][127:0]);
    wait_responses();
    reset_core();
    fab_request(1'b0, 7'd50, 2'd1, random_word(), 128'd0);
    expected_errors += 1;
    fab_store(7'd50);
    wait_responses();

    // Core reset with a store's word 0 waiting for a write-back, which lands
    // before or after core's reset starts: the word is carried out or dropped
    // by core alone, its response may be lost, and the port works after it
    for (int delay = 4; delay <= 16; delay++) begin
      int responses_before;
      logic [127:0] updated;
      responses_before = responses;
      updated = random_word();
      fork
        begin
          kalman_busy = 1'b1;
          @(negedge clk_core);
          ctx_rd_valid = 1'b1;
          ctx_rd_peer = 7'd60;
          @(negedge clk_core);
          ctx_rd_valid = 1'b0;
          repeat (delay) @(negedge clk_core);
          #0.1;
          if (rst_n) begin
            ctx_wr_valid = 1'b1;
            ctx_wr_state = {updated, updated};
            @(negedge clk_core);
            ctx_wr_valid = 1'b0;
            state_mem[60] = {updated, updated};
            kalman_updates++;
          end
          kalman_busy = 1'b0;
        end
        begin
          repeat (4) @(negedge clk_core);
          fab_request(1'b0, 7'd60, 2'd0, random_word(), updated);
          reset_core(6);
        end
      join
      // A response not given before fab's side reset is lost
      if (responses == responses_before && expected_response.size() != 0) begin
        void'(expected_response.pop_back());
      end
      fab_store(7'd60);
      wait_responses();
    end

    // Core reset with a word 2 of a load waiting while the Kalman unit holds
    // the SRAMs: the load is written
    for (int delay = 0; delay <= 6; delay++) begin
      int responses_before;
      state = {random_word(), random_word()};
      param = {$urandom(), $urandom()};
      fab_request(1'b1, 7'd61, 2'd0, state[127:0], 128'd1);
      fab_request(1'b1, 7'd61, 2'd1, state[255:128], 128'd1);
      wait_responses();
      responses_before = responses;
      fork
        begin
          @(negedge clk_core);
          ctx_rd_valid = 1'b1;
          ctx_rd_peer = 7'd62;
          @(negedge clk_core);
          ctx_rd_valid = 1'b0;
          repeat (delay) @(negedge clk_core);
          ctx_wr_valid = 1'b1;
          ctx_wr_state = state_mem[62];
          @(negedge clk_core);
          ctx_wr_valid = 1'b0;
        end
        begin
          fab_request(1'b1, 7'd61, 2'd2, {64'd0, param}, 128'd3);
          reset_core(6);
        end
      join
      if (responses == responses_before && expected_response.size() != 0) begin
        void'(expected_response.pop_back());
      end
      state_mem[61] = state;
      param_mem[61] = param;
      fab_store(7'd61);
      wait_responses();
    end

    // Concurrent traffic
    random_traffic(300);

    repeat (10) @(negedge clk_fab);
    check(expected_response.size() == 0, "responses missing");
    check(error_events == expected_errors, $sformatf("%0d error events for %0d ignored requests", error_events, expected_errors));

    $display("%0d requests, %0d responses, %0d Kalman updates, %0d ignored requests", requests, responses, kalman_updates, error_events);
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
