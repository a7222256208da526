# One tree build on the placed design with a leaf cluster setting (MOONBOW_TREE_TRIAL), as the flow finishes it:
# the power of the free stages and of those behind the gates, the free stage count, the latest mean arrival against
# the aims and the stages behind the gates weighted by their gates' open shares, into MOONBOW_TREE_TRIAL_OUT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(MOONBOW_ROOT)/flow/cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(MOONBOW_CTS_ARGS) {*}$::env(MOONBOW_TREE_TRIAL)
estimate_parasitics -placement

# A tree late at SS has its root sized, as the flow sizes it on the global route
foreach { clock aims } $::env(MOONBOW_INSERTION_AIMS) {
  if { [dict get [insertion_errors $clock $aims {slow 0.0 fast 0.0}] slow] > 0 } {
    size_tree_root $clock $aims {slow 0.0 fast 0.0} {estimate_parasitics -placement}
  }
}

lassign [tree_buffer_power [read_gate_shares $::env(MOONBOW_GATE_SHARES)]] watts gated buffers weighted unknown
foreach gate $unknown {
  puts "Gate without an open share: $gate"
}
set late -1e9
foreach { clock aims } $::env(MOONBOW_INSERTION_AIMS) {
  foreach scene { slow fast } {
    set late [expr { max($late, [mean_arrival $clock $scene] - [dict get $aims $scene]) }]
  }
}
set file [open $::env(MOONBOW_TREE_TRIAL_OUT) w]
puts $file [join [list $watts $gated $buffers [format %.2f $late] $weighted [llength $unknown]] \t]
close $file
