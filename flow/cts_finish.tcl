# After the tree: SRAM clocks as early sinks, a buffer under every clock port, constraints on the built tree, repair
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# clk_fab follows clk_core
# Both come edge-aligned from one PLL, and the smaller tree comes out earlier: buffers at its root delay it until
# the mean arrivals at the registers meet.
set fab_root [[$block findBTerm clk_fab] getNet]
set delay_buffers 0
while { $delay_buffers < 12 && [mean_arrival clk_core slow] - [mean_arrival clk_fab slow] > 8.0 } {
  insert_buffer -net [get_nets [$fab_root getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
    -buffer_name clk_fab_delay -net_name clk_fab_delay
  estimate_parasitics -placement
  incr delay_buffers
}
utl::info FLW 944 [format "clk_fab: %d buffers at the root, mean arrival %.1f ps against %.1f ps on clk_core" \
  $delay_buffers [mean_arrival clk_fab slow] [mean_arrival clk_core slow]]

# SRAM clock pins
# Each pin gets a buffer of its own beside it, fed from the net of the clock's buffer tree (never behind a clock
# gate) that brings the pin nearest to the mean arrival of the registers that launch into the SRAM, less the lead.
# The SRAM then samples its inputs later than those registers change them, which is the hold that its inputs need,
# and still reads the data of the same edge. Nets near the pin are tried first, so that the wire to the buffer is
# short and the tree above is not slowed.
set lead $::env(MOONBOW_SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tree_nets [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm $pin_name]
  set root_net [$block findNet $root_name]
  set root_port [[lindex [$root_net getBTerms] 0] getName]

  set arrivals [launch_arrivals $inst $root_port slow]
  if { ![llength $arrivals] } {
    $clock_pin connect $root_net
    utl::warn FLW 941 "$inst_name/$pin_name: no register of $root_port launches into it, left on the port"
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set target [expr { $mean - $lead }]

  # Each try takes the nearest net whose arrival, plus the delay down to the pin that the last try measured,
  # comes within 12 ps of the target; up to six tries, and the best stays.
  if { ![dict exists $tree_nets $root_name] } { dict set tree_nets $root_name [buffer_tree_nets $root_net slow] }
  lassign [$clock_pin getAvgXY] ok pin_x pin_y
  set name [regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin_name
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_clock]
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  set best ""
  set tried {}
  set offset 20.0
  for { set try 0 } { $try < 6 } { incr try } {
    set candidates {}
    foreach candidate [dict get $tree_nets $root_name] {
      lassign $candidate net arrival
      if { [$net getName] in $tried } { continue }
      set miss [expr { abs($arrival + $offset - $target) }]
      lappend candidates [list [expr { $miss <= 12.0 ? 0 : 1 }] [distance_to_net $net $pin_x $pin_y] $miss $net $arrival]
    }
    set candidates [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $candidates]]]
    lassign [lindex $candidates 0] bucket distance miss net net_arrival
    lappend tried [$net getName]
    set input [$buffer findITerm A]
    if { [$input getNet] ne "NULL" } { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    set arrival [rise_arrival [sta_pin $clock_pin] slow]
    set offset [expr { $arrival - $net_arrival }]
    if { $best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target) } { set best [list $net $arrival] }
    if { abs($arrival - $target) <= 8.0 } { break }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
  utl::info FLW 942 [format "%s/%s from %s at %.0f ps, %d launching registers at %.0f to %.0f ps, mean %.0f" \
    $inst_name $pin_name [[lindex $best 0] getName] [lindex $best 1] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}
global_connect

# Clock ports
# A clock of few registers can be left without a tree, and the port would then drive registers directly.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![is_buffer_or_inverter [$iterm getInst]] } { incr direct }
    }
    if { $direct } {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name [get_name $clock]_root_buffer -net_name [get_name $clock]_root
      utl::info FLW 943 "[get_name $clock]: buffer under the port, which drove $direct sinks"
    }
  }
}

# Port buffers
# The chains were stitched after the port buffers were placed, so some scan ports meet a flop directly. They get a
# buffer each, kept from the repairs that would take it out again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in { POWER GROUND CLOCK } || [regexp {^clk_} [$bterm getName]] } { continue }
  set direct 0
  foreach iterm [$net getITerms] {
    if { [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } { set direct 0; break }
    if { ![is_buffer_or_inverter [$iterm getInst]] } { incr direct }
  }
  if { !$direct } { continue }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name ${name}buffer -net_name ${name}buffered]
  set_dont_touch $buffer
  utl::info FLW 945 "[$bterm getName]: port buffer added"
}

# Constraints on the built tree: port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MOONBOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "after the tree"
report_sram_clocks "after the tree"
report_slack_by_clock "after the tree"

# Setup first, then hold, whose buffers are counted apart
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tree "after repair"
report_slack_by_clock "after repair"
report_hold_buffers "after repair"
