# Corner models in use at a top, against each other
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set out [need_env HANDOFF_DIR]
set logs [need_env HANDOFF_LOGS]
set design [need_env HANDOFF_DESIGN]
set clock_ports [need_env HANDOFF_CLOCKS]
set corners [need_env HANDOFF_CORNERS]
set period 10000

# The top links the block as the integration does: its abstract for the layout, a model a corner for timing.
foreach lef [need_files HANDOFF_LEF_FILES] { read_lef $lef }
read_lef [need_file HANDOFF_BLOCK_LEF]
define_corners {*}$corners
foreach corner $corners {
  set lib_file $out/${design}_$corner.lib
  if { ![file readable $lib_file] } {
    puts "FAIL missing input: $lib_file"
    exit 1
  }
  read_liberty -corner $corner $lib_file
}

# A top with one instance of the block, written from the first corner's ports
set library ${design}_[lindex $corners 0]
set cell [lindex [get_lib_cells $library/$design] 0]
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
set wrapper $logs/$top.v
set file [open $wrapper w]
puts $file "module $top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design $top

# Constraints: all clocks at one period and phase, and zero port delays, so that a path's slack gives its delay
foreach clock $clock_ports {
  create_clock -name $clock -period $period [get_ports $clock]
}
set reference [lindex $clock_ports 0]
set data_inputs [lmap port [all_inputs] { if { [get_name $port] in $clock_ports } { continue } ; set port }]
set_input_delay 0 -clock $reference $data_inputs
set_output_delay 0 -clock $reference [all_outputs]

# The clocks are propagated, as at a top with its tree built: with ideal clocks the timer takes the block's own
# insertion delay off its clock-to-output arcs.
set_propagated_clock [all_clocks]

# Clock-to-output at each output, and setup and hold at each input pin of the block
proc delays_by_pin { corner } {
  set found [dict create]
  foreach side { max min } {
    foreach end [find_timing_paths -scenes $corner -path_delay $side -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      set delay [expr { $side eq "max" ? $::period - $slack : $slack }]
      dict set found output [get_full_name [get_property $end endpoint]] $side [list $delay [get_name [get_property $end startpoint_clock]]]
    }
    foreach end [find_timing_paths -scenes $corner -path_delay $side -from $::data_inputs -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if { ![string match u_block/* [get_full_name $pin]] } { continue }
      set slack [get_property $end slack]
      set check [expr { $side eq "max" ? $::period - $slack : -$slack }]
      dict set found input [get_full_name $pin] $side [list $check [get_name [get_property $end endpoint_clock]]]
    }
  }
  return $found
}

proc range_by_clock { entries side } {
  set ranges [dict create]
  dict for { pin sides } $entries {
    if { ![dict exists $sides $side] } { continue }
    lassign [dict get $sides $side] value clock
    dict lappend ranges $clock $value
  }
  return [join [lmap {clock values} $ranges {
    format "%s %.0f..%.0f" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }] {, }]
}

set results [dict create]
foreach corner $corners {
  set found [delays_by_pin $corner]
  dict set results $corner $found
  set outputs [expr { [dict exists $found output] ? [dict get $found output] : {} }]
  set inputs [expr { [dict exists $found input] ? [dict get $found input] : {} }]
  puts "$corner corner, ps:"
  puts "  clock to output, late:  [range_by_clock $outputs max]"
  puts "  clock to output, early: [range_by_clock $outputs min]"
  puts "  input setup:            [range_by_clock $inputs max]"
  puts "  input hold:             [range_by_clock $inputs min]"
  verdict "timed at $corner" [expr { [dict size $outputs] > 0 && [dict size $inputs] > 0 }] \
    "[dict size $outputs] outputs and [dict size $inputs] input pins of the block on timed paths"
}

# The same ports are timed at every corner, and each output is slower at the first corner than at the last.
set first [dict get $results [lindex $corners 0]]
set last [dict get $results [lindex $corners end]]
foreach kind { output input } {
  set first_pins [lsort [dict keys [dict get $first $kind]]]
  set last_pins [lsort [dict keys [dict get $last $kind]]]
  verdict "same ${kind}s at each corner" [expr { $first_pins eq $last_pins }] "[llength $first_pins] and [llength $last_pins]"
}
set not_slower {}
dict for { pin sides } [dict get $first output] {
  if { ![dict exists $last output $pin max] } { continue }
  set slow [lindex [dict get $sides max] 0]
  set fast [lindex [dict get $last output $pin max] 0]
  if { $slow <= $fast } { lappend not_slower "$pin ($slow <= $fast)" }
}
verdict "[lindex $corners 0] slower than [lindex $corners end]" [expr { ![llength $not_slower] }] \
  "late clock to output at [dict size [dict get $first output]] outputs; not slower: [few $not_slower]"

if { $failures } {
  puts "HANDOFF TIMING FAILED: $failures"
  exit 1
}
puts "HANDOFF TIMING PASSED"
