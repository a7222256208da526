# One tree build on the placed design with a leaf cluster setting (MOONBOW_TREE_TRIAL), as the tree step makes it:
# the power of the free stages and of those behind the gates, the free stage count and the latest mean arrival
# against the aims, into MOONBOW_TREE_TRIAL_OUT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(MOONBOW_ROOT)/flow/cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(MOONBOW_CTS_ARGS) {*}$::env(MOONBOW_TREE_TRIAL)
estimate_parasitics -placement

lassign [tree_buffer_power] watts gated buffers
set late -1e9
foreach { clock aims } $::env(MOONBOW_INSERTION_AIMS) {
  foreach scene { slow fast } {
    set late [expr { max($late, [mean_arrival $clock $scene] - [dict get $aims $scene]) }]
  }
}
set file [open $::env(MOONBOW_TREE_TRIAL_OUT) w]
puts $file [join [list $watts $gated $buffers [format %.2f $late]] \t]
close $file
