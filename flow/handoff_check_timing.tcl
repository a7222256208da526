# Port budgets of one mode at one corner, read from the block's timing model in a top with one instance of it
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set design [need_env HANDOFF_DESIGN]
set mode [need_env HANDOFF_MODE]
set corner [need_env HANDOFF_CORNER]
set logs [need_env HANDOFF_LOGS]
set model [need_file HANDOFF_MODEL]
set block_facts [need_file HANDOFF_BLOCK_FACTS]
set tolerance [need_env HANDOFF_MODEL_TOLERANCE]
set tolerance_share [need_env HANDOFF_MODEL_TOLERANCE_SHARE]
set facts_file [need_env HANDOFF_FACTS]

# The top links the block as the integration does: its abstract for the layout, the model for timing, and the
# corner's cells for the SDC's driving cells.
foreach lef [need_files HANDOFF_LEF_FILES] { read_lef $lef }
read_lef [need_file HANDOFF_BLOCK_LEF]
foreach lib [need_files HANDOFF_LIB_FILES] { read_liberty $lib }
read_liberty $model
set library ${design}_${mode}_$corner
set cell [lindex [get_lib_cells -quiet $library/$design] 0]
if { $cell eq "" } {
  puts "FAIL $model has no cell $design in a library $library"
  exit 1
}

# A top with one instance of the block, written from the model's ports
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  if { [$port is_pwr_gnd] } { continue }
  set name [$port name]
  set direction [get_property [lindex [get_lib_pins $library/$design/$name] 0] direction]
  set range ""
  if { [$port is_bus] } {
    set indices {}
    set members [$port member_iterator]
    while { [$members has_next] } {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$iterator finish
set top ${design}_model_top
set wrapper $logs/${top}_${mode}_$corner.v
set file [open $wrapper w]
puts $file "module $top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design $top

# The reference registers of the budgets and the block's slack at each port, from the netlist's read-back with the
# hand-off's SDC
set references [dict create]
set flat [dict create]
set in [open $block_facts]
while { [gets $in line] >= 0 } {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    reference { dict lappend references [lindex $fields 1] [lrange $fields 2 4] }
    port { dict set flat [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] [lindex $fields 4] }
  }
}
close $in
if { ![dict size $references] || ![dict size $flat] } {
  puts "FAIL $block_facts holds no reference register or no port slack"
  exit 1
}

# The block's SDC at the top. Its derates are inside the model's arcs, and its internal pins are inside the black
# box. A budget counts from the clock's arrival at a register of the block, which the model does not hold: the
# registers outside take a virtual clock whose latency is the early and late arrival at that reference register.
set in [open [need_file HANDOFF_SDC]]
set lines [split [read $in] "\n"]
close $in
set commands {}
set pending ""
foreach line $lines {
  append pending $line
  if { [info complete $pending] } {
    lappend commands $pending
    set pending ""
  } else {
    append pending "\n"
  }
}
set dropped [dict create]
set referenced 0
set kept {}
set reference {-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]}
foreach command $commands {
  if { [regexp {^\s*set_(input|output)_delay\M} $command] && [regexp -- $reference $command -> clock pin] } {
    incr referenced
    set side [expr { [regexp {\s-max\M} $command] ? "late" : "" }][expr { [regexp {\s-min\M} $command] ? "early" : "" }]
    if { $side ni { late early } } { set side "early late" }
    regsub -- $reference $command "-clock \[at_reference $clock $pin [list $side]\]" command
  }
  if { [regexp {^\s*set_timing_derate\M} $command] } {
    dict incr dropped "derate"
  } elseif { [regexp {\mget_pins\M} $command] } {
    dict incr dropped "internal pins"
  } else {
    lappend kept $command
  }
}
set top_sdc $logs/${top}_${mode}_$corner.sdc
set sdc_out [open $top_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "Top constraints: [file tail $::env(HANDOFF_SDC)] without [join [lmap {kind count} $dropped { string cat "$count $kind" }] {, }] commands, $referenced port delays from an outside clock"

# The outside clock's early latency comes from the register of the -min delays, its late one from that of the -max.
proc at_reference { clock pin sides } {
  set outside ${clock}_outside
  set found [expr { [dict exists $::references $clock] ? [lsearch -inline -index 0 -exact [dict get $::references $clock] $pin] : "" }]
  if { $found eq "" } {
    puts "FAIL the netlist's read-back with the hand-off SDC gives no arrival of $clock at $pin"
    exit 1
  }
  lassign $found label early late
  if { ![llength [get_clocks -quiet $outside]] } {
    set master [get_clocks $clock]
    create_clock -name $outside -period [get_property $master period] \
      -waveform [lmap edge [$master waveform] { sta::time_sta_ui $edge }]
    set_clock_latency -source -early $early [get_clocks $outside]
    set_clock_latency -source -late $late [get_clocks $outside]
    lappend ::outside_clocks $clock
  }
  foreach side $sides { set_clock_latency -source -$side [set $side] [get_clocks $outside] }
  return $outside
}
set outside_clocks {}
source $top_sdc
foreach clock [all_clocks] { if { ![$clock is_virtual] } { set_propagated_clock $clock } }

# The outside clocks take the uncertainty of their clock, as the timer holds it.
set written $logs/${top}_${mode}_${corner}_written.sdc
write_sdc -no_timestamp $written
set in [open $written]
set text [read $in]
close $in
foreach clock $outside_clocks {
  foreach side { setup hold } {
    set pattern [format {^set_clock_uncertainty -%s (\S+) (?:\[get_clocks \{?)?%s(?:\}?\])?\s*$} $side $clock]
    if { ![regexp -line $pattern $text -> value] } {
      puts "FAIL no $side uncertainty of $clock in the written constraints"
      exit 1
    }
    set_clock_uncertainty -$side $value [get_clocks ${clock}_outside]
  }
}

# Slack at each port whose delay counts from an outside clock: its budget (ps)
set facts [open $facts_file w]
set groups [dict create]
foreach { side check } { max setup min hold } {
  foreach { kind ports } [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      set ends [find_timing_paths -path_delay $side [expr { $kind eq "in" ? "-from" : "-to" }] $port \
        -group_path_count 1 -endpoint_path_count 1]
      if { ![llength $ends] } { continue }
      set end [lindex $ends 0]
      set clock [get_property $end [expr { $kind eq "in" ? "startpoint_clock" : "endpoint_clock" }]]
      if { $clock eq "" || ![regexp {^(\S+)_outside$} [get_name $clock] -> clock] } { continue }
      set slack [get_property $end slack]
      set block_slack [expr { [dict exists $flat $kind $check $name] ? [dict get $flat $kind $check $name] : "" }]
      puts $facts [join [list port $kind $check $name $clock $slack $block_slack] "\t"]
      dict lappend groups "$clock $kind $check" [list $name $slack $block_slack]
    }
  }
}

puts [format "%-24s %6s %10s %10s %10s %10s  %s" "budget ports, ps" ports "worst" "block" "optimism" "pessimism" "worst port"]
foreach group [lsort [dict keys $groups]] {
  lassign $group clock kind check
  set entries [dict get $groups $group]
  set worst ""
  set optimism -1e9
  set pessimism -1e9
  set unmatched {}
  set optimistic {}
  set block_worst ""
  foreach entry $entries {
    lassign $entry name slack block_slack
    if { $worst eq "" || $slack < [lindex $worst 1] } { set worst $entry }
    if { $block_slack eq "" } { lappend unmatched $name; continue }
    if { $block_worst eq "" || $block_slack < $block_worst } { set block_worst $block_slack }
    set optimism [expr { max($optimism, $slack - $block_slack) }]
    set pessimism [expr { max($pessimism, $block_slack - $slack) }]
    if { $slack - $block_slack > $tolerance + $tolerance_share * max($block_slack, 0) } {
      lappend optimistic [format "%s %+.2f of %.2f" $name [expr { $slack - $block_slack }] $block_slack]
    }
  }
  lassign $worst worst_port worst_slack
  puts [format "%-24s %6d %10.2f %10s %10.2f %10.2f  %s" "$clock $kind $check" [llength $entries] $worst_slack \
    [expr { $block_worst eq "" ? "-" : [format %.2f $block_worst] }] $optimism $pessimism $worst_port]
  puts $facts [join [list group $clock $kind $check [llength $entries] $worst_slack $worst_port $block_worst $optimism $pessimism] "\t"]
  verdict "budget $clock $kind $check" [expr { $worst_slack >= 0 }] [format "worst %.2f ps at %s" $worst_slack $worst_port]
  verdict "model $clock $kind $check" [expr { ![llength $unmatched] && ![llength $optimistic] }] \
    [format "against the netlist: at most %.2f ps more slack, %.2f ps less; more than %s ps and %s of the slack: %s; ports the netlist does not time: %s" \
      $optimism $pessimism $tolerance $tolerance_share [few $optimistic] [few $unmatched]]
}
close $facts

# Every budget clock of the SDC gives ports at this corner.
set timed [lsort -unique [lmap group [dict keys $groups] { lindex $group 0 }]]
verdict "budgets timed" [expr { [llength $outside_clocks] && [lsort $outside_clocks] eq $timed }] \
  "clocks with budgets in the SDC: [lsort $outside_clocks]; with timed ports: $timed"

if { $failures } {
  puts "HANDOFF TIMING FAILED: $failures"
  exit 1
}
puts "HANDOFF TIMING PASSED"
