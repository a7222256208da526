# Inputs and verdicts of the hand-off scripts: a missing input stops the session with its name

proc need_env { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "FAIL missing input: $variable is not set"
    exit 1
  }
  return $::env($variable)
}

proc need_file { variable } {
  set path [need_env $variable]
  if { ![file readable $path] || [file size $path] == 0 } {
    puts "FAIL missing input: $variable = $path is missing or empty"
    exit 1
  }
  return $path
}

proc need_files { variable } {
  set paths [need_env $variable]
  foreach path $paths {
    if { ![file readable $path] || [file size $path] == 0 } {
      puts "FAIL missing input: $path (from $variable) is missing or empty"
      exit 1
    }
  }
  return $paths
}

set failures 0
proc verdict { check ok detail } {
  puts [format "%-4s %-28s %s" [expr { $ok ? "PASS" : "FAIL" }] $check $detail]
  if { !$ok } { incr ::failures }
}

# SDC's constraint commands and object queries as OpenSTA has them: the hand-off's constraints use no others.
set sdc_constraints {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
  set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
  set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set sdc_queries {
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells get_lib_pins
  get_libs get_nets get_pins get_ports
}

# Port groups from "name=regexp ...": the first whose expression matches the port's name, else "other"
proc port_group { groups name } {
  foreach entry $groups {
    lassign [split $entry =] group pattern
    if { [regexp -- $pattern $name] } { return $group }
  }
  return other
}

# SPEF with its own path divider
proc read_parasitics { spef args } {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# A count, with the first few names
proc few { items } {
  if { ![llength $items] } { return none }
  return "[llength $items] ([lrange $items 0 3])"
}
