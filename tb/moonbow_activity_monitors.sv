// Activity monitors of the clock gates and SRAMs (specification, "Clock gating and SRAM enables"). A gated clock
// edge or an SRAM enable inside an idle window that the bench opens is a fault, and so is an edge of the
// first-path detector's work gate inside a window in which a result waits for the Kalman unit, and so is an edge
// of RE_DROPPED's gate or of a status snapshot's gate inside a window in which RE_DROPPED is full and REs are
// dropped. The work gate and the parameter SRAM are also counted for the bench's checks at the end of a run.
//
// Each clock_gate wrapper holds one ICG cell, whose GCLK is the wrapper's gated_clk, and each SRAM wrapper one
// macro, whose enables are the wrapper's ce (we and re for the register file). The monitors are bound into the cell
// and the macros, which stay when sign-off flattens the design for its mutants, and name the wrapper they sit in.
// Only the extra bench of signoff/moonbow_slr.toml reads this file, since the design's own bench may not reach
// inside the design.

// rising edges of a gated clock
module gate_activity (
  input logic gated_clk
);
  import moonbow_activity_pkg::*;

  string wrapper;
  bit work_gate;
  bit status_gate;
  bit re_dropped_gate;
  bit reported = 1'b0;
  bit hold_reported = 1'b0;
  bit full_reported = 1'b0;

  initial begin
    wrapper = wrapper_of($sformatf("%m"));
    work_gate = is_instance(wrapper, WORK_GATE);
    status_gate = is_instance(wrapper, STATUS_HOLD_GATE) || is_instance(wrapper, STATUS_SHADOW_GATE);
    re_dropped_gate = is_instance(wrapper, RE_DROPPED_GATE);
    monitors++;
    if (work_gate) begin
      work_gates++;
    end
    if (status_gate) begin
      status_gates++;
    end
    if (re_dropped_gate) begin
      re_dropped_gates++;
    end
  end

  always @(posedge gated_clk) begin
    if (idle_window) begin
      idle_faults++;
      if (status_gate) begin
        status_idle_edges++;
      end
      // the first edge of each window
      if (!reported) begin
        $display("[%0.0f ns] BENCH FAIL clock gate %s open while the block is idle", $realtime, wrapper);
      end
      reported = 1'b1;
    end else begin
      reported = 1'b0;
    end
    if (work_gate && work_hold_window) begin
      work_hold_edges++;
      if (!hold_reported) begin
        $display("[%0.0f ns] BENCH FAIL work gate %s clocked while a result waits for the Kalman unit", $realtime,
                 wrapper);
      end
      hold_reported = 1'b1;
    end else if (work_gate) begin
      hold_reported = 1'b0;
    end
    if ((re_dropped_gate || status_gate) && full_counter_window) begin
      full_counter_edges++;
      if (!full_reported) begin
        $display("[%0.0f ns] BENCH FAIL clock gate %s open while RE_DROPPED is full and REs are dropped", $realtime,
                 wrapper);
      end
      full_reported = 1'b1;
    end else if (re_dropped_gate || status_gate) begin
      full_reported = 1'b0;
    end
    if (work_gate && !core_reset_window) begin
      work_cycles++;
    end
  end
endmodule

// cycles with an SRAM's enable high
module enable_activity (
  input logic clk,
  input logic enable
);
  import moonbow_activity_pkg::*;

  string wrapper;
  bit param_ram;
  bit reported = 1'b0;

  initial begin
    wrapper = wrapper_of($sformatf("%m"));
    param_ram = is_instance(wrapper, PARAM_RAM);
    monitors++;
    if (param_ram) begin
      param_rams++;
    end
  end

  always @(posedge clk) begin
    if (idle_window && enable !== 1'b0) begin
      idle_faults++;
      // the first enable of each window
      if (!reported) begin
        $display("[%0.0f ns] BENCH FAIL SRAM %s enabled while the block is idle", $realtime, wrapper);
      end
      reported = 1'b1;
    end else if (!idle_window) begin
      reported = 1'b0;
    end
    if (param_ram && enable === 1'b1) begin
      param_enables++;
    end
  end
endmodule

bind ICGx1_ASAP7_75t_L gate_activity u_activity (.gated_clk(GCLK));
bind fakeram_256x64 enable_activity u_activity (.clk(clk), .enable(ce_in));
bind fakeram7_256x32 enable_activity u_activity (.clk(clk), .enable(ce_in));
bind fakeram7_64x256 enable_activity u_activity (.clk(clk), .enable(ce_in));
bind fakeram7_128x64 enable_activity u_activity (.clk(clk), .enable(ce_in));
bind fakeregfile_64x64 enable_activity u_write_activity (.clk(wclk), .enable(wen_in));
bind fakeregfile_64x64 enable_activity u_read_activity (.clk(rclk), .enable(ren_in));
