# Failing setup paths at SS, one per endpoint, for the path families of a run record

foreach lib $::env(CHECK_LIB_FILES) { read_liberty $lib }
read_db $::env(PATH_ODB)
source $::env(SET_RC_TCL)
source $::env(CHECK_SDC)

# After the tree the clocks are propagated; before it they are ideal
if { $::env(PATH_STAGE) ne "placed" } {
  set_propagated_clock [all_clocks]
}
if { $::env(PATH_STAGE) eq "routed" } {
  read_spef $::env(PATH_SPEF)
} elseif { $::env(PATH_STAGE) eq "grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# PATH_SLACK_MAX lists near-failing paths too, after a repair has closed the failing ones
set slack_max 0
if { [info exists ::env(PATH_SLACK_MAX)] } { set slack_max $::env(PATH_SLACK_MAX) }
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -fields {input_pin cap fanout} -format full_clock_expanded -digits 1 > $::env(PATH_REPORT)
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
  > $::env(PATH_REPORT).ends
