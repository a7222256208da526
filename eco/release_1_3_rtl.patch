diff --git a/doc/interface.rst b/doc/interface.rst
index 9c30cc6..756d7f3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -297,14 +297,19 @@ the core domain within 1 us.
 Registers
 ---------
 
-All registers are 32 bits wide. The status counters are 16-bit counters in
-the core domain that wrap. A read of one returns a copy held in the ring
-domain, which is refreshed by a snapshot after every change of a counter and
-after a reset of either domain. A read returns counters at most 98 ns old,
-and the exact counters once none has changed for that long. For example, a
-read of ``OCC_DONE`` made 110 ns after an occasion was counted includes that
-occasion. A core reset clears the counters, and a reset of either domain
-clears the copy, which reads 0 until the snapshot after the reset.
+All registers are 32 bits wide. The status counters are 16-bit counters in the
+core domain. ``OCC_DONE`` wraps from 0xFFFF to 0, after 0.44 s at the fastest
+occasion rate, so software that takes its differences reads it at least every
+0.4 s. The other eight saturate: at 0xFFFF they stop and hold until a core
+reset, and an event that finds its counter at 0xFFFF is not counted and starts
+no snapshot. Software reads 0xFFFF as "at least 65,535". A read of one returns
+a copy held in the ring domain, which is refreshed by a snapshot after every
+change of a counter and after a reset of either domain. A read returns
+counters at most 98 ns old, and the exact counters once none has changed for
+that long. For example, a read of ``OCC_DONE`` made 110 ns after an occasion
+was counted includes that occasion. A core reset clears the counters, and a
+reset of either domain clears the copy, which reads 0 until the snapshot after
+the reset.
 
 .. list-table::
    :header-rows: 1
@@ -318,8 +323,8 @@ clears the copy, which reads 0 until the snapshot after the reset.
    * - 0x00
      - ``ID``
      - RO
-     - 0x4D01_0008
-     - 15:0 lane count (``LANES``, 8), 23:16 version 1, 31:24 0x4D
+     - 0x4D02_0008
+     - 15:0 lane count (``LANES``, 8), 23:16 version 2, 31:24 0x4D
    * - 0x01
      - ``CONTROL``
      - RW
diff --git a/doc/specification.rst b/doc/specification.rst
index 3585495..7abc3b5 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -38,6 +38,15 @@ scratch. The outline, rows and pins are release 1.1's footprint (see
 release 1.1's (see "Clock trees"), and the layout carries spare cells for a
 later metal-only change.
 
+Release 1.3 is a metal-only change on release 1.2's layout. The eight drop
+and error counters saturate at 0xFFFF in place of wrapping, ``OCC_DONE``
+still wraps, and the version field of ``ID`` reads 2 (see "Ring node"). The
+reason is a review finding on the register map: ``RE_DROPPED`` counts every
+RE that arrives while the block is disabled, so it wrapped after 65,536 REs,
+about half a millisecond at the sample rate, and a read then showed a small
+count. The change is built from spare cells and signal wiring alone (see
+"Spare cells").
+
 Data flow
 ---------
 
@@ -578,9 +587,24 @@ to and from clk_core by handshakes. The register map is in the interface
 specification.
 
 The nine status counters count in clk_core, and a register read returns a
-shadow copy in clk_ring. The copy is refreshed by a snapshot, which is taken
-only after a change. A flag in the core domain is set in every cycle in which
-a counter counts or the counters are reset, and it is held set while the core
+shadow copy in clk_ring. ``OCC_DONE`` wraps, because software follows
+progress by differences of it, and at full rate it would reach 0xFFFF after
+65,535 occasions: 1.7 s at 128 hypotheses, and 0.44 s at 32 hypotheses or
+fewer, where the RE input sets the rate (816 REs of 8.138 ns, 6.64 us an
+occasion). Software that takes differences must therefore read it at least
+every 0.4 s. The eight drop and error counters saturate: at
+0xFFFF a counter counts no more and holds its value until the core reset
+clears it. The hold term is on the counter's clock gate enable, so a full
+counter's gate stays closed when its event comes. The event also changes
+nothing, so it starts no snapshot, as the rules below and under "Clock gating
+and SRAM enables" require. For example, with the block disabled and one RE
+arriving in every clk_smp cycle (8.138 ns), ``RE_DROPPED`` reaches 0xFFFF
+about 0.53 ms after the core reset, and from then on its gate and the status
+crossing stay quiet.
+
+The copy is refreshed by a snapshot, which is taken only after a change. A
+flag in the core domain is set in every cycle in which a counter changes or
+the counters are reset, and it is held set while the core
 side of the status crossing is in reset. A reset of either domain holds both
 sides of the crossing in reset (see "Resets"), which clears the shadow and
 the handshake on the ring side and sets the flag, so a snapshot follows every
@@ -1095,11 +1119,15 @@ positions and length counted again. The neighbour is never a chain's last
 flop, so a new register cannot end a chain and break the chain-end rule under
 "Test". The ECO also renames the flop after the
 register that it becomes, since the functional ECO and sign-off's register
-checks know registers by their RTL names. The prefix thus marks unused spares
-only. A spare gate keeps its name, and the ECO lifts its dont_touch before it
-takes the gate's inputs off the tie net. A spare buffer used for a hold fix is
-renamed as a hold buffer (``hold`` and a number), so that the hold-buffer
-budget counts it.
+checks know registers by their RTL names. A spare gate keeps its name, and
+the ECO lifts its dont_touch before it takes the gate's inputs off the tie
+net. A used gate is therefore told from a free one by its connections: a
+spare is free while every input is on its island's tie net and its output
+drives nothing. Release 1.3 uses 19 spare gates in this way.
+A metal-only change renames no cell either, because its layout must keep
+every cell as it was. The hold-buffer check counts hold buffers by name, so a
+spare buffer used for hold in a metal-only change would not be counted; such
+a change must first extend the check. Release 1.3 needs none.
 
 The spare flops hang on the ungated clocks and are clocked in every cycle,
 also while the block is idle. The idle rule under "Clock gating and SRAM
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 84791ff..52a779d 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -288,27 +288,32 @@ module ring_node #(
 
   // Status counters and snapshot, core side
   logic [8:0][15:0] counts;
+  logic [8:0]       counting;
   logic             status_changed;
   logic             status_dirty;
   logic             status_start;
   logic             status_idle;
   logic             status_hold_clk;
 
+  // OCC_DONE wraps, since software follows progress by its differences; the
+  // drop and error counters saturate.
   status_counters #(
-    .COUNT (9)
+    .COUNT    (9),
+    .SATURATE (9'b1_1111_1110)
   ) u_counters (
-    .clk     (clk_core),
-    .rst_n   (core_rst_n),
-    .scan_en (scan_en),
-    .events  ({ev_ctx_error, ev_re_dropped, ev_profile_wait, ev_desc_dropped, ev_occ_reset,
-               ev_occ_truncated, ev_occ_tag_mismatch, ev_occ_no_desc, ev_occ_done}),
-    .counts  (counts)
+    .clk      (clk_core),
+    .rst_n    (core_rst_n),
+    .scan_en  (scan_en),
+    .events   ({ev_ctx_error, ev_re_dropped, ev_profile_wait, ev_desc_dropped, ev_occ_reset,
+                ev_occ_truncated, ev_occ_tag_mismatch, ev_occ_no_desc, ev_occ_done}),
+    .counting (counting),
+    .counts   (counts)
   );
 
   // Dirty starts at 1 so that a snapshot follows every reset of either
   // side, since a ring reset clears the shadow but not the counters.
-  assign status_changed = ev_occ_done | ev_occ_no_desc | ev_occ_tag_mismatch | ev_occ_truncated | ev_occ_reset |
-                          ev_desc_dropped | ev_profile_wait | ev_re_dropped | ev_ctx_error | !core_rst_n;
+  // An event at a full counter changes nothing, so it starts no snapshot.
+  assign status_changed = (|counting) | !core_rst_n;
   assign status_start = status_dirty & status_idle;
 
   always_ff @(posedge clk_core) begin
diff --git a/rtl/ring_regs.sv b/rtl/ring_regs.sv
index e4afda3..6cb714c 100644
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -60,7 +60,7 @@ module ring_regs #(
   localparam logic [7:0] REG_RE_DROPPED = 8'h18;
   localparam logic [7:0] REG_CTX_ERRORS = 8'h19;
 
-  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h01, 16'(LANES)};
+  localparam logic [31:0] ID_VALUE = {8'h4D, 8'h02, 16'(LANES)};
 
   logic        hit;
   logic        hit_write;
diff --git a/rtl/status_counters.sv b/rtl/status_counters.sv
index de4a170..0beca4b 100644
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -1,21 +1,30 @@
-// Wrapping 16-bit event counters of the core domain
+// 16-bit event counters of the core domain. A counter whose bit in SATURATE
+// is set stops at 0xFFFF until the reset; the others wrap. The hold term is on
+// the clock gate's enable, so a full counter keeps its gate closed, and
+// counting shows the cycles in which a counter actually changes.
 module status_counters #(
-  parameter int COUNT = 9
+  parameter int               COUNT    = 9,
+  parameter logic [COUNT-1:0] SATURATE = '0
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_en,
   input  logic [COUNT-1:0]       events,
+  output logic [COUNT-1:0]       counting,
   output logic [COUNT-1:0][15:0] counts
 );
 
   for (genvar i = 0; i < COUNT; i++) begin : g_counter
     logic        counter_clk;
+    logic        full;
     logic [15:0] value;
 
+    assign full = SATURATE[i] & (&value);
+    assign counting[i] = events[i] & !full;
+
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (events[i] | !rst_n),
+      .enable      (counting[i] | !rst_n),
       .test_enable (scan_en),
       .gated_clk   (counter_clk)
     );
