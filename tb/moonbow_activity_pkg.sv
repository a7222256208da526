// Clock-gate and SRAM-enable activity, shared by the bench and the monitors of tb/moonbow_activity_monitors.sv
package moonbow_activity_pkg;

  // the wrapper instances that the specification's counts name
  localparam string WORK_GATE = "u_first_path.u_work_gate";
  localparam string PARAM_RAM = "u_peer_context.u_param_ram";
  // the status snapshot's gates, clk_core and clk_ring
  localparam string STATUS_HOLD_GATE = "u_ring_node.u_status_hold_gate";
  localparam string STATUS_SHADOW_GATE = "u_ring_node.u_status_shadow_gate";
  // the RE_DROPPED counter's gate, clk_core
  localparam string RE_DROPPED_GATE = "u_ring_node.u_counters.g_counter[7].u_gate";

  // set by the bench
  bit idle_window = 1'b0;
  bit core_reset_window = 1'b1;
  // a detection result waits for the Kalman unit and no detection can run
  bit work_hold_window = 1'b0;
  // RE_DROPPED is full and no other counter changes
  bit full_counter_window = 1'b0;

  // counted by the monitors
  int monitors = 0;
  int work_gates = 0;
  int param_rams = 0;
  int status_gates = 0;
  int re_dropped_gates = 0;
  int idle_faults = 0;
  longint status_idle_edges = 0;
  longint work_cycles = 0;
  longint work_hold_edges = 0;
  longint param_enables = 0;
  longint full_counter_edges = 0;

  // the wrapper instance of a monitor bound into the cell or macro inside it: the path less its last two names,
  // written the same whether the design keeps its hierarchy or is flattened with escaped names
  function automatic string wrapper_of(string monitor_path);
    string path;
    int names;
    path = "";
    for (int i = 0; i < monitor_path.len(); i++) begin
      if (monitor_path[i] != "\\" && monitor_path[i] != " ") begin
        path = {path, monitor_path.substr(i, i)};
      end
    end
    names = 0;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        names++;
      end
      if (names == 2) begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  // true when the path ends in the given instance
  function automatic bit is_instance(string path, string name);
    string tail;
    if (path.len() < name.len() + 1) begin
      return 1'b0;
    end
    tail = path.substr(path.len() - name.len() - 1, path.len() - 1);
    return tail == {".", name};
  endfunction

endpackage
