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
set figures [dict create]

# Mean arrival at the registers that the chip balances its tree against, and how far a layout may move it
# (specification, "Insertion delay"): release 1.1's figures in the strip (integration notes, "Clocks"), release
# 1.5's in the corner slot, whose chip tree is now balanced to them. The clk_core register spread is held to
# 20 ps at SS in both outlines (specification, "Skew budget").
set outline [expr { [info exists ::env(MOONBOW_OUTLINE)] ? $::env(MOONBOW_OUTLINE) : "strip" }]
if { $outline eq "strip" } {
  set insertion_aims {
    clk_core {SS 254.9 FF 155.0}
    clk_fab  {SS 271.9 FF 170.0}
  }
  set aims_release 1.1
} else {
  set insertion_aims {
    clk_core {SS 247.5 FF 153.6}
    clk_fab  {SS 194.7 FF 120.3}
  }
  set aims_release 1.5
}
set spread_limits { clk_core {SS 20.0} }
set insertion_tolerance 10.0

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
puts [format "  %-9s %-10s %6s %8s %8s %8s %8s" clock sinks count earliest latest mean skew]

# Registers and SRAM clock pins apart, then together; each figure is held to the clock's limit.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create registers {} "SRAM pins" {}]
  # A spare flop behind its closed spare gate has no clock edge in the functional mode and is left out, counted.
  # Any other register without a finite arrival fails.
  set unclocked_spares 0
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || !(abs($arrival) < 1e20) } {
      if { [string match spare_* [get_full_name $pin]] } {
        incr unclocked_spares
      } else {
        lappend unclocked [get_full_name $pin]
      }
      continue
    }
    set group [expr { [get_property [get_cells -of_objects $pin] is_memory] ? "SRAM pins" : "registers" }]
    dict lappend groups $group $arrival
  }
  if { $unclocked_spares } {
    puts "  $name: $unclocked_spares spare flops left out, unclocked behind their closed spare gates"
  }
  if { [llength $unclocked] } {
    verdict "$name arrival" 0 "[llength $unclocked] clock pins without a clock arrival, such as [lindex $unclocked 0]"
  }
  dict set groups "all sinks" [concat [dict get $groups registers] [dict get $groups "SRAM pins"]]
  if { ![llength [dict get $groups "all sinks"]] } {
    verdict "$name arrival" 0 "no sink with a clock arrival"
    continue
  }
  set limited [expr { [dict exists $limits $name] && [llength [dict get $limits $name]] }]
  if { $limited } { lassign [dict get $limits $name] insertion_max skew_max }
  dict for { group arrivals } $groups {
    if { ![llength $arrivals] } { continue }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set skew [expr { $latest - $earliest }]
    puts [format "  %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name $group [llength $arrivals] $earliest $latest $mean $skew]
    dict set figures $name $group [list $earliest $latest $mean $skew]
  }
  if { [llength [dict get $groups "SRAM pins"]] && [llength [dict get $groups registers]] } {
    lassign [dict get $figures $name registers] - - register_mean
    lassign [dict get $figures $name "SRAM pins"] sram_earliest sram_latest sram_mean
    puts [format "  %-9s SRAM pins' lead on the registers' mean: %.1f ps on average, %.1f to %.1f ps" $name \
      [expr { $register_mean - $sram_mean }] [expr { $register_mean - $sram_latest }] [expr { $register_mean - $sram_earliest }]]
  }
  if { [dict exists $insertion_aims $name $corner] && [dict exists $figures $name registers] } {
    set aim [dict get $insertion_aims $name $corner]
    set mean [lindex [dict get $figures $name registers] 2]
    verdict "$name mean insertion" [expr { abs($mean - $aim) <= $insertion_tolerance }] \
      [format "%.1f ps mean at the registers at %s, %+.1f ps from release %s's %.1f (at most %.0f apart)" $mean $corner \
        [expr { $mean - $aim }] $aims_release $aim $insertion_tolerance]
  }
  if { [dict exists $spread_limits $name $corner] && [dict exists $figures $name registers] } {
    set spread_max [dict get $spread_limits $name $corner]
    set spread [lindex [dict get $figures $name registers] 3]
    verdict "$name register spread" [expr { $spread <= $spread_max }] \
      [format "%.1f ps from the earliest to the latest register at %s (at most %.0f)" $spread $corner $spread_max]
  }
  if { !$limited } { continue }
  verdict "$name insertion" [expr { [lindex [dict get $figures $name "all sinks"] 1] <= $insertion_max }] \
    [format "%.1f ps latest arrival at %s (at most %d)" [lindex [dict get $figures $name "all sinks"] 1] $corner $insertion_max]
  foreach group { registers "SRAM pins" "all sinks" } {
    if { ![dict exists $figures $name $group] } { continue }
    set skew [lindex [dict get $figures $name $group] 3]
    verdict "$name skew, [lindex $group 0]" [expr { $skew <= $skew_max }] \
      [format "%.1f ps from earliest to latest, %s, at %s (at most %d)" $skew $group $corner $skew_max]
  }
}

finish "CLOCK TREE CHECK ($corner)"
