# Clock tree set-up: clock wire values and SRAM clock pins off the tree

# The trees are routed on M5 and above, where a clock wire has 19 ohm/um against the platform's 51 estimate.
set_wire_rc -clock -layer M5

# Upper clock gates
# A unit's upper gate goes to the top of its clock's tree, the centre of that clock's registers, with its enable
# logic and the register of its busy term beside it, so that the unit's whole branch hangs below the gate. The
# enable path then starts at a register clocked late and ends at a gate clocked early, and the short way between
# them leaves the insertion difference to spare within the period.
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl
set block [ord::get_db_block]
set sums [dict create]
foreach inst [$block getInsts] {
  if { ![is_flop $inst] } { continue }
  set clock [clock_root [$inst findITerm CLK]]
  if { $clock eq "" } { continue }
  lassign [$inst getLocation] x y
  if { ![dict exists $sums $clock] } { dict set sums $clock {0 0 0} }
  lassign [dict get $sums $clock] count sum_x sum_y
  dict set sums $clock [list [incr count] [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach gate [$block getInsts] {
  if { ![string match *u_upper_gate.u_icg [$gate getName]] } { continue }
  set unit [string range [$gate getName] 0 [expr { [string first .u_upper_gate [$gate getName]] - 1 }]]
  set clock [clock_root [$gate findITerm CLK]]
  lassign [dict get $sums $clock] count sum_x sum_y
  lassign [clear_of_macros [expr { $sum_x / $count }] [expr { $sum_y / $count + $moved * 2 * $row_height }]] x y
  set enable_driver [[driver_iterm [[$gate findITerm ENA] getNet]] getInst]
  set busy [$block findInst ${unit}.upper_busy_q]
  if { $busy eq "NULL" } {
    foreach inst [$block getInsts] {
      if { [string match ${unit}.upper_busy_q* [$inst getName]] && [is_flop $inst] } { set busy $inst }
    }
  }
  if { $busy eq "NULL" } { utl::error FLW 965 "$unit: no register of the upper gate's busy term" }
  set cursor $x
  foreach inst [list $gate $enable_driver $busy] {
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  utl::info FLW 966 [format "%s: upper gate on %s at (%.1f, %.1f) um with %s and %s" $unit $clock \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[$enable_driver getMaster] getName] [$busy getName]]
  incr moved
}

# SRAM clock gates
# The placer puts an SRAM's own clock gate among the logic of its enable, which can lie far along the die. The gated
# clock then reaches the macro late on a long wire that no tree stage drives. A gate farther from the SRAM's clock
# pin than the outline's reach is placed beside the pin, clear of the macro, where the distance lies on the enable,
# a data path with a whole cycle.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]] || [llength [$net getITerms]] != 2 } { continue }
    foreach candidate [$net getITerms] {
      set gate [$candidate getInst]
      if { ![$candidate isOutputSignal] || ![is_clock_gate $gate] } { continue }
      set box [$iterm getBBox]
      set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lassign [$gate getLocation] old_x old_y
      if { [ord::dbu_to_microns [expr { abs($pin_x - $old_x) + abs($pin_y - $old_y) }]] <= $::env(MOONBOW_SRAM_GATE_REACH) } {
        continue
      }
      lassign [clear_of_macros $pin_x $pin_y] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      utl::info FLW 987 [format "%s: clock gate %s moved %.1f um to its clock pin" \
        [$inst getName]/[[$iterm getMTerm] getName] [$gate getName] \
        [ord::dbu_to_microns [expr { abs($x - $old_x) + abs($y - $old_y) }]]]
      incr moved
    }
  }
}
if { $moved } { detailed_placement }

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their registers. Their
# clock pins come off here, and cts_finish.tcl hangs them on SRAM trees of their own. An SRAM behind a clock gate
# of its own (the only load of the gate's output) keeps its pin on the gate, and the gate's clock pin comes off in
# its place: {instance clock-pin net gate}, the gate empty where there is none.
set ::sram_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]] } { continue }
    set gate ""
    foreach candidate [$net getITerms] {
      set driver [$candidate getInst]
      if { [$candidate isOutputSignal] && [regexp {^ICG} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2 } {
        set gate $driver
      }
    }
    if { $gate eq "" } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] ""]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$gate_clock getNet] getName] \
      [$gate getName]]
    $gate_clock disconnect
    incr gated
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets, $gated of them by their clock gates"

# Spare clock gates
# A spare gate stays shut until a metal-only change uses its flops, yet the tree builder would reach each island
# with buffers of its own, and these run free while the block is idle. The gates' clock pins come off here, and
# cts_finish.tcl hangs each near its island on its clock's tree: {gate clock-net}.
set ::spare_gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match spare_* [$inst getName]] || ![is_clock_gate $inst] } { continue }
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] eq "NULL" } { continue }
  lappend ::spare_gate_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 988 "[llength $::spare_gate_pins] spare clock gates taken off the clock nets"

# Tree builds
# The tree builder's free part, the stages above the clock gates that run while the block is idle, does not follow
# its input smoothly: a small move of one register or another leaf cluster setting can change it by half. So each
# leaf cluster setting of the list is built first in a session of its own on this placement (tree_trial.tcl) and
# judged at SS by the tree's power on the two runs that the power figures are held to: the free stages while idle,
# and on the workload the free stages and those behind the gates, each weighted by its gate's open share
# (gate_open_shares.tsv). The flow's own build takes the setting with the least sum among those whose mean arrivals
# at the balanced clocks' registers are no later than the aims, since the later steps only add delay. Without such a
# setting it takes the least late one.
if { ![info exists ::env(MOONBOW_TREE_TRIAL)] } {
  set trial_dir $::env(LOG_DIR)/tree_builds
  file delete -force $trial_dir
  file mkdir $trial_dir
  set settings $::env(MOONBOW_CTS_CLUSTERS)
  set builds {}
  for { set first 0 } { $first < [llength $settings] } { incr first 4 } {
    set runs {}
    for { set index $first } { $index < min($first + 4, [llength $settings]) } { incr index } {
      set ::env(MOONBOW_TREE_TRIAL) [lindex $settings $index]
      set ::env(MOONBOW_TREE_TRIAL_OUT) $trial_dir/$index.txt
      lappend runs [list $index [open "|$::env(OPENROAD_CMD) $::env(MOONBOW_ROOT)/flow/tree_trial.tcl >& $trial_dir/$index.log" w]]
    }
    unset ::env(MOONBOW_TREE_TRIAL) ::env(MOONBOW_TREE_TRIAL_OUT)
    foreach run $runs {
      lassign $run index channel
      if { [catch { close $channel }] || ![file exists $trial_dir/$index.txt] } {
        utl::error FLW 982 "tree build {[lindex $settings $index]} failed, see $trial_dir/$index.log"
      }
      set file [open $trial_dir/$index.txt]
      lassign [split [string trimright [read $file] \n] \t] watts gated buffers late weighted unknown
      close $file
      if { $unknown } {
        utl::warn FLW 986 "tree build {[lindex $settings $index]}: $unknown clock gates have no open share and count as open"
      }
      set cost [expr { 2.0 * $watts + $weighted }]
      lappend builds [list [lindex $settings $index] $cost $buffers $late $watts $weighted]
      utl::info FLW 980 [format "tree build {%s}: %d free stages, %.1f uW, %.1f uW behind the gates, %.1f uW of them on the workload, idle and workload %.1f uW, latest mean %+.1f ps from its aim" \
        [lindex $settings $index] $buffers [expr { 1e6 * $watts }] [expr { 1e6 * $gated }] [expr { 1e6 * $weighted }] \
        [expr { 1e6 * $cost }] $late]
    }
  }
  set on_time [lmap build $builds { if { [lindex $build 3] > 0.0 } { continue }; set build }]
  if { [llength $on_time] } {
    set chosen [lindex [lsort -index 1 -real $on_time] 0]
  } else {
    set chosen [lindex [lsort -index 3 -real $builds] 0]
  }
  lassign $chosen setting cost buffers late watts weighted
  set ::env(CTS_ARGS) [concat $::env(MOONBOW_CTS_ARGS) $setting]
  utl::info FLW 981 [format "tree build {%s} taken: %d free stages, %.1f uW, %.1f uW behind the gates on the workload, latest mean %+.1f ps from its aim" \
    $setting $buffers [expr { 1e6 * $watts }] [expr { 1e6 * $weighted }] $late]
}
