# SRAM clock branches of a saved stage on placement estimates: each pin's cells from the port, arrival, aim and
# launch mean at SS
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
estimate_parasitics -placement

set title "[file rootname [file tail $::env(MOONBOW_REPORT_ODB)]], placement estimates"
report_tree $title
report_sram_tree $title
puts "SRAM clock aims, $title:"
puts [format "%-52s %8s %8s %12s" pin arrival aim "launch mean"]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![is_macro $inst] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
    set port [clock_root $iterm]
    if { $port ni $::env(MOONBOW_BALANCED_CLOCKS) } { continue }
    set aim [sram_clock_aim $inst $port $::env(MOONBOW_SRAM_CLOCK_LEAD) $::env(MOONBOW_CLOCK_SKEW_LIMIT) \
      $::env(MOONBOW_SRAM_CLOCK_TOLERANCE)]
    if { $aim eq "" } { continue }
    puts [format "%-52s %8.1f %8.1f %12.1f" [$inst getName]/[[$iterm getMTerm] getName] \
      [late_arrival [sta_pin $iterm] slow] [lindex $aim 0] [lindex $aim 1]]
  }
}
