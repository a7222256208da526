# How far the register trees can move before the clock round stops on an SRAM clock pin. For each pin of the
# balanced clocks, on the final layout's extracted wires: its arrival, launch mean and delay buffers, and its fastest
# arrival with every delay buffer out and the fastest driver and gate, found by edits that are not saved. The
# register trees moving earlier by D move the aim and the launch mean by D; the pin follows down to its fastest
# arrival, and the round stops once it stays more than T late and leads by less than the lead floor.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MOONBOW_REPORT_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(MOONBOW_ROOT)/constraints/moonbow_slr_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set lead $::env(MOONBOW_SRAM_CLOCK_LEAD)
set tolerance $::env(MOONBOW_SRAM_CLOCK_TOLERANCE)
set floor $::env(MOONBOW_SRAM_CLOCK_LEAD_FLOOR)
set skew_limit $::env(MOONBOW_CLOCK_SKEW_LIMIT)

# Extracted figures first
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $::env(MOONBOW_REPORT_SPEF)
}
set pins {}
foreach inst [$block getInsts] {
  if { ![is_macro $inst] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
    set port [clock_root $iterm]
    if { $port ni $::env(MOONBOW_BALANCED_CLOCKS) } { continue }
    set launches [launch_arrivals $inst $port slow]
    if { ![llength $launches] } { continue }
    set launch [expr { [tcl::mathop::+ {*}$launches] / [llength $launches] }]
    set driver [sram_branch_driver $iterm]
    set name [regsub {_clock_buffer$} [$driver getName] {}]
    lappend pins [list $inst $iterm $port $driver $name [late_arrival [sta_pin $iterm] slow] $launch \
      [latest_arrival $port slow]]
  }
}

# Edits on the placement estimate, each pin's difference to the extraction held as an offset
estimate_parasitics -placement
set parasitics { estimate_parasitics -placement }
puts "SRAM clock margins, [file rootname [file tail $::env(MOONBOW_REPORT_ODB)]] on extracted wires at SS:"
puts [format "%-52s %8s %8s %7s %6s %8s %10s %10s" pin arrival launch delays lead fastest "stop (ps)" "no floor"]
foreach entry $pins {
  lassign $entry inst iterm port driver name arrival launch latest
  set label [$inst getName]/[[$iterm getMTerm] getName]
  set offset [expr { $arrival - [late_arrival [sta_pin $iterm] slow] }]
  set delays [branch_delay_count $driver $name]
  while { [remove_branch_delay $driver $name $parasitics] } {}
  size_branch_driver $driver $iterm 0.0 $parasitics
  size_sram_gate $iterm "" $parasitics
  set fastest [expr { [late_arrival [sta_pin $iterm] slow] + $offset }]
  # Earlier by D: aim (launch - D - L), pin at most fastest. Stops where fastest > aim + T and lead < floor.
  set with_floor [expr { $launch - $fastest - $floor }]
  set without [expr { $launch - $lead + $tolerance - $fastest }]
  puts [format "%-52s %8.1f %8.1f %7d %6.1f %8.1f %10.1f %10.1f" $label $arrival $launch $delays \
    [expr { $launch - $arrival }] $fastest $with_floor $without]
}
