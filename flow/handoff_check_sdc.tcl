# The hand-off's stand-alone SDC of one mode read back at one corner without the sign-off helper: plain SDC whose
# every object is found, timed on the netlist and SPEF as sign-off times the layout, each port group's slack against
# the project's SDC with the helper (the netlist's read-back)
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set design [need_env HANDOFF_DESIGN]
set mode [need_env HANDOFF_MODE]
set corner [need_env HANDOFF_CORNER]
set spef [need_file HANDOFF_SPEF]
set sdc [need_file HANDOFF_SDC]
set reference_file [need_file HANDOFF_REFERENCE_FACTS]
set tolerance [need_env HANDOFF_SDC_TOLERANCE]

# A plain SDC names one reference register for every corner, and its header states how far that register's
# arrivals lie from the helper's pick at each corner. Every port of a clock moves by that offset, so the tolerance
# takes the largest stated offset, plus 0.1 ps for the header's rounding, where it exceeds the set figure.
set stated 0.0
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if { [regexp {^#.*; at most ([0-9.]+) ps apart$} $line -> offset] } { set stated [expr { max($stated, $offset) }] }
}
close $channel
if { $stated + 0.1 > $tolerance } {
  puts [format "Tolerance %.2f ps: the SDC's reference register lies up to %.2f ps from the helper's" [expr { $stated + 0.1 }] $stated]
  set tolerance [expr { $stated + 0.1 }]
}
set groups [need_env HANDOFF_PORT_GROUPS]
set facts_file [need_env HANDOFF_FACTS]
# clk_core's period that a functional mode's SDC must give (ps), clk_fab's twice it; empty in shift
set core_period [expr { [info exists ::env(HANDOFF_CORE_PERIOD)] ? $::env(HANDOFF_CORE_PERIOD) : "" }]

foreach lib [need_files HANDOFF_LIB_FILES] { read_liberty $lib }
read_verilog [need_file HANDOFF_NETLIST]
link_design $design
read_parasitics $spef

# The SDC runs in an interpreter with SDC's commands only: no variable, environment, source or helper. Each query
# must find something for each of its patterns.
namespace eval handoff_check {
  variable counts [dict create]
  variable unmatched {}
  variable empty {}
  variable references [dict create]
}
proc handoff_check::query { command args } {
  set flags {}
  set patterns {}
  set whole 0
  for { set at 0 } { $at < [llength $args] } { incr at } {
    set word [lindex $args $at]
    if { $word in { -of_objects -filter -hsc } } {
      lappend flags $word [lindex $args [incr at]]
      if { $word eq "-of_objects" } { set whole 1 }
    } elseif { [string index $word 0] eq "-" } {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  set result [uplevel #0 [linsert $args 0 $command]]
  if { $whole || ![llength $patterns] } {
    if { ![llength $result] && $command ni { all_clocks all_registers } } { lappend ::handoff_check::unmatched "$command $args" }
  } else {
    foreach pattern $patterns {
      if { ![llength [uplevel #0 [list $command -quiet {*}$flags [list $pattern]]]] } {
        lappend ::handoff_check::unmatched "$command $pattern"
      }
    }
  }
  return $result
}
proc handoff_check::constraint { command args } {
  dict incr ::handoff_check::counts $command
  if { "" in $args } { lappend ::handoff_check::empty "$command [lrange $args 0 3]" }
  set at [lsearch -exact $args -reference_pin]
  if { $at >= 0 && $command in { set_input_delay set_output_delay } } {
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    set side [expr { "-max" in $args ? "max" : "" }][expr { "-min" in $args ? "min" : "" }]
    dict set ::handoff_check::references $clock [lindex $args $at+1] [expr { $side eq "max" || $side eq "min" ? $side : "both" }] 1
  }
  return [uplevel #0 [linsert $args 0 $command]]
}

set reader [interp create]
$reader eval { foreach name [info globals] { unset $name } }
foreach command [$reader eval { info commands }] {
  if { $command ne "rename" } { $reader eval [list rename $command {}] }
}
$reader eval { rename rename {} }
foreach command $sdc_constraints {
  if { [info commands ::$command] ne "" } { interp alias $reader $command {} handoff_check::constraint $command }
}
foreach command $sdc_queries {
  if { [info commands ::$command] ne "" } { interp alias $reader $command {} handoff_check::query $command }
}
set in [open $sdc]
set lines [split [read $in] "\n"]
close $in
set command ""
set first 0
for { set at 0 } { $at < [llength $lines] } { incr at } {
  if { $command eq "" } { set first [expr { $at + 1 }] }
  append command [lindex $lines $at] "\n"
  if { ![info complete $command] } { continue }
  if { [catch { $reader eval $command } message] } {
    verdict "plain SDC" 0 "[file tail $sdc] line $first: $message"
    puts "HANDOFF SDC FAILED: $failures"
    exit 1
  }
  set command ""
}
interp delete $reader
set helper [expr { [info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival] }]
verdict "plain SDC" [expr { !$helper && [dict size $handoff_check::counts] }] \
  "[file tail $sdc]: [join [lmap {command count} $handoff_check::counts { string cat "$count $command" }] {, }]; no source, variable or environment; helper loaded: [expr { $helper ? "yes" : "no" }]"
verdict "objects found" [expr { ![llength $handoff_check::unmatched] && ![llength $handoff_check::empty] }] \
  "patterns that match nothing: [few $handoff_check::unmatched]; constraints with an empty argument: [few $handoff_check::empty]"

# A functional mode's clocks at its periods: the grade's, or the requirements' where its sessions handed the SDC
# another clk_core period
if { $core_period ne "" } {
  set periods {}
  set wrong {}
  foreach { clock factor } { clk_core 1 clk_fab 2 } {
    set found [get_clocks -quiet $clock]
    set period [expr { [llength $found] ? [get_property [lindex $found 0] period] : "none" }]
    lappend periods "$clock $period"
    if { ![string is double -strict $period] || abs($period - $factor * $core_period) > 0.01 } {
      lappend wrong "$clock $period, not [expr { $factor * $core_period }]"
    }
  }
  verdict "clock periods" [expr { ![llength $wrong] }] "[join $periods {, }] ps; wrong: [few $wrong]"
}

# Timed as sign-off times, SPEF again
foreach clock [all_clocks] { if { ![$clock is_virtual] } { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

set facts [open $facts_file w]
proc fact { args } { puts $::facts [join $args "\t"] }

# Reference registers: rising clock, early and late (ps)
dict for { clock pins } $handoff_check::references {
  dict for { pin sides } $pins {
    set label [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set report [sta::redirect_string_end]
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late] } {
      verdict "reference $clock" 0 "no rising arrival of $clock at $label"
      continue
    }
    fact reference $clock $label $early $late [join [lsort [dict keys $sides]] ,]
    puts [format "Reference of %s for %s delays: %s, early %.2f ps, late %.2f ps" $clock \
      [join [lsort [dict keys $sides]] {, }] $label $early $late]
  }
}

# Project's SDC with the helper
set theirs [dict create]
set in [open $reference_file]
while { [gets $in line] >= 0 } {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    worst { dict set theirs worst [lindex $fields 1] [lindex $fields 2] }
    clock { dict set theirs clock [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
    port { dict set theirs port [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] [lindex $fields 4] }
  }
}
close $in
foreach part { worst clock port } {
  if { ![dict exists $theirs $part] } {
    puts "FAIL $reference_file holds no $part slack"
    exit 1
  }
}

proc decimal { value } {
  return [expr { $value eq "" ? "-" : [format %.2f $value] }]
}
proc apart { ours theirs } {
  return [expr { $ours eq "" || $theirs eq "" ? "" : $ours - $theirs }]
}
proc within { ours theirs } {
  set off [apart $ours $theirs]
  return [expr { $off ne "" && abs($off) <= $::tolerance }]
}

# Worst slack, by capturing clock
foreach { side check } { max setup min hold } {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set by_clock [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set clock [expr { $clock eq "" ? "unclocked" : [get_name $clock] }]
    set slack [get_property $end slack]
    if { ![dict exists $by_clock $clock] || $slack < [dict get $by_clock $clock] } { dict set by_clock $clock $slack }
  }
  fact worst $check $worst
  set project [dict get $theirs worst $check]
  verdict "worst $check" [within $worst $project] [format "%.2f ps, the project's SDC %.2f ps" $worst $project]
  set differing {}
  foreach clock [lsort -unique [concat [dict keys $by_clock] [dict keys [dict get $theirs clock $check]]]] {
    set ours [expr { [dict exists $by_clock $clock] ? [dict get $by_clock $clock] : "" }]
    set project [expr { [dict exists $theirs clock $check $clock] ? [dict get $theirs clock $check $clock] : "" }]
    if { $ours ne "" } { fact clock $check $clock $ours }
    if { ![within $ours $project] } { lappend differing "$clock $ours against $project" }
  }
  verdict "$check by clock" [expr { ![llength $differing] }] \
    "clocks [lsort [dict keys $by_clock]]; more than $tolerance ps from the project's SDC: [few $differing]"
}

# Port slack, by group and direction
set ours [dict create]
foreach { side check } { max setup min hold } {
  foreach { kind ports } [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      set ends [find_timing_paths -path_delay $side [expr { $kind eq "in" ? "-from" : "-to" }] $port \
        -group_path_count 1 -endpoint_path_count 1]
      if { ![llength $ends] } { continue }
      set slack [get_property [lindex $ends 0] slack]
      fact port $kind $check $name $slack
      dict set ours $kind $check $name $slack
    }
  }
}

puts [format "%-22s %6s %10s %10s %8s  %s" "port group, ps" ports "hand-off" "project" apart "worst port"]
foreach kind { in out } {
  foreach check { setup hold } {
    set rows [dict create]
    foreach { source slacks } [list ours [expr { [dict exists $ours $kind $check] ? [dict get $ours $kind $check] : {} }] \
                                    theirs [expr { [dict exists $theirs port $kind $check] ? [dict get $theirs port $kind $check] : {} }]] {
      dict for { name slack } $slacks {
        set group [port_group $groups $name]
        dict lappend rows $group [list $source $name $slack]
      }
    }
    foreach group [lmap entry [concat $groups other=] { lindex [split $entry =] 0 }] {
      if { ![dict exists $rows $group] } { continue }
      set worst [dict create ours "" theirs ""]
      set port [dict create ours "" theirs ""]
      set names [dict create ours {} theirs {}]
      foreach entry [dict get $rows $group] {
        lassign $entry source name slack
        dict lappend names $source $name
        if { [dict get $worst $source] eq "" || $slack < [dict get $worst $source] } {
          dict set worst $source $slack
          dict set port $source $name
        }
      }
      set only_ours [lmap name [dict get $names ours] { if { $name in [dict get $names theirs] } { continue }; set name }]
      set only_theirs [lmap name [dict get $names theirs] { if { $name in [dict get $names ours] } { continue }; set name }]
      set off [apart [dict get $worst ours] [dict get $worst theirs]]
      puts [format "%-22s %6d %10s %10s %8s  %s" "$group $kind $check" [llength [dict get $names ours]] \
        [decimal [dict get $worst ours]] [decimal [dict get $worst theirs]] [decimal $off] [dict get $port ours]]
      fact group $group $kind $check [llength [dict get $names ours]] [dict get $worst ours] [dict get $port ours] \
        [dict get $worst theirs] [llength [dict get $names theirs]]
      verdict "port slack $group $kind $check" \
        [expr { [within [dict get $worst ours] [dict get $worst theirs]] && ![llength $only_ours] && ![llength $only_theirs] }] \
        [format "hand-off %s ps, the project's SDC %s ps (within %s ps); timed only by the hand-off SDC: %s, only by the project's: %s" \
          [decimal [dict get $worst ours]] [decimal [dict get $worst theirs]] $tolerance [few $only_ours] [few $only_theirs]]
    }
  }
}
close $facts

if { $failures } {
  puts "HANDOFF SDC FAILED: $failures"
  exit 1
}
puts "HANDOFF SDC PASSED"
