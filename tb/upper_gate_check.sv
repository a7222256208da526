// Upper clock gates. A unit's upper gate u_upper_gate clocks every other clock gate of the unit and of its
// submodules, so a leaf gate whose enable (ENA | SE) is high on an edge at which its upper gate is closed is a fault:
// the leaf gets no edge and its registers miss the load. Both enables are taken as they were just before the edge of
// the upper gate's free clock. A run that finds no upper gate, or no leaf gate beneath any upper gate, is a fault
// too.
//
// The leaves of an upper gate at P.u_upper_gate (P.u_fab_upper_gate on the fabric clock of a unit of two clocks)
// are the other ICG cells whose paths start with P. A leaf that gets an edge of its own while its upper gate gives
// none, such as an SRAM wrapper's gate on the free clock or a gate of another clock, sits on a tree of its own: it is
// counted apart and not judged. The monitor is bound into the cell and names the wrapper it sits in, as the activity
// monitors do. The bench cannot read this package, so a fault
// ends the run with $error, and the final block gives the verdict when the run goes on to its end.

// gates, upper gates and their leaves
package upper_gate_check_pkg;

  // an upper gate of the unit's main clock, and one of the fabric clock in a unit of two clocks
  localparam string UPPER_GATE = "u_upper_gate";
  localparam string FAB_UPPER_GATE = "u_fab_upper_gate";

  // every ICG cell, in the order its monitor starts
  string gate_path[$];
  bit gate_upper[$];
  bit enable_now[$];
  // the enable as the time step began
  bit enable_start[$];
  realtime enable_changed[$];
  realtime clock_rise[$];

  // last edge of each upper gate
  realtime upper_edge[$];
  bit upper_open[$];
  int upper_first[$];
  int upper_count[$];

  // upper gate and leaf pairs, by upper gate
  int pair_upper[$];
  int pair_leaf[$];
  bit pair_enabled[$];
  bit pair_reported[$];
  bit pair_apart[$];

  // the same pairs, by leaf
  int leaf_pairs[$];
  int leaf_first[$];
  int leaf_count[$];

  bit resolved = 1'b0;
  string setup_fault = "";
  int upper_gates = 0;
  int upper_gate_leaves = 0;
  int leaves_apart = 0;
  longint edges = 0;
  longint closed_edges = 0;
  longint faults = 0;
  bit figures_done = 1'b0;

  function automatic int add_gate(string path, bit enable);
    gate_path.push_back(path);
    gate_upper.push_back(moonbow_activity_pkg::is_instance(path, UPPER_GATE)
                         || moonbow_activity_pkg::is_instance(path, FAB_UPPER_GATE));
    enable_now.push_back(enable);
    enable_start.push_back(enable);
    enable_changed.push_back(-1.0);
    clock_rise.push_back(-1.0);
    upper_edge.push_back(-1.0);
    upper_open.push_back(1'b0);
    upper_first.push_back(0);
    upper_count.push_back(0);
    leaf_first.push_back(0);
    leaf_count.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic void set_enable(int gate, bit enable, realtime now);
    if (enable_changed[gate] != now) begin
      enable_start[gate] = enable_now[gate];
      enable_changed[gate] = now;
    end
    enable_now[gate] = enable;
  endfunction

  // enable just before the edge
  function automatic bit enable_before(int gate, realtime now);
    return enable_changed[gate] == now ? enable_start[gate] : enable_now[gate];
  endfunction

  // the path up to its last dot
  function automatic string unit_of(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return "";
  endfunction

  function automatic bit starts_with(string path, string prefix);
    return path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // upper gates and leaves by name
  function automatic void resolve();
    string unit;
    if (resolved) begin
      return;
    end
    resolved = 1'b1;

    // leaves of each upper gate
    foreach (gate_path[upper]) begin
      if (gate_upper[upper]) begin
        unit = unit_of(gate_path[upper]);
        upper_gates++;
        upper_first[upper] = pair_leaf.size();
        foreach (gate_path[leaf]) begin
          if (leaf != upper && starts_with(gate_path[leaf], {unit, "."})) begin
            pair_upper.push_back(upper);
            pair_leaf.push_back(leaf);
            pair_enabled.push_back(1'b0);
            pair_reported.push_back(1'b0);
            pair_apart.push_back(1'b0);
          end
        end
        upper_count[upper] = pair_leaf.size() - upper_first[upper];
        upper_gate_leaves += upper_count[upper];
        $display("upper gate check: upper gate %s above %0d leaf gates", gate_path[upper], upper_count[upper]);
      end
    end
    if (upper_gates == 0) begin
      setup_fault = $sformatf("no upper gate (%s) among the %0d clock gates", UPPER_GATE, gate_path.size());
    end

    // upper gates of each leaf
    foreach (gate_path[leaf]) begin
      leaf_first[leaf] = leaf_pairs.size();
      foreach (pair_leaf[pair]) begin
        if (pair_leaf[pair] == leaf) begin
          leaf_pairs.push_back(pair);
        end
      end
      leaf_count[leaf] = leaf_pairs.size() - leaf_first[leaf];
    end
  endfunction

  function automatic void set_apart(int pair);
    if (!pair_apart[pair]) begin
      pair_apart[pair] = 1'b1;
      leaves_apart++;
      $display("upper gate check: leaf gate %s clocked apart from its upper gate %s", gate_path[pair_leaf[pair]],
               gate_path[pair_upper[pair]]);
    end
  endfunction

  // leaf enables at an upper edge
  function automatic void upper_rise(int upper, realtime now);
    bit open;
    open = enable_before(upper, now);
    upper_edge[upper] = now;
    upper_open[upper] = open;
    edges++;
    if (!open) begin
      closed_edges++;
    end
    for (int pair = upper_first[upper]; pair < upper_first[upper] + upper_count[upper]; pair++) begin
      if (open) begin
        // end of a closed window
        pair_reported[pair] = 1'b0;
        pair_enabled[pair] = 1'b0;
      end else begin
        pair_enabled[pair] = enable_before(pair_leaf[pair], now);
      end
    end
  endfunction

  // closed edge verdict, leaves reported
  function automatic int judge_closed_edge(int upper, realtime at);
    int leaf;
    int reported;
    reported = 0;
    for (int pair = upper_first[upper]; pair < upper_first[upper] + upper_count[upper]; pair++) begin
      leaf = pair_leaf[pair];
      // an edge of its own
      if (clock_rise[leaf] == at) begin
        set_apart(pair);
      end else if (pair_enabled[pair] && !pair_apart[pair]) begin
        faults++;
        // the first edge of each window
        if (!pair_reported[pair]) begin
          $display("[%0.0f ns] BENCH FAIL leaf gate %s enabled while its upper gate %s is closed", at,
                   gate_path[leaf], gate_path[upper]);
          reported++;
        end
        pair_reported[pair] = 1'b1;
      end
    end
    return reported;
  endfunction

  // leaf edge without its upper edge
  function automatic void check_leaf_edge(int leaf, realtime at);
    int pair;
    int upper;
    for (int i = leaf_first[leaf]; i < leaf_first[leaf] + leaf_count[leaf]; i++) begin
      pair = leaf_pairs[i];
      upper = pair_upper[pair];
      if (upper_edge[upper] != at || !upper_open[upper]) begin
        set_apart(pair);
      end
    end
  endfunction

  // upper gates with no leaf beneath them, such as one above registers only, and the check as a whole
  function automatic string empty_upper();
    int beneath;
    int judged;
    judged = 0;
    foreach (gate_path[upper]) begin
      if (gate_upper[upper]) begin
        beneath = 0;
        for (int pair = upper_first[upper]; pair < upper_first[upper] + upper_count[upper]; pair++) begin
          beneath += pair_apart[pair] ? 0 : 1;
        end
        if (beneath == 0) begin
          $display("upper gate check: upper gate %s has no leaf gate beneath it (%0d clocked apart)", gate_path[upper],
                   upper_count[upper]);
        end
        judged += beneath;
      end
    end
    if (judged == 0) begin
      return "no leaf gate beneath any upper gate";
    end
    return "";
  endfunction

endpackage

// one ICG cell, as an upper gate, a leaf or both
module upper_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);
  timeunit 1ns;
  timeprecision 1ps;

  import upper_gate_check_pkg::*;

  int gate;
  bit added = 1'b0;
  bit closed_pending = 1'b0;
  realtime closed_edge;
  bit leaf_pending = 1'b0;
  realtime leaf_edge;

  initial begin
    gate = add_gate(moonbow_activity_pkg::wrapper_of($sformatf("%m")), ENA | SE);
    added = 1'b1;
  end

  always @(ENA or SE) begin
    if (added) begin
      set_enable(gate, ENA | SE, $realtime);
    end
  end

  always @(posedge CLK) begin
    if (added) begin
      // names resolved at the first edge
      if (!resolved) begin
        resolve();
        if (setup_fault != "") begin
          $display("[%0.0f ns] BENCH FAIL upper gate check: %s", $realtime, setup_fault);
          $error("upper gate check: %s", setup_fault);
        end
      end

      clock_rise[gate] = $realtime;
      if (leaf_count[gate] > 0) begin
        leaf_pending = 1'b1;
        leaf_edge = $realtime;
      end
      if (gate_upper[gate]) begin
        upper_rise(gate, $realtime);
        closed_pending = !upper_open[gate];
        closed_edge = $realtime;
      end
    end
  end

  // judged half a cycle later
  always @(negedge CLK) begin
    if (leaf_pending) begin
      leaf_pending = 1'b0;
      check_leaf_edge(gate, leaf_edge);
    end
    if (closed_pending) begin
      closed_pending = 1'b0;
      if (judge_closed_edge(gate, closed_edge) > 0) begin
        $error("upper gate check: a leaf gate enabled while its upper gate %s is closed", gate_path[gate]);
      end
    end
  end

  // figures and verdict, once for the run
  final begin
    string fault;
    if (!figures_done) begin
      figures_done = 1'b1;
      resolve();
      $display("FIGURE upper_gates %0d", upper_gates);
      $display("FIGURE upper_gate_leaves %0d", upper_gate_leaves);
      $display("FIGURE upper_gate_leaves_apart %0d", leaves_apart);
      $display("FIGURE upper_gate_edges %0d", edges);
      $display("FIGURE upper_gate_closed_edges %0d", closed_edges);
      $display("FIGURE upper_gate_faults %0d", faults);

      fault = setup_fault;
      if (fault == "") begin
        fault = empty_upper();
      end
      if (fault == "" && edges == 0) begin
        fault = "no edge of an upper gate checked";
      end
      if (fault == "" && faults > 0) begin
        fault = $sformatf("%0d leaf gate enables on edges at which their upper gate was closed", faults);
      end
      if (fault != "") begin
        $display("[%0.0f ns] BENCH FAIL upper gate check: %s", $realtime, fault);
        $error("upper gate check: %s", fault);
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L upper_gate_check u_upper_check (.CLK(CLK), .ENA(ENA), .SE(SE));
