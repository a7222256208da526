# Netlist and SPEF of one corner read back in OpenSTA in one mode, timed as sign-off times the layout
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set design [need_env HANDOFF_DESIGN]
set mode [need_env HANDOFF_MODE]
set corner [need_env HANDOFF_CORNER]
set spef [need_file HANDOFF_SPEF]
set sdc [need_file HANDOFF_SDC]
set facts_file [need_env HANDOFF_FACTS]

foreach lib [need_files HANDOFF_LIB_FILES] { read_liberty $lib }
read_verilog [need_file HANDOFF_NETLIST]
link_design $design
set facts [open $facts_file w]
proc fact { args } { puts $::facts [join $args "\t"] }

# Every cell needs a timing view, or its paths would go untimed without a word.
set unviewed [dict create]
set instances [dict create]
foreach instance [sta::network_leaf_instances] {
  dict set instances [get_full_name $instance] 1
  if { [$instance liberty_cell] eq "NULL" } { dict set unviewed [[$instance cell] name] 1 }
}
verdict "timing views" [expr { ![dict size $unviewed] }] \
  "[dict size $instances] instances; cell types without Liberty: [few [dict keys $unviewed]]"

# A net named like an instance: the SPEF's node NAME:N then reads as pin N of that instance.
set clashing [lmap net [get_nets *] {
  set name [get_full_name $net]
  if { ![dict exists $instances $name] } { continue }
  set name
}]
verdict "net and cell names apart" [expr { ![llength $clashing] }] "nets named like a cell: [few $clashing]"

# Parasitics: every driver with a load must be annotated in full.
proc loaded { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    puts "FAIL report_parasitic_annotation names $name, which is no pin"
    exit 1
  }
  # a port's pin has no net of its own in the timer: its net takes the port's name
  set net [expr { [$pin is_top_level_port] ? [lindex [get_nets -quiet $name] 0] : [$pin net] }]
  return [expr { $net ni { NULL {} } && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 }]
}
read_parasitics $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set bare {}
set partial {}
set dangling 0
foreach line [split $text "\n"] {
  if { [regexp {^Found \d+ unannotated drivers} $line] } {
    set section bare
  } elseif { [regexp {^Found \d+ partially unannotated drivers} $line] } {
    set section partial
  } elseif { [regexp {^ (\S.*)$} $line -> name] && $section ne "" } {
    if { ![loaded $name] } { incr dangling; continue }
    lappend $section $name
  } elseif { [regexp {^  \S} $line] && $section eq "partial" } {
    continue
  } elseif { [string trim $line] ne "" } {
    puts "FAIL unparsed line of report_parasitic_annotation: $line"
    exit 1
  }
}
verdict "parasitics" [expr { ![llength $bare] && ![llength $partial] }] \
  "[file tail $spef]: drivers with loads unannotated [few $bare], partially annotated [few $partial]; $dangling drivers without a load"

# The arrival helper leaves the macros out of a clock's mean arrival, and finds them in the LEFs, which OpenSTA
# doesn't read: a copy of the SDC names them right after it sources the helper.
set macros [need_env HANDOFF_MACROS]
set in [open $sdc]
set lines [split [read $in] "\n"]
close $in
set at [lsearch -regexp $lines {^\s*source\s+\S*/sdc\.tcl\s*$}]
if { $at < 0 } {
  puts "FAIL $sdc sources no sdc.tcl"
  exit 1
}
set lines [linsert $lines [expr { $at + 1 }] "proc ::clock_arrival::macros {} { return [list $macros] }"]
set run_sdc [file rootname $facts_file].sdc
set sdc_out [open $run_sdc w]
puts $sdc_out [join $lines "\n"]
close $sdc_out

# Constraints of the mode with the tree built, as sign-off reads them: on-chip variation, recovery and removal, gated
# clock checks. The SPEF is read again after the SDC, whose arrival queries keep each net's reduced model.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $run_sdc
foreach clock [all_clocks] { if { ![$clock is_virtual] } { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

# Reference registers of the port budgets: early and late arrival of the rising clock (ps)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  sta::redirect_string_begin
  report_arrival -digits 3 $::clock_arrival::chosen($key)
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    puts "FAIL no rising arrival of $clock at $label:\n$text"
    exit 1
  }
  fact reference $clock $label $early $late
  puts [format "Reference of %s: %s, early %.2f ps, late %.2f ps" $clock $label $early $late]
}

# Worst slack over all endpoints, and by the clock that captures at each (ps)
foreach { side check } { max setup min hold } {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if { ![string is double -strict $worst] || abs($worst) > 1e6 } {
    puts "FAIL no $check slack in $mode at $corner: $worst"
    exit 1
  }
  set by_clock [dict create]
  set ends 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    incr ends
    set clock [get_property $end endpoint_clock]
    set clock [expr { $clock eq "" ? "unclocked" : [get_name $clock] }]
    set slack [get_property $end slack]
    if { ![dict exists $by_clock $clock] || $slack < [dict get $by_clock $clock] } { dict set by_clock $clock $slack }
  }
  fact worst $check $worst $ends
  puts [format "Netlist %s %s %s: worst %.2f ps over %d endpoints" $mode $corner $check $worst $ends]
  foreach clock [lsort [dict keys $by_clock]] {
    fact clock $check $clock [dict get $by_clock $clock]
    puts [format "  %-10s %9.2f ps" $clock [dict get $by_clock $clock]]
  }
  verdict "$check slack" [expr { $ends > 0 && $worst >= 0 }] [format "%s at %s: worst %.2f ps" $mode $corner $worst]
}

# Worst slack at each port, for the timing model's read-back
foreach { side check } { max setup min hold } {
  foreach port [all_inputs] {
    set ends [find_timing_paths -path_delay $side -from $port -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] } { fact port in $check [get_full_name $port] [get_property [lindex $ends 0] slack] }
  }
  foreach port [all_outputs] {
    set ends [find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] } { fact port out $check [get_full_name $port] [get_property [lindex $ends 0] slack] }
  }
}

close $facts
if { $failures } {
  puts "HANDOFF NETLIST TIMING FAILED: $failures"
  exit 1
}
puts "HANDOFF NETLIST TIMING PASSED"
