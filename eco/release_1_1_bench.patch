--- a/tb/moonbow_activity_monitors.sv
+++ b/tb/moonbow_activity_monitors.sv
@@ -1,7 +1,7 @@
 // Activity monitors of the clock gates and SRAMs (specification, "Clock gating and SRAM enables"). A gated clock
-// edge or an SRAM enable inside an idle window that the bench opens is a fault, except at the two gates of the
-// status snapshot, which the rule exempts; the work gate of the first-path detector and the parameter SRAM are
-// counted for the bench's checks at the end of a run.
+// edge or an SRAM enable inside an idle window that the bench opens is a fault, and so is an edge of the
+// first-path detector's work gate inside a window in which a result waits for the Kalman unit. The work gate and
+// the parameter SRAM are also counted for the bench's checks at the end of a run.
 //
 // Each clock_gate wrapper holds one ICG cell, whose GCLK is the wrapper's gated_clk, and each SRAM wrapper one
 // macro, whose enables are the wrapper's ce (we and re for the register file). The monitors are bound into the cell
@@ -19,6 +19,7 @@
   bit work_gate;
   bit status_gate;
   bit reported = 1'b0;
+  bit hold_reported = 1'b0;
 
   initial begin
     wrapper = wrapper_of($sformatf("%m"));
@@ -34,11 +35,11 @@
   end
 
   always @(posedge gated_clk) begin
-    // idle exception: the status snapshot loads once per handshake
-    if (idle_window && status_gate) begin
-      status_idle_edges++;
-    end else if (idle_window) begin
+    if (idle_window) begin
       idle_faults++;
+      if (status_gate) begin
+        status_idle_edges++;
+      end
       // the first edge of each window
       if (!reported) begin
         $display("[%0.0f ns] BENCH FAIL clock gate %s open while the block is idle", $realtime, wrapper);
@@ -47,6 +48,16 @@
     end else begin
       reported = 1'b0;
     end
+    if (work_gate && work_hold_window) begin
+      work_hold_edges++;
+      if (!hold_reported) begin
+        $display("[%0.0f ns] BENCH FAIL work gate %s clocked while a result waits for the Kalman unit", $realtime,
+                 wrapper);
+      end
+      hold_reported = 1'b1;
+    end else if (work_gate) begin
+      hold_reported = 1'b0;
+    end
     if (work_gate && !core_reset_window) begin
       work_cycles++;
     end
--- a/tb/moonbow_activity_pkg.sv
+++ b/tb/moonbow_activity_pkg.sv
@@ -4,13 +4,15 @@
   // the wrapper instances that the specification's counts name
   localparam string WORK_GATE = "u_first_path.u_work_gate";
   localparam string PARAM_RAM = "u_peer_context.u_param_ram";
-  // the status snapshot's gates, clk_core and clk_ring: the idle rule's one exception
+  // the status snapshot's gates, clk_core and clk_ring
   localparam string STATUS_HOLD_GATE = "u_ring_node.u_status_hold_gate";
   localparam string STATUS_SHADOW_GATE = "u_ring_node.u_status_shadow_gate";
 
   // set by the bench
   bit idle_window = 1'b0;
   bit core_reset_window = 1'b1;
+  // a detection result waits for the Kalman unit and no detection can run
+  bit work_hold_window = 1'b0;
 
   // counted by the monitors
   int monitors = 0;
@@ -20,6 +22,7 @@
   int idle_faults = 0;
   longint status_idle_edges = 0;
   longint work_cycles = 0;
+  longint work_hold_edges = 0;
   longint param_enables = 0;
 
   // the wrapper instance of a monitor bound into the cell or macro inside it: the path less its last two names,
--- a/tb/moonbow_model_pkg.sv
+++ b/tb/moonbow_model_pkg.sv
@@ -645,6 +645,53 @@
     endfunction
   endclass
 
+  // One status counter as a ring read sees it. The ring side holds a snapshot
+  // taken after each change of the counter, so a read returns a value that the
+  // counter held at some time in a bound before the read (95 ns), and the exact
+  // value once the bound has passed since the last change.
+  class status_history;
+    real times[$];
+    logic [15:0] values[$];
+
+    function new();
+      times.push_back(0.0);
+      values.push_back(16'd0);
+    endfunction
+
+    function void set(logic [15:0] value, real at);
+      times.push_back(at);
+      values.push_back(value);
+    endfunction
+
+    function logic [15:0] value_at(real at);
+      logic [15:0] value;
+      value = values[0];
+      foreach (times[i]) begin
+        if (times[i] <= at) begin
+          value = values[i];
+        end
+      end
+      return value;
+    endfunction
+
+    function real last_change();
+      return times[times.size() - 1];
+    endfunction
+
+    // held at some time in [at - bound, at]
+    function logic readable(logic [15:0] value, real at, real bound);
+      if (value_at(at - bound) == value) begin
+        return 1'b1;
+      end
+      foreach (times[i]) begin
+        if (times[i] > at - bound && times[i] <= at && values[i] == value) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+  endclass
+
   // peer contexts and the per-occasion result
   class peer_model;
     logic [255:0] state[PEERS];
--- a/tb/moonbow_slr_tb.sv
+++ b/tb/moonbow_slr_tb.sv
@@ -181,6 +181,10 @@
   localparam real DRIVE_DELAY = 0.2;
   localparam real SAMPLE_LEAD = 0.05;
   localparam real CROSSING_NS = 1000.0;
+  // a status read is at most 98 ns old; a counted context request reaches its
+  // counter within a few clk_fab cycles
+  localparam real STATUS_AGE_NS = 98.0;
+  localparam real STATUS_EVENT_NS = 10.0;
   localparam real RACE_MARGIN = 50.0;
   localparam real NEVER = 1.0e15;
   localparam real INITIAL_RESET_NS = 200.0;
@@ -424,6 +428,7 @@
 
   localparam int WORK_CYCLES_PER_OCCASION = 816;
   localparam real IDLE_NS = 2000.0;
+  localparam real IDLE_TEST_NS = 12500.0;
 
   // the bench's own counts for the detector's work gate and the parameter SRAM
   logic activity_judged = 1'b0;
@@ -431,6 +436,7 @@
   int kalman_updates = 0;
   int store_reads = 0;
   int loads_written = 0;
+  int work_hold_windows = 0;
 
   function automatic logic in_reset_window(real at);
     for (int domain = 0; domain < 4; domain++) begin
@@ -457,15 +463,14 @@
     end_core_reset_window();
   end
 
-  // the work gate's allowed waits, in clk_core cycles (two per clk_fab cycle)
-  // seen at the ports: a context access in progress, or fab_res_tvalid high
-  // with fab_res_tready low. An access runs from its word 0 taken to the
-  // response to its word 2 taken, and longer where its lock lasts longer: left
-  // without word 2, until the next word 0 or a core or fab reset; dropped by a
-  // reset, until the pin rises
+  // the result waits of release 1.0's work-gate allowance, in clk_core cycles
+  // (two per clk_fab cycle) seen at the ports, for the log only: a context
+  // access in progress, or fab_res_tvalid high with fab_res_tready low. An
+  // access runs from its word 0 taken to the response to its word 2 taken, and
+  // longer where its lock lasts longer: left without word 2, until the next
+  // word 0 or a core or fab reset; dropped by a reset, until the pin rises
   longint access_cycles = 0;
   longint result_wait_cycles = 0;
-  longint work_wait_cycles = 0;
 
   initial begin : work_wait_count
     logic locked;
@@ -501,9 +506,6 @@
       if (result_wait) begin
         result_wait_cycles += 2;
       end
-      if (in_progress || result_wait) begin
-        work_wait_cycles += 2;
-      end
       // this cycle's handshakes
       if (rsp_fire && ends_access.size() > 0) begin
         void'(ends_access.pop_front());
@@ -730,6 +732,7 @@
   int ring_done_count = 0;
   ring_word_t ring_results[int];
   logic ring_results_lost[int];
+  real ring_results_edge[int];
   int ring_background_percent = 0;
   logic ring_reopened = 1'b0;
 
@@ -846,6 +849,7 @@
     if (id >= 0) begin
       ring_results[id] = seen;
       ring_results_lost[id] = 1'b0;
+      ring_results_edge[id] = edge_time;
       ring_done_count++;
     end
   endfunction
@@ -1360,6 +1364,7 @@
   ctx_expectation_t ctx_expectations[$];
   logic [127:0] ctx_responses[int];
   int ctx_errors_model = 0;
+  status_history ctx_error_history;
   int rsp_ready_mode = 0;
   // fabric access in progress, as the interface defines it
   logic ctx_active = 1'b0;
@@ -1428,6 +1433,7 @@
     end else begin
       expectation.data = 128'd0;
       ctx_errors_model++;
+      ctx_error_history.set(16'(ctx_errors_model), $realtime);
     end
     ctx_expectations.push_back(expectation);
   endfunction
@@ -1601,6 +1607,7 @@
       lost = ring_results_lost[id];
       ring_results.delete(id);
       ring_results_lost.delete(id);
+      ring_results_edge.delete(id);
     endtask
 
     task automatic ring_write(logic [7:0] offset, logic [31:0] data, output logic acked);
@@ -1618,6 +1625,21 @@
       end
     endtask
 
+    // a read with the clk_ring edge at which the block took it
+    task automatic ring_read_timed(logic [7:0] offset, output logic [31:0] data, output real at);
+      int id;
+      id = ring_submit(ring_word(1'b0, offset, 32'h0));
+      ring_wait(id);
+      if (ring_results_lost[id] || ring_results[id].ack !== 1'b1) begin
+        report_error($sformatf("ring read of %h not acknowledged", offset));
+      end
+      data = ring_results[id].data;
+      at = ring_results_edge.exists(id) ? ring_results_edge[id] : $realtime;
+      ring_results.delete(id);
+      ring_results_lost.delete(id);
+      ring_results_edge.delete(id);
+    endtask
+
     task automatic ring_read(logic [7:0] offset, output logic [31:0] data);
       ring_word_t seen;
       logic lost;
@@ -1695,8 +1717,8 @@
       end
     endtask
 
-    // counters as the models predict; a read may return a value 1 us old,
-    // and the ring read itself takes a few ring cycles
+    // counters as the models predict, read once they have been still for far
+    // longer than a snapshot takes
     task automatic check_status(int profile_waits);
       int wanted;
       wait_ns(1050.0);
@@ -1717,6 +1739,55 @@
       end
     endtask
 
+    // CTX_ERRORS counted by protocol errors in bursts and read back to back
+    // over the ring: every read returns a value of the last 98 ns, and from
+    // 98 ns after the last change every read is exact, for 1 us
+    task automatic check_status_freshness(int peer);
+      int gaps[8] = '{0, 0, 6, 20, 60, 150, 400, 900};
+      logic sent;
+      logic [31:0] value;
+      real at;
+      real bound;
+      int reads;
+      int exact_reads;
+      sent = 1'b0;
+      bound = STATUS_AGE_NS + STATUS_EVENT_NS;
+      fork
+        begin
+          foreach (gaps[i]) begin
+            wait_ns(real'(gaps[i]));
+            void'(ctx_submit(1'b1, peer, 3, 128'(builder.random_next()), 0));
+          end
+          while (ctx_requests.size() > 0 || ctx_expectations.size() > 0 || fab_ctx_req_valid) begin
+            @(posedge clk_fab);
+          end
+          sent = 1'b1;
+        end
+      join_none
+      reads = 0;
+      exact_reads = 0;
+      forever begin
+        ring_read_timed(ADDR_CTX_ERRORS, value, at);
+        reads++;
+        if (value[31:16] != 16'd0 || !ctx_error_history.readable(value[15:0], at, bound)) begin
+          report_error($sformatf("CTX_ERRORS reads %0d at %0.0f ns, not a value of the last %0.0f ns (%0d then, %0d now)",
+                                 value, at, bound, ctx_error_history.value_at(at - bound), ctx_errors_model));
+        end
+        if (sent && at > ctx_error_history.last_change() + bound) begin
+          exact_reads++;
+          if (value !== 32'(ctx_errors_model)) begin
+            report_error($sformatf("CTX_ERRORS reads %0d %0.0f ns after its last change, expected %0d", value,
+                                   at - ctx_error_history.last_change(), ctx_errors_model));
+          end
+          if (at > ctx_error_history.last_change() + bound + CROSSING_NS) begin
+            break;
+          end
+        end
+      end
+      $display("[%0.0f ns] CTX_ERRORS = %0d, %0d reads, the last %0d exact", $realtime, ctx_errors_model, reads,
+               exact_reads);
+    endtask
+
     // every descriptor's occasion fed and every record back
     task automatic wait_quiet(real timeout);
       real limit;
@@ -1745,7 +1816,7 @@
              $realtime > waiting_start_time + 1023.0 * core_period && !in_reset_window($realtime);
     endfunction
 
-    // while the block is idle, no clock gate opens, the status snapshot's two aside, and no SRAM is enabled
+    // while the block is idle, no clock gate opens and no SRAM is enabled
     task automatic check_idle();
       int background;
       real limit;
@@ -1775,10 +1846,33 @@
       ring_background_percent = background;
     endtask
 
+    // A result waits behind the Kalman unit, for a locked peer or the full
+    // result queue, and every occasion fed has had the time to finish its
+    // correlation and detection, so no detection runs and the work gate stays
+    // shut. Nothing may leave the pipeline meanwhile.
+    task automatic check_work_hold(real duration);
+      int records;
+      int taken;
+      records = records_received;
+      taken = re_accepted;
+      wait_quiet_instant();
+      $display("[%0.0f ns] work-gate hold window of %0.0f ns", $realtime, duration);
+      work_hold_window = 1'b1;
+      wait_ns(duration);
+      wait_quiet_instant();
+      work_hold_window = 1'b0;
+      work_hold_windows++;
+      if (records_received != records || re_accepted != taken) begin
+        report_error($sformatf("stimulus: %0d records and %0d REs passed in the work-gate hold window",
+                               records_received - records, re_accepted - taken));
+      end
+    endtask
+
     // the work gate's cycles and the parameter SRAM's enables over the run
     function automatic void check_activity();
       longint bound;
       longint wanted;
+      string faults[$];
       if (!activity_judged) begin
         return;
       end
@@ -1788,30 +1882,45 @@
             monitors, work_gates, param_rams, status_gates));
         return;
       end
-      // at most 816 cycles per detection, plus the cycles of context access or result wait
-      bound = longint'(WORK_CYCLES_PER_OCCASION) * longint'(detections) + work_wait_cycles;
-      $display("activity: work gate clocked in %0d cycles out of core reset, at most %0d for %0d detections and %0d %s",
-               work_cycles, bound, detections, work_wait_cycles, "cycles of context access or result wait");
-      $display("activity: %0d cycles of context access, %0d of result wait", access_cycles, result_wait_cycles);
+      // at most 816 cycles per detection, with nothing for the cycles in which a result waits
+      bound = longint'(WORK_CYCLES_PER_OCCASION) * longint'(detections);
+      $display("activity: work gate clocked in %0d cycles out of core reset, at most %0d for %0d detections",
+               work_cycles, bound, detections);
+      $display("activity: %0d cycles of context access and %0d of result wait, which release 1.0 allowed besides",
+               access_cycles, result_wait_cycles);
+      $display("activity: work gate clocked in %0d cycles of %0d windows in which a result waited", work_hold_edges,
+               work_hold_windows);
 
       // once per Kalman update, store read and load write
       wanted = longint'(kalman_updates) + longint'(store_reads) + longint'(loads_written);
       $display("activity: parameter SRAM enabled in %0d cycles for %0d updates, %0d stores and %0d loads", param_enables,
                kalman_updates, store_reads, loads_written);
-      $display("activity: %0d gated clock edges and SRAM enables while the block was idle, %0d of %s", idle_faults,
-               status_idle_edges, "the status snapshot's gates besides");
+      $display("activity: %0d gated clock edges and SRAM enables while the block was idle, %0d of them %s", idle_faults,
+               status_idle_edges, "at the status snapshot's gates");
 
+      // every rule's verdict is printed before the run stops
       if (idle_faults > 0) begin
-        report_error($sformatf("%0d gated clock edges or SRAM enables while the block was idle", idle_faults));
+        faults.push_back($sformatf("%0d gated clock edges or SRAM enables while the block was idle", idle_faults));
       end
       if (work_cycles > bound) begin
-        report_error($sformatf("work gate of the first-path detector clocked in %0d cycles, over %0d (%0d %s, %0d %s)",
-                               work_cycles, bound, detections, "detections", work_wait_cycles,
-                               "cycles of context access or result wait"));
+        faults.push_back($sformatf("work gate of the first-path detector clocked in %0d cycles, over %0d for %0d %s",
+                                   work_cycles, bound, detections, "detections"));
+      end
+      if (work_hold_edges > 0) begin
+        faults.push_back($sformatf("work gate of the first-path detector clocked in %0d cycles while a result waited",
+                                   work_hold_edges));
       end
       if (param_enables != wanted) begin
-        report_error($sformatf("parameter SRAM enabled in %0d cycles, expected %0d (%0d updates, %0d stores, %0d loads)",
-                               param_enables, wanted, kalman_updates, store_reads, loads_written));
+        faults.push_back($sformatf("parameter SRAM enabled in %0d cycles, expected %0d (%0d updates, %0d stores, %0d %s)",
+                                   param_enables, wanted, kalman_updates, store_reads, loads_written, "loads"));
+      end
+      foreach (faults[i]) begin
+        if (i < faults.size() - 1) begin
+          error_count++;
+          $display("[%0.0f ns] BENCH FAIL %s", $realtime, faults[i]);
+        end else begin
+          report_error(faults[i]);
+        end
       end
     endfunction
 
@@ -1819,6 +1928,7 @@
       logic [31:0] id;
       model = new();
       framing = new();
+      ctx_error_history = new();
       ring_registers_default();
       push_config(0.0);
       for (int peer = 0; peer < PEERS; peer++) begin
@@ -1930,6 +2040,7 @@
       framing.core_reset(staged_lost);
       records_done = 0;
       ctx_errors_model = 0;
+      ctx_error_history.set(16'd0, $realtime);
       previous_correlation_low = 0.0;
       previous_duration = 0.0;
       ctx_reset_flush();
@@ -2106,6 +2217,16 @@
       check_peer_store(3);
       check_peer_store(5);
       check_peer_store(9);
+
+      // a core reset with nothing in flight clears the counters, which read 0
+      // from 1 us after the crossing reopens
+      wait_ns(CROSSING_NS);
+      assert_reset(DOMAIN_CORE);
+      wait_ns(200.0);
+      release_reset(DOMAIN_CORE);
+      core_reset_effects(1'b0);
+      wait_ns(REOPEN_NS);
+      check_status(0);
     endtask
 
     task automatic test_reset_fab();
@@ -2351,6 +2472,19 @@
       check_status(0);
       check_peer_store(7);
       check_peer_store(8);
+
+      // a ring reset with nothing in flight: no counter changes, and the
+      // status reads as before from 1 us after the crossing reopens
+      ring_background_percent = 0;
+      wait_ns(CROSSING_NS);
+      assert_reset(DOMAIN_RING);
+      ring_registers_default();
+      push_config($realtime);
+      wait_ns(200.0);
+      release_reset(DOMAIN_RING);
+      framing.ring_reset();
+      wait_ns(REOPEN_NS);
+      check_status(0);
     endtask
 
     task automatic test_backpressure();
@@ -2398,6 +2532,8 @@
       if (occasion_serial < 257) begin
         report_error($sformatf("pipeline stalled after only %0d occasions", occasion_serial));
       end
+      // results wait behind the full queue
+      check_work_hold(20000.0);
       tready_mode = 1;
       wait_quiet(400000.0);
       tready_mode = 0;
@@ -2879,6 +3015,8 @@
       if (records_received != start_records) begin
         report_error("an occasion of a locked peer gave its record before the load finished");
       end
+      wait_ns(1000.0);
+      check_work_hold(5000.0);
       serial = ctx_submit(1'b1, 20, 2, {64'd0, params}, 0);
       wait_quiet(20000.0);
 
@@ -2891,6 +3029,8 @@
       if (records_received != start_records) begin
         report_error("an occasion of a peer locked by an abandoned load gave its record");
       end
+      wait_ns(1000.0);
+      check_work_hold(5000.0);
       void'(ctx_submit(1'b0, 22, 0, '0, 0));
       void'(ctx_submit(1'b0, 22, 1, '0, 0));
       void'(ctx_submit(1'b0, 22, 2, '0, 0));
@@ -2978,6 +3118,8 @@
       if (records_received != start_records) begin
         report_error("an occasion of a locked peer gave its record before the load finished");
       end
+      wait_ns(1000.0);
+      check_work_hold(5000.0);
       void'(ctx_submit(1'b1, peer, 2, {64'd0, params}, 0));
       wait_quiet(20000.0);
     endtask
@@ -3157,11 +3299,61 @@
       wait_ns(1100.0);
       send_for_post(numbers[0], 5.0, 0);
       wait_quiet(30000.0);
+      check_status_freshness(30);
       check_status(0);
       check_peer_store(30);
       check_peer_store(31);
     endtask
 
+    // configured over the ring, then idle with every clock running: the
+    // interval between the two figures gives the idle power of a netlist, and
+    // with +activity it is one idle window
+    task automatic test_idle();
+      logic [31:0] value;
+      real idle_start;
+      real idle_end;
+      ring_background_percent = 0;
+      for (int domain = 0; domain < 4; domain++) begin
+        assert_reset(domain);
+      end
+      wait_ns(200.0);
+      for (int domain = 0; domain < 4; domain++) begin
+        release_reset(domain);
+      end
+      ring_registers_default();
+      push_config($realtime);
+      framing.ring_reset();
+      core_reset_effects(1'b0);
+      wait_ns(REOPEN_NS);
+      ring_write_checked(ADDR_CONTROL, 32'h1);
+      configure(5'd17, 8'h30, 20'd1287, 20'd40);
+      ring_read(ADDR_CONTROL, value);
+      ring_read(ADDR_CORR_CONFIG, value);
+      ring_read(ADDR_HYP_STEP, value);
+      ring_read(ADDR_HYP_BASE, value);
+      check_status(0);
+
+      // the last ring transfer has crossed to clk_core
+      wait_ns(CROSSING_NS + RACE_MARGIN);
+      if (!block_idle()) begin
+        report_error("the block is not idle after its configuration");
+      end
+      wait_quiet_instant();
+      idle_start = $realtime;
+      $display("[%0.0f ns] idle interval of %0.0f ns", idle_start, IDLE_TEST_NS);
+      idle_window = 1'b1;
+      wait_ns(IDLE_TEST_NS);
+      wait_quiet_instant();
+      idle_window = 1'b0;
+      idle_end = $realtime;
+      if (!block_idle()) begin
+        report_error("the block left its idle state in the idle interval");
+      end
+      $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
+      $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end)));
+      check_status(0);
+    endtask
+
     task automatic test_random();
       int peers[4];
       int choice;
@@ -3255,9 +3447,11 @@
       "context": steps.test_context();
       "registers": steps.test_registers();
       "random": steps.test_random();
+      "idle": steps.test_idle();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
-    if (activity_judged) begin
+    // the idle run's interval is its idle window
+    if (activity_judged && test_name != "idle") begin
       steps.check_idle();
     end
     steps.finish_run();
--- a/tb/unit/first_path_tb.sv
+++ b/tb/unit/first_path_tb.sv
@@ -404,6 +404,41 @@
     end
   end
 
+  // Work gate closed while a result waits in REPORT, and open for at most 816 cycles per detection
+  int     work_edges = 0;
+  int     edges_before = 0;
+  bit     was_report = 1'b0;
+  int     report_edges = 0;
+  int     waiting_cycles = 0;
+  int     start_edges = 0;
+  int     worst_detect = 0;
+  bit     detecting = 1'b0;
+
+  always @(posedge dut.work_clk) begin
+    work_edges++;
+  end
+
+  always @(negedge clk) begin
+    if (was_report && work_edges != edges_before) begin
+      report_edges++;
+    end
+    if (dut.state_q == dut.REPORT && !det_ready) begin
+      waiting_cycles++;
+    end
+    was_report = dut.state_q == dut.REPORT;
+    edges_before = work_edges;
+    if (dut.start) begin
+      detecting = 1'b1;
+      start_edges = work_edges;
+    end
+    if (detecting && dut.state_q == dut.REPORT) begin
+      detecting = 1'b0;
+      if (work_edges - start_edges > worst_detect) begin
+        worst_detect = work_edges - start_edges;
+      end
+    end
+  end
+
   // CORDIC sweep against the formula
   int sweep_expected [$];
   int sweep_checked = 0;
@@ -500,6 +535,10 @@
       run(hyps, int'($urandom_range(255)), tag++, int'($urandom_range(1)) * 5);
     end
 
+    // Longest detection: a tap found at 126 of 128 is read with both neighbours
+    make_profile(128, 2, 126);
+    run(128, 64, tag++, 20);
+
     // A second profile is done while the first detection still waits to be taken
     begin
       detection_t first;
@@ -549,6 +588,16 @@
 
     $display("CORDIC vectors checked: %0d, detections checked: %0d", sweep_checked, detections);
     $display("worst cycles from done to release: %0d, to detection: %0d", worst_release, worst_result);
+    $display("work gate open for at most %0d cycles per detection, %0d cycles waiting in REPORT with det_ready low",
+             worst_detect, waiting_cycles);
+    if (report_edges != 0 || waiting_cycles == 0) begin
+      $display("ERROR: work clock edges in REPORT: %0d, waiting cycles: %0d", report_edges, waiting_cycles);
+      errors++;
+    end
+    if (worst_detect > 816) begin
+      $display("ERROR: work gate open for %0d cycles in one detection", worst_detect);
+      errors++;
+    end
     if (sweep_checked != 5098) begin
       $display("ERROR: %0d CORDIC results", sweep_checked);
       errors++;
--- a/tb/unit/ring_node_tb.sv
+++ b/tb/unit/ring_node_tb.sv
@@ -197,21 +197,70 @@
     end
   endtask
 
-  // Longest gap between status snapshots taken in the ring domain
-  int gap = 0;
-  int longest_gap = 0;
+  // Age of the status that a read sees at each ring edge
+  // A value's age is the time since the counters last held it, 0 while they
+  // still do. Values the counters held in the last 1 us are kept for this.
+  localparam realtime STALE_NS = 98.0;
+  localparam realtime SINGLE_NS = 32.0;
+
+  logic [8:0][15:0] past_counts [$];
+  realtime          past_until [$];
+  logic [8:0][15:0] current_counts = '0;
+  realtime          oldest_status = 0.0;
+  bit               status_settled = 1'b0;
+
+  always @(dut.counts) begin
+    past_counts.push_back(current_counts);
+    past_until.push_back($realtime);
+    current_counts = dut.counts;
+    while (past_until.size() > 0 && past_until[0] < $realtime - 1000.0) begin
+      void'(past_counts.pop_front());
+      void'(past_until.pop_front());
+    end
+  end
 
   always @(posedge clk_ring) begin
-    if (!ring_core_rst_n || dut.status_take) begin
-      gap <= 0;
-    end else begin
-      gap <= gap + 1;
+    if (status_settled && ring_core_rst_n && core_ring_rst_n && dut.status_shadow != dut.counts) begin
+      int match;
+      match = -1;
+      for (int i = past_counts.size() - 1; i >= 0 && match < 0; i--) begin
+        if (past_counts[i] == dut.status_shadow) begin
+          match = i;
+        end
+      end
+      if (match < 0) begin
+        check(1'b0, "status shadow holds no value of the counters in the last 1 us");
+      end else if ($realtime - past_until[match] > oldest_status) begin
+        oldest_status = $realtime - past_until[match];
+      end
+    end
+    // The shadow holds counters once the first snapshot after a reset is in
+    if (!ring_core_rst_n || !core_ring_rst_n) begin
+      status_settled = 1'b0;
+    end else if (dut.status_take) begin
+      status_settled = 1'b1;
     end
-    if (gap > longest_gap) begin
-      longest_gap <= gap;
+  end
+
+  // Snapshots and the edges of their gated clocks
+  int snapshots = 0;
+  int hold_edges = 0;
+  int shadow_edges = 0;
+
+  always @(posedge clk_core) begin
+    if (dut.status_start) begin
+      snapshots++;
     end
   end
 
+  always @(posedge dut.status_hold_clk) begin
+    hold_edges++;
+  end
+
+  always @(posedge dut.status_shadow_clk) begin
+    shadow_edges++;
+  end
+
   // Core reset as the reset controller sequences it: ring side closes first
   task automatic core_reset;
     @(negedge clk_ring);
@@ -250,6 +299,10 @@
   bit          ack;
   int          counts [9];
   int          waited;
+  int          snapshots_before;
+  int          hold_before;
+  int          shadow_before;
+  realtime     changed_at;
 
   initial begin
     // Power-up reset
@@ -381,7 +434,7 @@
       waited++;
     end
     check(waited < 100, "status refreshed within 1 us");
-    $display("status refreshed after %0d reads, longest snapshot gap %0d ring cycles", waited, longest_gap);
+    $display("status refreshed after %0d reads", waited);
 
     // Counter wraps at 16 bits
     for (int k = 0; k < 65536; k++) begin
@@ -393,6 +446,37 @@
     wait_ring(12);
     expect_read(8'h11, 32'd1);
 
+    // Snapshot only after a change: none while the counters are still
+    wait_ring(20);
+    snapshots_before = snapshots;
+    hold_before = hold_edges;
+    shadow_before = shadow_edges;
+    wait_ring(200);
+    check(snapshots == snapshots_before, "no snapshot while the counters are still");
+    check(hold_edges == hold_before && shadow_edges == shadow_before, "snapshot clocks still while the counters are");
+    check(!dut.status_req && !dut.status_ack, "status handshake idle while the counters are still");
+    check(dut.status_shadow == dut.counts, "status shadow equals the still counters");
+
+    // One event, one snapshot, and the ring side equal to the counters
+    @(negedge clk_core);
+    events[5] = 1'b1;
+    @(dut.counts);
+    changed_at = $realtime;
+    @(negedge clk_core);
+    events[5] = 1'b0;
+    while (dut.status_shadow != dut.counts && $realtime - changed_at < 1000.0) begin
+      #0.25;
+    end
+    check(dut.status_shadow == dut.counts, "status shadow equals the counters after one event");
+    check($realtime - changed_at <= SINGLE_NS, $sformatf("single change reached the ring after %0.1f ns", $realtime - changed_at));
+    $display("a single change reached the ring side after %0.1f ns", $realtime - changed_at);
+    wait_ring(20);
+    check(snapshots == snapshots_before + 1, $sformatf("%0d snapshots after one event, expected 1", snapshots - snapshots_before));
+    check(hold_edges == hold_before + 1 && shadow_edges == shadow_before + 1, "snapshot registers loaded once");
+    expect_read(8'h16, 32'd7);
+    expect_read(8'h11, 32'd1);
+    expect_read(8'h18, 32'd9);
+
     // Core reset: counters and staging cleared, configuration and queued descriptors sent again
     post_numbered(6, ack);
     post_numbered(7, ack);
@@ -415,6 +499,8 @@
     end
 
     // Ring reset: registers, queue and core copy back to defaults
+    counts = '{2, 0, 1, 0, 0, 3, 0, 0, 1};
+    pulse_events(counts);
     post_numbered(8, ack);
     wait_ring(12);
     expect_read(8'h10, 32'd1);
@@ -431,7 +517,13 @@
     wait_ring(12);
     expect_staged(9);
 
-    check(longest_gap < 100, $sformatf("longest snapshot gap %0d ring cycles", longest_gap));
+    // The ring reset cleared the shadow but not the counters, so a snapshot followed it
+    for (int i = 0; i < 9; i++) begin
+      expect_read(8'(8'h11 + i), 32'(counts[i]));
+    end
+
+    check(oldest_status <= STALE_NS, $sformatf("a read saw status %0.1f ns old", oldest_status));
+    $display("oldest status seen by a read: %0.1f ns", oldest_status);
 
     if (errors == 0) begin
       $display("BENCH PASS");
