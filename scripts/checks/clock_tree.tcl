# Insertion delay and skew of each clock tree at one corner (CHECK_CORNER), from the propagated clocks
source [file dirname [info script]]/layout.tcl

# Limits by clock; clk_smp and clk_ring are reported without one.
set limits {
  clk_core {350 80}
  clk_fab  {350 80}
  clk_smp  {}
  clk_ring {}
}
set corner $::env(CHECK_CORNER)

read_layout

# Without a tree the clocks are ideal, and no latency or skew can be measured: that is a failure, not a pass.
set networks [clock_networks $clock_ports]
dict for { port network } $networks {
  dict with network {
    puts [format "%-9s %5d sinks, %5d without a buffer from the port, %4d tree buffers, %3d clock gates" $port \
      $sinks $unbuffered $buffers $gates]
  }
}
if { ![tree_built $networks] } {
  dict for { port network } $networks {
    verdict "$port tree" 0 "not built at $corner: [dict get $network unbuffered] of [dict get $network sinks] sinks\
      hang on the port without a buffer, so clocks are ideal here"
  }
  finish "CLOCK TREE CHECK ($corner)"
}

set timing [read_timing]
puts "Clock arrival at the sinks at $corner ($timing), ps"
puts [format "  %-9s %6s %8s %8s %8s %8s %16s" clock sinks earliest latest mean skew "registers' skew"]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set register_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } { continue }
    lappend arrivals $arrival
    if { ![get_property [get_cells -of_objects $pin] is_memory] } { lappend register_arrivals $arrival }
  }
  if { ![llength $arrivals] } {
    verdict "$name arrival" 0 "no sink with a clock arrival"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set skew [expr { $latest - $earliest }]
  set register_skew [expr { [tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals] }]
  puts [format "  %-9s %6d %8.1f %8.1f %8.1f %8.1f %16.1f" $name [llength $arrivals] $earliest $latest $mean $skew \
    $register_skew]

  # The SRAMs hang early on the register tree on purpose, and still count into the skew.
  if { [dict exists $limits $name] && [llength [dict get $limits $name]] } {
    lassign [dict get $limits $name] insertion_max skew_max
    verdict "$name insertion" [expr { $latest <= $insertion_max }] \
      [format "%.1f ps latest arrival at %s (at most %d)" $latest $corner $insertion_max]
    verdict "$name skew" [expr { $skew <= $skew_max }] \
      [format "%.1f ps between earliest and latest sink at %s (at most %d)" $skew $corner $skew_max]
  }
}

finish "CLOCK TREE CHECK ($corner)"
