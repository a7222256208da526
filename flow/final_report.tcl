# Timing at each corner on the extracted wires, clock trees and hold buffers of the final database
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl

# The flow reads its SPEF once for all corners; read it for each, as sign-off does.
foreach scene { slow fast } {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

report_tree "final"
report_sram_clocks "final"
report_slack_by_clock "final"
report_hold_buffers "final"
report_cells "final"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set paths_file $::env(REPORTS_DIR)/moonbow_final_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $paths_file
