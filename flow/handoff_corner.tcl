# Timing model of the final database in one mode at one corner, from the hand-off's SPEF of that corner
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set corner [need_env HANDOFF_CORNER]
set mode [need_env HANDOFF_MODE]
set out [need_env HANDOFF_DIR]
set logs [need_env HANDOFF_LOGS]
set spef [need_file HANDOFF_SPEF]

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

read_spef $spef

# The mode as sign-off reads it. The driving cells go: the model would count the input ports' driver, the clock
# ports' too, into every arc, and the top adds its own.
set source_sdc [need_file HANDOFF_SDC]
set in [open $source_sdc]
set lines [split [read $in] "\n"]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if { [llength [lsearch -all -regexp $kept {set_driving_cell}]] } {
  puts "FAIL $source_sdc: a set_driving_cell that is not a line of its own"
  exit 1
}

# A clock that enters at several ports would have the model relate every arc to the first of them, at that port's
# arrival: each port takes a clock of its own with the same period. The model holds no port delay, so the budgets
# keep their reference on the first.
set split {}
set kept [lmap line $kept {
  if { [regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{([^\}]+)\}\]\s*$} $line -> name period ports]
       && [llength $ports] > 1 } {
    lappend split "$name at [llength $ports] ports"
    set line "create_clock -name $name -period $period \[get_ports [lindex $ports 0]\]"
    foreach port [lrange $ports 1 end] { append line "\ncreate_clock -name ${name}_$port -period $period \[get_ports $port\]" }
  } elseif { [regexp {^\s*create_clock\M} $line] && ![regexp {\[get_ports\s+\w+\]\s*$} $line] } {
    puts "FAIL $source_sdc: a create_clock that is neither on one port nor on a list of ports: $line"
    exit 1
  }
  set line
}]
set model_sdc $logs/${design}_${mode}_model_$corner.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "Model constraints: [file tail $source_sdc] without [expr { [llength $lines] - [llength $kept] }] set_driving_cell lines, clocks split by port: [expr { [llength $split] ? [join $split {, }] : {none} }]"

# The port budgets count from the built tree's mean arrival, which needs the parasitics before the SDC is read;
# they are read again after it, because set_load changes the loads.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

puts "Timing at $corner, $mode mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set lib_file $out/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib_file
puts "Corner view written: [file tail $lib_file]"
