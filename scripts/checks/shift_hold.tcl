# Shift-mode hold at the fast corner, worst slack on each scan chain and in total
source [file dirname [info script]]/layout.tcl

read_layout
set chains [read_chain_file [need_file CHECK_CHAINS]]
set timing [read_timing]

# Chain endpoints: the SI pin of each flop, the D pin of each lockup latch and the chain's scan_out port
set endpoints [dict create]
set unknown {}
dict for { chain data } $chains {
  set pins {}
  foreach cell [dict get $data cells] {
    lassign $cell position name kind
    set pin [get_pins -quiet "$name/[expr { $kind eq {flop} ? {SI} : {D} }]"]
    if { [llength $pin] != 1 } { lappend unknown $name; continue }
    lappend pins [list $position $pin]
  }
  set port [get_ports -quiet [dict get $data scan_out]]
  if { [llength $port] != 1 } { lappend unknown [dict get $data scan_out] } else { lappend pins [list out $port] }
  dict set endpoints $chain $pins
}
verdict "chain file matches" [expr { ![llength $unknown] && [dict size $chains] == 16 }] \
  "[dict size $chains] chains, [llength $unknown] cells or ports not in the layout [lrange $unknown 0 2]"

puts "Shift hold at the fast corner ($timing), ps"
puts [format "  %5s %7s %9s %8s  %s" chain cells "worst" failing "worst endpoint (position in chain)"]
set total_worst ""
set total_failing 0
set untimed {}
dict for { chain pins } $endpoints {
  set worst ""
  set worst_at ""
  set failing 0
  foreach entry $pins {
    lassign $entry position pin
    set slack [get_property $pin slack_min]
    if { ![string is double -strict $slack] } {
      lappend untimed [get_full_name $pin]
      continue
    }
    if { $slack < 0 } { incr failing }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_at "[get_full_name $pin] ($position)"
    }
  }
  if { $worst eq "" } {
    verdict "chain $chain hold" 0 "no timed endpoint"
    continue
  }
  puts [format "  %5d %7d %9.1f %8d  %s" $chain [llength $pins] $worst $failing $worst_at]
  incr total_failing $failing
  if { $total_worst eq "" || $worst < $total_worst } { set total_worst $worst }
  if { $worst < 0 } {
    verdict "chain $chain hold" 0 [format "worst %.1f ps at %s, %d endpoints failing" $worst $worst_at $failing]
  }
}
verdict "chain endpoints timed" [expr { ![llength $untimed] }] "without a hold check: [llength $untimed] [lrange $untimed 0 2]"
if { $total_worst ne "" } {
  verdict "shift hold" [expr { $total_worst >= 0 }] \
    [format "worst %.1f ps over %d chains, %d chain endpoints failing" $total_worst [dict size $endpoints] $total_failing]
}

# The worst path of each failing chain goes to the report.
if { [info exists ::env(CHECK_REPORT)] } {
  set report [open $::env(CHECK_REPORT) w]
  puts $report "Shift hold at the fast corner ($timing)"
  close $report
  dict for { chain pins } $endpoints {
    set candidates [lmap entry $pins { lindex $entry 1 }]
    report_checks -path_delay min -to $candidates -format full_clock_expanded -digits 1 >> $::env(CHECK_REPORT)
  }
}

finish "SHIFT HOLD CHECK"
