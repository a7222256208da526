# Setup WNS and TNS per capturing clock

estimate_parasitics -placement

# Placement steps in the order in which they report
set table_file $::env(REPORTS_DIR)/moonbow_clocks.txt
set done 0
if { [file exists $table_file] } {
  set in [open $table_file]
  set done [regexp -all -line {^after } [read $in]]
  close $in
}
set step [lindex {"global placement and scan stitching" "placement repair of slew and load" "placement repair of setup"} $done]

set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -to $clock -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { ![llength $worst] } {
    lappend lines [format "%-10s %10s %12s %8s" $name - - 0]
    continue
  }
  set wns [tcl::mathfunc::min {*}[lmap path $worst { sta::time_sta_ui [$path slack] }]]
  set tns 0.0
  set failing [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing { set tns [expr { $tns + [sta::time_sta_ui [$path slack]] }] }
  lappend lines [format "%-10s %10.1f %12.1f %8d" $name $wns $tns [llength $failing]]
}

set header [format "%-10s %10s %12s %8s" clock "WNS (ps)" "TNS (ps)" failing]
puts "Setup by capturing clock, after $step:"
puts $header
foreach line $lines { puts $line }

set table [open $table_file a]
puts $table "after $step"
puts $table $header
foreach line $lines { puts $table $line }
puts $table ""
close $table

# Worst setup paths of the latest step
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/moonbow_worst_paths.txt
