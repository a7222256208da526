# Parasitics of the final DEF per corner, extracted as sign-off extracts them
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set out [need_env HANDOFF_DIR]
set corners [need_env HANDOFF_CORNERS]
set rules [need_file HANDOFF_RCX_RULES]

# The DEF, not the .odb, which only the layout tool reads
foreach lef [need_files HANDOFF_LEF_FILES] { read_lef $lef }
read_def [need_file HANDOFF_DEF]
set block [ord::get_db_block]
set design [$block getName]

# Cut resistances: neither the rules nor the LEF hold them. Sign-off takes the platform's set_layer_rc -via values
# (kohm) and gives each cut layer above the last one named the value below it.
set stated [dict create]
set in [open [need_file HANDOFF_RC_TCL]]
foreach line [split [read $in] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms] } {
    dict set stated $layer [expr { $kohms * 1000.0 }]
  }
}
close $in
if { ![dict size $stated] } {
  puts "FAIL no set_layer_rc -via line in $::env(HANDOFF_RC_TCL)"
  exit 1
}
set cuts {}
set below ""
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "CUT" } { continue }
  set name [$layer getName]
  if { [dict exists $stated $name] } {
    set below [dict get $stated $name]
  } elseif { $below eq "" } {
    lappend cuts "$name [$layer getResistance] (held)"
    continue
  }
  $layer setResistance $below
  lappend cuts [format "%s %.1f" $name $below]
}
puts "Cut resistances, ohms: [join $cuts {, }]"

# The rules hold one RC model and name no corner, so sign-off extracts once with model 0 for slow, typical and fast
# alike, and every corner here gets the same wires. Rules with more models would need each corner's own.
set in [open $rules]
set models [regexp -all -inline -line {^DensityModel\s+\d+} [read $in]]
close $in
if { [llength $models] != 1 } {
  puts "FAIL $rules holds [llength $models] RC models: name the model of each corner"
  exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner $corners {
  write_spef $out/${design}_$corner.spef
}
puts "SPEF written: [join [lmap corner $corners { string cat ${design}_$corner.spef }] {, }]"
