# Clock trees set again on the routed wires: the insertion delay of the balanced clocks and the SRAM clock leads are
# measured on parasitics extracted from the routed DEF as sign-off extracts them, moved onto their aims, and the nets
# that change are routed again. The SRAM lead check stops the flow here on a miss.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl

set source $::env(RESULTS_DIR)/$::env(MOONBOW_ECO_SOURCE)
set target $::env(RESULTS_DIR)/$::env(MOONBOW_ECO_TARGET)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(MOONBOW_ROOT)/constraints/moonbow_slr_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] { $scene name }]

set lead $::env(MOONBOW_SRAM_CLOCK_LEAD)
set tolerance $::env(MOONBOW_SRAM_CLOCK_TOLERANCE)
set skew_limit $::env(MOONBOW_CLOCK_SKEW_LIMIT)
set insertion_aims $::env(MOONBOW_INSERTION_AIMS)
set balanced_clocks $::env(MOONBOW_BALANCED_CLOCKS)

# SRAM clock pins of the balanced clocks: {instance clock-pin port}
set sram_pins {}
foreach inst [$block getInsts] {
  if { ![is_macro $inst] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
    set port [clock_root $iterm]
    if { $port ni $balanced_clocks } { continue }
    # A pin that no register of its clock launches into has no aim, as in the earlier stages.
    if { ![llength [launch_arrivals $inst $port slow]] } { continue }
    lappend sram_pins [list $inst $iterm $port]
  }
}

# What the edits move: each clock's mean and latest register arrival, and each SRAM pin's arrival and launch mean
proc clock_figures {} {
  global insertion_aims balanced_clocks sram_pins
  set figures [dict create]
  dict for { port aims } $insertion_aims {
    foreach { scene aim } $aims { dict set figures mean $port $scene [late_mean_arrival $port $scene] }
  }
  foreach port $balanced_clocks {
    dict set figures latest $port [latest_arrival $port slow]
  }
  foreach entry $sram_pins {
    lassign $entry inst iterm port
    set label [$inst getName]/[[$iterm getMTerm] getName]
    dict set figures pin $label [late_arrival [sta_pin $iterm] slow]
    set arrivals [launch_arrivals $inst $port slow]
    dict set figures launch $label [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  return $figures
}

# The extracted wires, then the placement estimate that the edits are judged by. Each figure's difference between
# the two is held as an offset, so that an edit moves the extracted figure by what it moves the estimate.
foreach scene $scenes {
  read_spef -corner $scene $::env(MOONBOW_ECO_SPEF)
}
report_tree "routed, before the clock round"
report_sram_clocks "routed, before the clock round"

# Clock pins far from their leaf, on the extracted slews
set rehung [rehang_far_clock_pins $::env(MOONBOW_CLOCK_PIN_SLEW)]
set extracted [clock_figures]

# Gated and free branches: each clock gate's and tree buffer's means on the extracted wires, and the clock's
set unit_aims [dict create]
set unit_extracted [dict create]
foreach port $balanced_clocks {
  set units [clock_units $port]
  dict set unit_aims $port [pins_mean_arrivals [lindex $units end 3]]
  dict set unit_extracted $port [unit_means $units]
}
estimate_parasitics -placement
set estimated [clock_figures]
set unit_offsets [dict create]
foreach port $balanced_clocks {
  dict for { name means } [unit_means [clock_units $port]] {
    dict set unit_offsets $port $name [lmap routed [dict get $unit_extracted $port $name] placed $means {
      expr { $routed - $placed }
    }]
  }
}

proc offset { args } {
  global extracted estimated
  return [expr { [dict get $extracted {*}$args] - [dict get $estimated {*}$args] }]
}

# Cells as they stand, to find what the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Gated and free branches balanced again on the extracted wires, before the insertion delay moves them together
foreach port $balanced_clocks {
  lassign [balance_clock_units $port $::env(MOONBOW_CLOCK_BALANCE_TOLERANCE) $::env(MOONBOW_CLOCK_BALANCE_SLEW) \
    {estimate_parasitics -placement} [dict get $unit_aims $port] [dict get $unit_offsets $port]] sized delayed aims
  utl::info FLW 962 [format "%s: %d gates and buffers sized, %d gates delayed, against means of %.1f / %.1f ps at SS / FF" \
    $port $sized $delayed {*}$aims]
}

# Insertion delay of each balanced clock on its aims
dict for { port aims } $insertion_aims {
  set offsets [dict create]
  foreach { scene aim } $aims { dict set offsets $scene [offset mean $port $scene] }
  lassign [tune_insertion $port $aims $offsets {estimate_parasitics -placement}] stages errors

  # A tree still late beyond the tolerance, with no chain left once its root is sized, or with a chain whose last
  # buffer overshoots at one corner while the chain a buffer shorter stays early at the other, has its gates and
  # buffers sized from the top down toward the aims instead of its own mean, sizes only. Each unit's registers
  # then come earlier by what its size gains, and the branches stay balanced, since all aim at the same figure.
  if { [dict get $errors slow] > 0 && [worst_error $errors] > $::env(MOONBOW_INSERTION_TOLERANCE) } {
    lassign [balance_clock_units $port $::env(MOONBOW_CLOCK_BALANCE_TOLERANCE) $::env(MOONBOW_CLOCK_BALANCE_SLEW) \
      {estimate_parasitics -placement} [list [dict get $aims slow] [dict get $aims fast]] [dict get $unit_offsets $port] 0] \
      sized delayed
    set errors [insertion_errors $port $aims $offsets]
    utl::info FLW 978 [format "%s: late tree, %d gates and buffers sized toward the aims, mean now off by slow %+.1f ps, fast %+.1f ps" \
      $port $sized [dict get $errors slow] [dict get $errors fast]]
  }
  check_insertion $port $errors $::env(MOONBOW_INSERTION_TOLERANCE) 1
}

# SRAM clock pins on their aims, from the registers as they now stand
proc set_sram_pins {} {
  global sram_pins lead tolerance skew_limit
  set results {}
  foreach entry $sram_pins {
    lassign $entry inst iterm port
    set label [$inst getName]/[[$iterm getMTerm] getName]
    set launches [launch_arrivals $inst $port slow]
    set launch_mean [expr { [tcl::mathop::+ {*}$launches] / [llength $launches] + [offset launch $label] }]
    set latest [expr { [latest_arrival $port slow] + [offset latest $port] }]
    set aim [expr { max($launch_mean - $lead, $latest - ($skew_limit - $tolerance)) }]
    set pin_offset [offset pin $label]
    set driver [sram_branch_driver $iterm]
    set name [regsub {_clock_buffer$} [$driver getName] {}]
    lassign [tune_branch $driver $iterm [expr { $aim - $pin_offset }] $tolerance $name {estimate_parasitics -placement}] \
      delays arrival
    set arrival [expr { $arrival + $pin_offset }]
    utl::info FLW 953 [format "%s: %+d delay buffers, %s driver, %.1f ps against an aim of %.1f (launch mean %.1f)" \
      $label $delays [[$driver getMaster] getName] $arrival $aim $launch_mean]
    lappend results [list $label $arrival $aim $launch_mean [branch_delay_count $driver $name]]
  }
  check_sram_clocks $results $tolerance 1
}
set_sram_pins

# Cells that the round did not add or resize keep their places, the clock trees among them: only new and resized
# cells move. Every net on a new, resized or moved cell is routed again, and every clock leaf that a pin left or
# joined. Then the layout tool's extraction, for the report and the trim below.
proc route_round { before rehung title } {
  global target scenes
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } { continue }
    if { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental

  set touched [dict create]
  foreach net $rehung { dict set touched [$net getName] $net }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  utl::info FLW 954 "$title: [dict size $touched] nets routed again"

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_clock_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $target.spef
  foreach scene $scenes {
    read_spef -corner $scene $target.spef
  }
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

route_round $before $rehung "clock round"
report_tree "after the clock round"

# Gated and free branches trimmed on the round's own extraction
# The round judges its edits by placement estimates with the extracted offsets, but a gate that changes size or
# threshold moves its registers further on routed wires than the estimate says: in run r33 the Kalman context
# gate came out 6 ps late at SS, and the clk_core register spread 20.9 ps. Each gate and tree buffer still beyond
# the tolerance takes its best size once more, judged on the extracted wires, which a change of size leaves in
# place, and with no delay buffer, which would bring a net without wires. The trim moves the registers that
# launch into the SRAMs, so the SRAM clock pins are set again on new offsets, and only the nets of the cells that
# change or move are routed again.
set before [cell_places]
remove_fillers
global_route -start_incremental
set trimmed 0
foreach port $balanced_clocks {
  lassign [balance_clock_units $port $::env(MOONBOW_CLOCK_BALANCE_TOLERANCE) $::env(MOONBOW_CLOCK_BALANCE_SLEW) {} \
    "" {} 0] sized delayed aims
  utl::info FLW 976 [format "%s: %d gates and buffers sized again on the extracted wires, against means of %.1f / %.1f ps at SS / FF" \
    $port $sized {*}$aims]
  incr trimmed $sized

  # A gate that drives its registers directly moves them in steps of 4 to 9 ps between the sizes that the trim
  # allows, and its smallest such size can still leave them early enough to widen the register spread. Such a
  # gate, still early beyond the tolerance, takes a buffer between its output and its registers, which stops with
  # the gate while its unit is idle. The buffer's new net has no extracted wires, so the round's report after
  # routing is the judge.
  incr trimmed [buffer_early_gates $port $::env(MOONBOW_CLOCK_BALANCE_TOLERANCE) $::env(MOONBOW_CLOCK_BALANCE_SLEW) \
    $aims {}]
}
if { $trimmed } {
  set extracted [clock_figures]
  estimate_parasitics -placement
  set estimated [clock_figures]
  set_sram_pins
  route_round $before {} "trim"
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
}
orfs_write_db $target.odb
write_def $target.def
report_tree "after the trim"
report_sram_clocks "after the trim"
report_slack_by_clock "after the trim"
report_sram_tree "after the trim"
