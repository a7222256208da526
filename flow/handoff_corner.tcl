# Parasitics and timing model of the final database at one corner
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set corner [need_env HANDOFF_CORNER]
set out [need_env HANDOFF_DIR]
set logs [need_env HANDOFF_LOGS]

# Only this corner's libraries: with several corners loaded, every model would take the slow corner's
# clock-to-output times.
foreach lib [need_files HANDOFF_LIB_FILES] { read_liberty $lib }
read_db [need_file HANDOFF_ODB]
set block [ord::get_db_block]
set design [$block getName]

# A cell without a timing view would leave its paths out of the model without a word.
set unviewed {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } { set signal 1 }
  }
  if { $signal && ![llength [get_lib_cells -quiet */$master]] } { lappend unviewed $master }
}
if { [llength $unviewed] } {
  puts "FAIL no Liberty at $corner for [llength $unviewed] cell types: [lrange $unviewed 0 4]"
  exit 1
}

# Extraction with the platform's rules. They hold one RC model, so both corners take model 0 and get the same
# wires; the timer sees them only once the SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need_file HANDOFF_RCX_RULES]
set spef $out/${design}_$corner.spef
write_spef $spef
read_spef $spef

# Functional mode as sign-off reads it, so the test inputs are held low and get no arcs. The driving cells go:
# the model would count the input ports' driver into every arc.
set source_sdc [need_file HANDOFF_SDC]
set in [open $source_sdc]
set lines [split [read $in] "\n"]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set model_sdc $logs/${design}_func_model_$corner.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "Model constraints: [file tail $source_sdc] without [expr { [llength $lines] - [llength $kept] }] set_driving_cell lines"

# The port budgets count from the built tree's mean arrival, which needs the parasitics before the SDC is read;
# they are read again after it, because set_load changes the loads.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

puts "Timing at $corner, functional mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "Corner views written: ${design}_$corner.spef, ${design}_$corner.lib"
