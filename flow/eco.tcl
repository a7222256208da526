# ECO on the final database: setup, hold and slew misses that remain on the extracted wires, repaired in place
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl

load_design $::env(MOONBOW_ECO_SOURCE)/6_final.odb $::env(MOONBOW_ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the final report, read for each corner. Extraction here would drop the router's patches from the
# database that this stage writes.
foreach scene { slow fast } {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(MOONBOW_ECO_SOURCE)/6_final.spef
}
report_slack_by_clock "before the ECO"
report_check_types -max_slew -max_capacitance -violators

# Cells as they stand, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repairs: slew and load first, then setup, then hold with the flow's margin
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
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
utl::info FLW 950 "ECO: [dict size $touched] nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Timing of the patched database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach scene { slow fast } {
  read_spef -corner $scene $spef
}
report_slack_by_clock "after the ECO"
report_hold_buffers "after the ECO"
