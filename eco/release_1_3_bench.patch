diff --git a/tb/moonbow_activity_monitors.sv b/tb/moonbow_activity_monitors.sv
index 6f65882..20bf2e1 100644
--- a/tb/moonbow_activity_monitors.sv
+++ b/tb/moonbow_activity_monitors.sv
@@ -1,7 +1,8 @@
 // Activity monitors of the clock gates and SRAMs (specification, "Clock gating and SRAM enables"). A gated clock
 // edge or an SRAM enable inside an idle window that the bench opens is a fault, and so is an edge of the
-// first-path detector's work gate inside a window in which a result waits for the Kalman unit. The work gate and
-// the parameter SRAM are also counted for the bench's checks at the end of a run.
+// first-path detector's work gate inside a window in which a result waits for the Kalman unit, and so is an edge
+// of RE_DROPPED's gate or of a status snapshot's gate inside a window in which RE_DROPPED is full and REs are
+// dropped. The work gate and the parameter SRAM are also counted for the bench's checks at the end of a run.
 //
 // Each clock_gate wrapper holds one ICG cell, whose GCLK is the wrapper's gated_clk, and each SRAM wrapper one
 // macro, whose enables are the wrapper's ce (we and re for the register file). The monitors are bound into the cell
@@ -18,13 +19,16 @@ module gate_activity (
   string wrapper;
   bit work_gate;
   bit status_gate;
+  bit re_dropped_gate;
   bit reported = 1'b0;
   bit hold_reported = 1'b0;
+  bit full_reported = 1'b0;
 
   initial begin
     wrapper = wrapper_of($sformatf("%m"));
     work_gate = is_instance(wrapper, WORK_GATE);
     status_gate = is_instance(wrapper, STATUS_HOLD_GATE) || is_instance(wrapper, STATUS_SHADOW_GATE);
+    re_dropped_gate = is_instance(wrapper, RE_DROPPED_GATE);
     monitors++;
     if (work_gate) begin
       work_gates++;
@@ -32,6 +36,9 @@ module gate_activity (
     if (status_gate) begin
       status_gates++;
     end
+    if (re_dropped_gate) begin
+      re_dropped_gates++;
+    end
   end
 
   always @(posedge gated_clk) begin
@@ -58,6 +65,16 @@ module gate_activity (
     end else if (work_gate) begin
       hold_reported = 1'b0;
     end
+    if ((re_dropped_gate || status_gate) && full_counter_window) begin
+      full_counter_edges++;
+      if (!full_reported) begin
+        $display("[%0.0f ns] BENCH FAIL clock gate %s open while RE_DROPPED is full and REs are dropped", $realtime,
+                 wrapper);
+      end
+      full_reported = 1'b1;
+    end else if (re_dropped_gate || status_gate) begin
+      full_reported = 1'b0;
+    end
     if (work_gate && !core_reset_window) begin
       work_cycles++;
     end
diff --git a/tb/moonbow_activity_pkg.sv b/tb/moonbow_activity_pkg.sv
index be70c1b..71bf445 100644
--- a/tb/moonbow_activity_pkg.sv
+++ b/tb/moonbow_activity_pkg.sv
@@ -7,23 +7,29 @@ package moonbow_activity_pkg;
   // the status snapshot's gates, clk_core and clk_ring
   localparam string STATUS_HOLD_GATE = "u_ring_node.u_status_hold_gate";
   localparam string STATUS_SHADOW_GATE = "u_ring_node.u_status_shadow_gate";
+  // the RE_DROPPED counter's gate, clk_core
+  localparam string RE_DROPPED_GATE = "u_ring_node.u_counters.g_counter[7].u_gate";
 
   // set by the bench
   bit idle_window = 1'b0;
   bit core_reset_window = 1'b1;
   // a detection result waits for the Kalman unit and no detection can run
   bit work_hold_window = 1'b0;
+  // RE_DROPPED is full and no other counter changes
+  bit full_counter_window = 1'b0;
 
   // counted by the monitors
   int monitors = 0;
   int work_gates = 0;
   int param_rams = 0;
   int status_gates = 0;
+  int re_dropped_gates = 0;
   int idle_faults = 0;
   longint status_idle_edges = 0;
   longint work_cycles = 0;
   longint work_hold_edges = 0;
   longint param_enables = 0;
+  longint full_counter_edges = 0;
 
   // the wrapper instance of a monitor bound into the cell or macro inside it: the path less its last two names,
   // written the same whether the design keeps its hierarchy or is flattened with escaped names
diff --git a/tb/moonbow_model_pkg.sv b/tb/moonbow_model_pkg.sv
index 88f74e9..869b98f 100644
--- a/tb/moonbow_model_pkg.sv
+++ b/tb/moonbow_model_pkg.sv
@@ -30,6 +30,24 @@ package moonbow_model_pkg;
     logic [15:0] m;
   } detection_t;
 
+  // ID register: 0x4D, version 2, lane count 8
+  localparam logic [31:0] ID_VALUE = 32'h4D02_0008;
+
+  // status counters: OCC_DONE wraps, the other eight hold at 0xFFFF
+  localparam logic [15:0] COUNT_FULL = 16'hFFFF;
+
+  function automatic logic [15:0] count_saturating(logic [15:0] value);
+    return value == COUNT_FULL ? value : value + 16'd1;
+  endfunction
+
+  // a status register after a number of events
+  function automatic logic [15:0] status_of_events(longint events, logic saturates);
+    if (saturates && events >= longint'(COUNT_FULL)) begin
+      return COUNT_FULL;
+    end
+    return 16'(events);
+  endfunction
+
   // indices into the status counter array
   typedef enum int {
     COUNT_OCC_NO_DESC,
@@ -501,8 +519,9 @@ package moonbow_model_pkg;
       end
     endfunction
 
+    // the six kept here all saturate
     function void count(count_kind_t kind);
-      counts[kind] = counts[kind] + 16'd1;
+      counts[kind] = count_saturating(counts[kind]);
     endfunction
 
     function void post(descriptor_t posted, real time_posted);
diff --git a/tb/moonbow_slr_tb.sv b/tb/moonbow_slr_tb.sv
index 79cc92b..985131a 100644
--- a/tb/moonbow_slr_tb.sv
+++ b/tb/moonbow_slr_tb.sv
@@ -171,7 +171,6 @@ module moonbow_slr_tb;
   localparam logic [7:0] ADDR_CTX_ERRORS = 8'h19;
   localparam logic [7:0] RING_WINDOW = 8'h5C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D01_0008;
   localparam logic [31:0] CORR_CONFIG_DEFAULT = 32'h0000_4012;
   localparam logic [31:0] HYP_STEP_DEFAULT = 32'h0000_0505;
 
@@ -1444,7 +1443,7 @@ module moonbow_slr_tb;
     end else begin
       expectation.data = 128'd0;
       ctx_errors_model++;
-      ctx_error_history.set(16'(ctx_errors_model), $realtime);
+      ctx_error_history.set(status_of_events(ctx_errors_model, 1'b1), $realtime);
     end
     ctx_expectations.push_back(expectation);
   endfunction
@@ -1760,15 +1759,15 @@ module moonbow_slr_tb;
     function automatic int status_wanted(int offset, int profile_waits);
       case (offset)
         16: return framing.queue.size() > 0 ? framing.queue.size() - 1 : 0;
-        17: return records_done;
+        17: return int'(status_of_events(records_done, 1'b0));
         18: return int'(framing.counts[COUNT_OCC_NO_DESC]);
         19: return int'(framing.counts[COUNT_OCC_TAG_MISMATCH]);
         20: return int'(framing.counts[COUNT_OCC_TRUNCATED]);
         21: return int'(framing.counts[COUNT_OCC_RESET]);
         22: return int'(framing.counts[COUNT_DESC_DROPPED]);
-        23: return profile_waits;
+        23: return profile_waits < 0 ? -1 : int'(status_of_events(profile_waits, 1'b1));
         24: return int'(framing.counts[COUNT_RE_DROPPED]);
-        default: return ctx_errors_model;
+        default: return int'(status_of_events(ctx_errors_model, 1'b1));
       endcase
     endfunction
 
@@ -1817,9 +1816,9 @@ module moonbow_slr_tb;
         end
         if (sent && at > ctx_error_history.last_change() + bound) begin
           exact_reads++;
-          if (value !== 32'(ctx_errors_model)) begin
+          if (value !== 32'(status_of_events(ctx_errors_model, 1'b1))) begin
             report_error($sformatf("CTX_ERRORS reads %0d %0.0f ns after its last change, expected %0d", value,
-                                   at - ctx_error_history.last_change(), ctx_errors_model));
+                                   at - ctx_error_history.last_change(), status_of_events(ctx_errors_model, 1'b1)));
           end
           if (at > ctx_error_history.last_change() + bound + CROSSING_NS) begin
             break;
@@ -2019,6 +2018,47 @@ module moonbow_slr_tb;
       end
     endtask
 
+    // RE_DROPPED at 0xFFFF and every other counter still: REs dropped with the
+    // block disabled count no more, so its gate stays closed and no status
+    // snapshot starts ("Ring node")
+    task automatic check_full_counter(int count);
+      re_item_t item;
+      longint edges;
+      read_status(ADDR_RE_DROPPED, int'(COUNT_FULL));
+      if (activity_judged && re_dropped_gates != 1) begin
+        report_error($sformatf("activity monitors: %0d RE_DROPPED gates, expected 1", re_dropped_gates));
+      end
+      ring_write_checked(ADDR_CONTROL, 32'h0);
+      wait_ns(CROSSING_NS + RACE_MARGIN);
+      edges = full_counter_edges;
+      wait_quiet_instant();
+      $display("[%0.0f ns] full-counter window for %0d dropped REs", $realtime, count);
+      full_counter_window = 1'b1;
+      for (int i = 0; i < count; i++) begin
+        item.data = 48'(builder.random_next());
+        item.index = make_index(4 * (i % 204) + 2, 1, 4'(i));
+        item.gap = 0;
+        item.wait_post = -1;
+        re_queue.push_back(item);
+      end
+      wait_re_idle(20000.0);
+      // the last REs through the FIFO and the descrambler
+      wait_ns(500.0);
+      wait_quiet_instant();
+      full_counter_window = 1'b0;
+      if (activity_judged) begin
+        $display("[%0.0f ns] activity: %0d edges of RE_DROPPED's and the status gates in the full-counter window",
+                 $realtime, full_counter_edges - edges);
+        if (full_counter_edges != edges) begin
+          report_error($sformatf("%0d edges of RE_DROPPED's or a status snapshot's gate while RE_DROPPED was full",
+                                 full_counter_edges - edges));
+        end
+      end
+      read_status(ADDR_RE_DROPPED, int'(COUNT_FULL));
+      ring_write_checked(ADDR_CONTROL, 32'h1);
+      wait_ns(CROSSING_NS + RACE_MARGIN);
+    endtask
+
     // the parameter SRAM's enables since a mark, against the Kalman updates,
     // store reads and load writes counted since
     function automatic void check_param_window(longint enables, int counted, string what);
@@ -2107,9 +2147,9 @@ module moonbow_slr_tb;
       wait_ns(INITIAL_RESET_NS + REOPEN_NS + 100.0);
       ring_read(ADDR_ID, id);
       lanes = int'(id[15:0]);
-      if (id[31:16] != 16'h4D01 || lanes < 1) begin
-        report_error($sformatf("ID reads %h", id));
-        lanes = 8;
+      if (id !== ID_VALUE) begin
+        report_error($sformatf("ID reads %h, expected %h", id, ID_VALUE));
+        lanes = int'(ID_VALUE[15:0]);
       end
     endtask
 
@@ -2730,7 +2770,7 @@ module moonbow_slr_tb;
       configure(5'd18, 8'h08, 20'd1285, 20'd0);
       wait_ns(1200.0);
 
-      // RE_DROPPED passes 65535 and wraps
+      // RE_DROPPED passes 65535 and holds
       for (int i = 0; i < 65536 + 37; i++) begin
         item.data = 48'(builder.random_next());
         item.index = make_index(4 * (i % 204) + 2, 1, 4'(i));
@@ -2738,6 +2778,9 @@ module moonbow_slr_tb;
         item.wait_post = -1;
         re_queue.push_back(item);
       end
+      wait_re_idle(200000.0);
+      wait_ns(CROSSING_NS + RACE_MARGIN);
+      check_full_counter(1024);
 
       tready_mode = 2;
       for (int n = 0; n < total; n++) begin
diff --git a/tb/unit/ring_node_tb.sv b/tb/unit/ring_node_tb.sv
index 8809c60..bffcbb1 100644
--- a/tb/unit/ring_node_tb.sv
+++ b/tb/unit/ring_node_tb.sv
@@ -261,6 +261,25 @@ module ring_node_tb;
     shadow_edges++;
   end
 
+  // Edges of each counter's gated clock
+  int counter_edges [9] = '{default: 0};
+
+  for (genvar i = 0; i < 9; i++) begin : g_counter_edges
+    always @(posedge dut.u_counters.g_counter[i].counter_clk) begin
+      counter_edges[i]++;
+    end
+  end
+
+  // Snapshot flag while only full counters see events
+  bit full_window = 1'b0;
+  int flag_cycles = 0;
+
+  always @(posedge clk_core) begin
+    if (full_window && (dut.status_changed || dut.status_dirty || dut.status_start || dut.status_req)) begin
+      flag_cycles++;
+    end
+  end
+
   // Core reset as the reset controller sequences it: ring side closes first
   task automatic core_reset;
     @(negedge clk_ring);
@@ -303,6 +322,7 @@ module ring_node_tb;
   int          hold_before;
   int          shadow_before;
   realtime     changed_at;
+  int          edges_before [9];
 
   initial begin
     // Power-up reset
@@ -314,7 +334,7 @@ module ring_node_tb;
     wait_ring(20);
 
     // Reset values and unused addresses
-    expect_read(8'h00, 32'h4D01_0008);
+    expect_read(8'h00, 32'h4D02_0008);
     expect_read(8'h01, 32'h0000_0001);
     expect_read(8'h02, 32'h0000_4012);
     expect_read(8'h03, 32'h0000_0505);
@@ -372,7 +392,7 @@ module ring_node_tb;
 
     // Read-only and unused addresses: acknowledged and ignored
     write_acked(8'h00, 32'h0);
-    expect_read(8'h00, 32'h4D01_0008);
+    expect_read(8'h00, 32'h4D02_0008);
     write_acked(8'h10, 32'h7);
     expect_read(8'h10, 32'h0);
     write_acked(8'h11, 32'h55);
@@ -522,6 +542,96 @@ module ring_node_tb;
       expect_read(8'(8'h11 + i), 32'(counts[i]));
     end
 
+    // Saturation: every counter to 0xFFFF from a core reset
+    core_reset();
+    wait_ring(12);
+    for (int k = 0; k < 65535; k++) begin
+      @(negedge clk_core);
+      events = '1;
+    end
+    @(negedge clk_core);
+    events = '0;
+    wait_ring(12);
+    for (int i = 0; i < 9; i++) begin
+      expect_read(8'(8'h11 + i), 32'hFFFF);
+    end
+
+    // Events at the eight full counters: gates closed, no flag, no snapshot
+    wait_ring(20);
+    snapshots_before = snapshots;
+    hold_before = hold_edges;
+    shadow_before = shadow_edges;
+    edges_before = counter_edges;
+    flag_cycles = 0;
+    full_window = 1'b1;
+    for (int i = 1; i < 9; i++) begin
+      @(negedge clk_core);
+      events[i] = 1'b1;
+      @(negedge clk_core);
+      events[i] = 1'b0;
+    end
+    repeat (200) begin
+      @(negedge clk_core);
+      events = 9'h1FE;
+    end
+    @(negedge clk_core);
+    events = '0;
+    wait_ring(20);
+    full_window = 1'b0;
+    for (int i = 1; i < 9; i++) begin
+      check(counter_edges[i] == edges_before[i],
+            $sformatf("gate of counter %0d opened %0d times at 0xFFFF", i, counter_edges[i] - edges_before[i]));
+      check(dut.counts[i] == 16'hFFFF, $sformatf("counter %0d left 0xFFFF: %h", i, dut.counts[i]));
+    end
+    check(flag_cycles == 0,
+          $sformatf("snapshot flag or request up in %0d cycles of events at full counters", flag_cycles));
+    check(snapshots == snapshots_before,
+          $sformatf("%0d snapshots from events at full counters", snapshots - snapshots_before));
+    check(hold_edges == hold_before && shadow_edges == shadow_before, "snapshot clocks still at full counters");
+    for (int i = 0; i < 9; i++) begin
+      expect_read(8'(8'h11 + i), 32'hFFFF);
+    end
+
+    // OCC_DONE wraps to 0 and counts on, with the others full in the same cycle
+    snapshots_before = snapshots;
+    edges_before = counter_edges;
+    @(negedge clk_core);
+    events = '1;
+    @(negedge clk_core);
+    events = '0;
+    wait_ring(12);
+    check(snapshots == snapshots_before + 1,
+          $sformatf("%0d snapshots after OCC_DONE wrapped, expected 1", snapshots - snapshots_before));
+    check(counter_edges[0] == edges_before[0] + 1, "gate of OCC_DONE opened once to wrap");
+    for (int i = 1; i < 9; i++) begin
+      check(counter_edges[i] == edges_before[i], $sformatf("gate of counter %0d opened at 0xFFFF with OCC_DONE", i));
+    end
+    expect_read(8'h11, 32'd0);
+    for (int i = 1; i < 9; i++) begin
+      expect_read(8'(8'h11 + i), 32'hFFFF);
+    end
+    for (int k = 0; k < 3; k++) begin
+      @(negedge clk_core);
+      events[0] = 1'b1;
+      @(negedge clk_core);
+      events[0] = 1'b0;
+    end
+    wait_ring(12);
+    expect_read(8'h11, 32'd3);
+
+    // Core reset clears the full counters, which count again
+    core_reset();
+    wait_ring(12);
+    for (int i = 0; i < 9; i++) begin
+      expect_read(8'(8'h11 + i), 32'd0);
+    end
+    counts = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
+    pulse_events(counts);
+    wait_ring(12);
+    for (int i = 0; i < 9; i++) begin
+      expect_read(8'(8'h11 + i), 32'(counts[i]));
+    end
+
     check(oldest_status <= STALE_NS, $sformatf("a read saw status %0.1f ns old", oldest_status));
     $display("oldest status seen by a read: %0.1f ns", oldest_status);
 
