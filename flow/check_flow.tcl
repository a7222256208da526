# Constraints, macro and cell legality and supplies of the placed design

set failures 0
proc verdict { check ok detail } {
  puts [format "%-4s %-26s %s" [expr { $ok ? "PASS" : "FAIL" }] $check $detail]
  if { !$ok } { incr ::failures }
}

foreach lib $::env(CHECK_LIB_FILES) { read_liberty $lib }
read_db $::env(PLACED_ODB)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Every object that the constraints name must exist: queries without -quiet that find nothing are recorded.
set missed {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command ::check_$command
  proc $command { args } [format {
    set found [::check_%1$s {*}$args]
    if { ![llength $found] && "-quiet" ni $args } { lappend ::missed "%1$s [lindex $args end]" }
    return $found
  } $command]
}
source $::env(CHECK_SDC)

# A case of tests/cases damages the design or its constraints here on purpose.
if { [info exists ::env(CHECK_CASE)] } { source $::env(CHECK_CASE) }
verdict "constraint names" [expr { ![llength $missed] }] "[llength $missed] queries found nothing [lrange $missed 0 4]"

# CHECK_NAMES_ONLY stops here, for modes whose case analysis leaves registers untimed in this timer (held clock gates)
if { [info exists ::env(CHECK_NAMES_ONLY)] } {
  if { $failures } { exit 1 }
  exit 0
}

# Unconstrained endpoints, unclocked registers and the rest of check_setup
estimate_parasitics -placement
set report $::env(CHECK_DIR)/check_setup.txt
set clean [check_setup -verbose > $report]
verdict "timing setup" $clean "check_setup (details in $report)"

# Macros: fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  if { ![$inst isFixed] } { lappend problems "[$inst getName] not fixed" }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "[$inst getName] outside the core"
  }
  if { [$inst getOrient] ni { R0 MY MX R180 } } { lappend problems "[$inst getName] turned [$inst getOrient]" }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict "macro placement" [expr { ![llength $problems] && [llength $macros] }] "[llength $macros] macros [lrange $problems 0 4]"

if { [catch { check_placement -verbose } violations] } {
  verdict "cell placement" 0 $violations
} else {
  if { $violations eq "" } { set violations 0 }
  verdict "cell placement" [expr { $violations == 0 }] "$violations legality violations"
}

# Supplies: every power and ground pin on its net, and both grids connected from the block pins down
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict "supply pins" [expr { ![llength $open] }] "[llength $open] unconnected [lrange $open 0 4]"

# The platform gives M8 and M9 no resistance, which the grid check needs; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net { VDD VSS } {
  set connected [expr { ![catch { check_power_grid -net $net }] }]
  verdict "power grid $net" $connected "every shape and cell reaches the block pins"
}

if { $failures } {
  puts "FLOW CHECK FAILED: $failures"
  exit 1
}
puts "FLOW CHECK PASSED"
