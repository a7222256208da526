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
