diff --git a/rtl/first_path.sv b/rtl/first_path.sv
index 78d8add..1332730 100644
--- a/rtl/first_path.sv
+++ b/rtl/first_path.sv
@@ -96,11 +96,13 @@ module first_path (
   end
 
   // Detection registers, clocked only while a detection runs
+  // The result waits in REPORT with the gate closed. The reads have drained
+  // by then, and the result fields were loaded on the way in.
   logic work_clk;
 
   clock_gate u_work_gate (
     .clk         (clk),
-    .enable      ((state_q != IDLE) | start | !rst_n),
+    .enable      (((state_q != IDLE) & (state_q != REPORT)) | start | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (work_clk)
   );
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 266763a..84791ff 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -2,7 +2,7 @@
 // to clk_core. Configuration and descriptors go to the core domain, and the
 // status snapshot comes back, each by a four-phase request and acknowledge
 // handshake whose data registers stay still while the request is up. The
-// status counters run in the core domain and are snapshotted continuously.
+// status counters run in the core domain and are snapshotted after a change.
 module ring_node #(
   parameter int LANES = 8
 ) (
@@ -288,6 +288,8 @@ module ring_node #(
 
   // Status counters and snapshot, core side
   logic [8:0][15:0] counts;
+  logic             status_changed;
+  logic             status_dirty;
   logic             status_start;
   logic             status_idle;
   logic             status_hold_clk;
@@ -303,8 +305,21 @@ module ring_node #(
     .counts  (counts)
   );
 
-  // A new snapshot starts as soon as the previous handshake has closed.
-  assign status_start = status_idle;
+  // Dirty starts at 1 so that a snapshot follows every reset of either
+  // side, since a ring reset clears the shadow but not the counters.
+  assign status_changed = ev_occ_done | ev_occ_no_desc | ev_occ_tag_mismatch | ev_occ_truncated | ev_occ_reset |
+                          ev_desc_dropped | ev_profile_wait | ev_re_dropped | ev_ctx_error | !core_rst_n;
+  assign status_start = status_dirty & status_idle;
+
+  always_ff @(posedge clk_core) begin
+    if (!core_ring_rst_n) begin
+      status_dirty <= 1'b1;
+    end else if (status_changed) begin
+      status_dirty <= 1'b1;
+    end else if (status_start) begin
+      status_dirty <= 1'b0;
+    end
+  end
 
   clock_gate u_status_hold_gate (
     .clk         (clk_core),
@@ -338,6 +353,10 @@ module ring_node #(
   status_hold_stable: assert property (@(posedge clk_core) disable iff (core_ring_rst_n !== 1'b1)
     status_req |=> !status_req || $stable(status_hold));
 
+  // A clean snapshot equals the counters
+  status_clean_exact: assert property (@(posedge clk_core) disable iff (core_ring_rst_n !== 1'b1)
+    !status_dirty |-> status_hold == counts);
+
   // Staged descriptor held until popped
   desc_pop_when_valid: assert property (@(posedge clk_core) disable iff (core_ring_rst_n !== 1'b1)
     desc_pop |-> desc_valid);
