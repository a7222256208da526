# ECO round on a routed database, in one sign-off mode and the corners that CORNERS names: the setup, hold and slew
# misses that remain on the extracted wires are repaired in place, and the nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl

# The database of the last round, with the constraints of this mode as sign-off reads them
set mode $::env(MOONBOW_ECO_MODE)
set source $::env(RESULTS_DIR)/$::env(MOONBOW_ECO_SOURCE)
set target $::env(RESULTS_DIR)/$::env(MOONBOW_ECO_TARGET)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source.odb
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(MOONBOW_ROOT)/constraints/moonbow_slr_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Parasitics of the last round's DEF, extracted as sign-off extracts them (MOONBOW_ECO_SPEF), read for each corner,
# so that the round repairs what sign-off would see. Extraction here would drop the router's patches from the
# database that this round writes.
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
  read_spef -corner $scene $::env(MOONBOW_ECO_SPEF)
}

# Inputs timed against the mean clock arrival: the layout tool takes the reference pin's late arrival for their
# minimum delay as the constraints set it, where sign-off takes the early one, which read 19 ps earlier at FF and
# left shift-mode hold 13 ps short. Setting the minimum again on its own, once the parasitics are read and in a
# session of one corner, gives the early arrival.
if { $mode eq "shift" } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![regexp {^clk_} [get_name $port]] } { lappend inputs $port }
  }
  set mean_timed [list scan_clk $inputs]
} else {
  set mean_timed [list \
    clk_smp [get_ports {re_valid re_data[*] re_index[*]}] \
    clk_fab [get_ports {fab_res_tready fab_ctx_req_valid fab_ctx_req_write fab_ctx_req_peer[*] fab_ctx_req_word[*] fab_ctx_req_data[*] fab_ctx_rsp_ready}] \
    clk_ring [get_ports {ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*]}]]
}
foreach { clock ports } $mean_timed {
  set_input_delay -min 0 {*}[at_mean_arrival $clock] $ports
}

report_slack_by_clock "$mode mode at $scenes, before the ECO"
report_check_types -max_slew -max_capacitance -violators

# Cells as they stand, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew and load first, then setup, then hold. Hold repair pads only the ends that miss the flow's margin, not those
# that meet it narrowly, so that the round adds no more cells than its misses need.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
# Cells that the round did not add or resize keep their places, the clock trees among them: only new and resized
# cells move.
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
utl::info FLW 950 "ECO in $mode mode at $scenes: [dict size $touched] nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $target.odb
write_def $target.def

# Timing of the patched database, and its parasitics for the next round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $target.spef
foreach scene $scenes {
  read_spef -corner $scene $target.spef
}
report_slack_by_clock "$mode mode at $scenes, after the ECO"
report_hold_buffers "$mode mode at $scenes, after the ECO"
