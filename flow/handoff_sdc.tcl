# Stand-alone SDC of one mode: the project's SDC as sign-off reads it, evaluated on the hand-off netlist with the SPEF
# of every corner, written out as plain SDC with the helper's reference registers spelled out
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set design [need_env HANDOFF_DESIGN]
set mode [need_env HANDOFF_MODE]
set corners [need_env HANDOFF_CORNERS]
set out [need_env HANDOFF_DIR]
set source_sdc [file normalize [need_file HANDOFF_SOURCE_SDC]]
set out_sdc [need_env HANDOFF_OUT_SDC]
set macros [need_env HANDOFF_MACROS]
set groups [need_env HANDOFF_PORT_GROUPS]
set root [file normalize $::env(MOONBOW_ROOT)]
set here [file normalize [info script]]

# Every corner in one session
define_corners {*}$corners
foreach corner $corners {
  foreach lib [need_files HANDOFF_LIB_FILES_$corner] { read_liberty -corner $corner $lib }
}
read_verilog [need_file HANDOFF_NETLIST]
link_design $design
foreach corner $corners {
  set ::env(HANDOFF_SPEF_$corner) $out/${design}_$corner.spef
  read_parasitics [need_file HANDOFF_SPEF_$corner] -corner $corner
}

namespace eval handoff_sdc {
  variable calls {}
  variable depth 0
  variable helpers {}
}

# Calling line in the SDC
proc handoff_sdc::site {} {
  for { set level [expr { [info frame] - 1 }] } { $level > 0 } { incr level -1 } {
    set frame [info frame $level]
    if { [dict get $frame type] ne "source" } { continue }
    set file [file normalize [dict get $frame file]]
    if { $file eq $::here } { continue }
    return [expr { $file eq $::source_sdc ? [dict get $frame line] : "" }]
  }
  return ""
}

# Constraints recorded, then run. The timer reads the command of every frame as a list, so the calls keep to lists.
proc handoff_sdc::run { command args } {
  variable depth
  if { !$depth } {
    set line [site]
    if { $line ne "" } { lappend ::handoff_sdc::calls [list $line $command $args] }
  }
  incr depth
  set call [linsert $args 0 ::handoff_sdc::real_$command]
  catch { uplevel 1 $call } result options
  incr depth -1
  return -options $options $result
}
foreach command $sdc_constraints {
  if { [info commands ::$command] eq "" } { continue }
  rename ::$command ::handoff_sdc::real_$command
  interp alias {} ::$command {} ::handoff_sdc::run $command
}

# What the SDC sources lies outside the hand-off: its effect is written out. The helper finds the macros in the
# LEFs, which OpenSTA doesn't read, so it is told their names.
rename ::source ::handoff_sdc::real_source
proc ::source { args } {
  set file [lindex $args end]
  set result [uplevel 1 [list ::handoff_sdc::real_source {*}$args]]
  if { [file normalize $file] ne $::source_sdc } {
    lappend ::handoff_sdc::helpers $file
    if { [namespace exists ::clock_arrival] } { proc ::clock_arrival::macros {} [list return $::macros] }
  }
  return $result
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if { [catch { source $source_sdc } message] } {
  puts "FAIL [file tail $source_sdc] stops: $message\n$::errorInfo"
  exit 1
}
rename ::source {}
rename ::handoff_sdc::real_source ::source
if { ![llength $handoff_sdc::calls] } {
  puts "FAIL $source_sdc gave no constraint"
  exit 1
}

# At one corner, as sign-off times each, the helper picks the register whose mean of early and late arrival lies
# nearest the clock's mean. A plain SDC names one register for every corner, and the timer keeps one reference pin per
# port and clock, for -max and -min delays alike: the register whose early and late arrivals lie nearest those of
# each corner's own pick (ps, rising clock).
proc handoff_sdc::times { clock pin } {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side { min max } {
    dict for { key time } [::clock_arrival::edges $vertex rise $side] {
      lassign $key name scene edge
      if { $name eq $clock && $edge eq "rise" } { dict lappend found $scene [expr { $time * 1e12 }] }
    }
  }
  return $found
}
set references [dict create]
set reference_notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set scenes [dict keys $means]
  if { [llength $scenes] != [llength $corners] } {
    puts "FAIL $clock has arrivals at [llength $scenes] corners, not [llength $corners]"
    exit 1
  }
  set arrivals [dict create]
  foreach pin [dict keys $pins] {
    set found [handoff_sdc::times $clock $pin]
    if { [lsort [dict keys $found]] ne [lsort $scenes] } { continue }
    dict set arrivals [get_full_name $pin] [list $pin $found]
  }
  set labels [lsort [dict keys $arrivals]]
  set picks [dict create]
  foreach scene $scenes {
    set mean [expr { [dict get $means $scene] * 1e12 }]
    set best ""
    foreach label $labels {
      lassign [dict get [lindex [dict get $arrivals $label] 1] $scene] early late
      set off [expr { abs(($early + $late) / 2 - $mean) }]
      if { $best eq "" || $off < [lindex $best 0] } { set best [list $off $label $early $late] }
    }
    dict set picks $scene [lrange $best 1 end]
  }
  set best ""
  foreach label $labels {
    set off 0
    dict for { scene pick } $picks {
      lassign [dict get [lindex [dict get $arrivals $label] 1] $scene] early late
      set off [expr { max($off, abs($early - [lindex $pick 1]), abs($late - [lindex $pick 2])) }]
    }
    if { $best eq "" || $off < [lindex $best 0] } { set best [list $off $label] }
  }
  lassign $best off label
  dict set references $::clock_arrival::chosen($key) [lindex [dict get $arrivals $label] 0]
  set corner_notes [lmap scene $scenes corner $corners {
    lassign [dict get [lindex [dict get $arrivals $label] 1] $scene] early late
    lassign [dict get $picks $scene] pick pick_early pick_late
    format "%s %.1f:%.1f (%.1f:%.1f)" $corner $early $late $pick_early $pick_late
  }]
  lappend reference_notes "#   $clock: $label" \
    "#     early:late at [join $corner_notes {, }]; at most [format %.2f $off] ps apart"
}
set handoff_sdc::calls [lmap call $handoff_sdc::calls {
  lassign $call line command arguments
  list $line $command [lmap argument $arguments {
    expr { [dict exists $references $argument] ? [dict get $references $argument] : $argument }
  }]
}]

# Objects by name: whole buses as NAME[*], pins and cells by a pattern that matches exactly them
set all_ports [lmap port [get_ports *] { get_full_name $port }]
set bus_bits [dict create]
foreach name $all_ports {
  if { [regexp {^(.+)\[\d+\]$} $name -> base] } { dict lappend bus_bits $base $name }
}
proc handoff_sdc::word { text } {
  return [expr { [regexp {^[-\w.:*/]+$} $text] ? $text : "\{$text\}" }]
}
proc handoff_sdc::port_names { names } {
  set words {}
  set done [dict create]
  foreach name $names {
    if { [regexp {^(.+)\[\d+\]$} $name -> base] && [dict exists $::bus_bits $base] } {
      if { [dict exists $done $base] } { continue }
      if { [lsort [lsearch -all -inline -glob $names "$base\\\[*\\\]"]] eq [lsort [dict get $::bus_bits $base]] } {
        dict set done $base 1
        lappend words "$base\[*\]"
        continue
      }
    }
    lappend words $name
  }
  return [join $words]
}
proc handoff_sdc::pattern { query names } {
  if { [llength $names] < 2 } { return "" }
  set first [lindex [lsort $names] 0]
  set last [lindex [lsort $names] end]
  set prefix ""
  while { [string length $prefix] < [string length $first]
          && [string equal -length [expr { [string length $prefix] + 1 }] $first $last] } {
    set prefix [string range $first 0 [string length $prefix]]
  }
  set suffix ""
  set shortest [tcl::mathfunc::min {*}[lmap name $names { string length $name }]]
  while { [string length $suffix] < $shortest - [string length $prefix] } {
    set next [string range [lindex $names 0] end-[string length $suffix] end]
    set size [string length $next]
    if { [llength [lmap name $names { if { [string range $name end-[expr { $size - 1 }] end] eq $next } { continue }; set name }]] } { break }
    set suffix $next
  }
  set candidate "$prefix*$suffix"
  if { [string length $prefix] < 3 || [regexp {[\[\]\\{}\s]} $candidate] } { return "" }
  set found [lmap object [$query -quiet $candidate] { get_full_name $object }]
  return [expr { [lsort $found] eq [lsort $names] ? $candidate : "" }]
}
proc handoff_sdc::objects { handles } {
  set types [lsort -unique [lmap handle $handles {
    if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $handle -> type] } { return "" }
    set type
  }]]
  if { [llength $types] != 1 } { return "" }
  switch -- [lindex $types 0] {
    Port {
      set names [lmap port $handles { get_full_name $port }]
      if { [lsort $names] eq [lsort [lmap port [all_inputs] { get_full_name $port }]] } { return {[all_inputs]} }
      if { [lsort $names] eq [lsort [lmap port [all_outputs] { get_full_name $port }]] } { return {[all_outputs]} }
      return "\[get_ports [word [port_names $names]]\]"
    }
    Pin - Instance {
      set query [expr { [lindex $types 0] eq "Pin" ? "get_pins" : "get_cells" }]
      set names [lmap object $handles { get_full_name $object }]
      set found [pattern $query $names]
      if { $found ne "" } { return "\[$query [word $found]\]" }
      if { [llength $names] == 1 } { return "\[$query [word [lindex $names 0]]\]" }
      set rows {}
      for { set at 0 } { $at < [llength $names] } { incr at 2 } { lappend rows "  [join [lrange $names $at $at+1]]" }
      return "\[$query \{\n[join $rows \n]\n\}\]"
    }
    Clock { return "\[get_clocks [word [join [lmap clock $handles { get_name $clock }]]]\]" }
    LibertyCell {
      set names {}
      foreach cell $handles { if { "*/[get_name $cell]" ni $names } { lappend names "*/[get_name $cell]" } }
      return "\[get_lib_cells [word [join $names]]\]"
    }
    Net { return "\[get_nets [word [join [lmap net $handles { get_full_name $net }]]]\]" }
  }
  return ""
}

# One command a call, port delays split by port group
proc handoff_sdc::render { command arguments } {
  set words [list $command]
  set ports {}
  foreach argument $arguments {
    if { [regexp {^_[0-9a-f]+_p_\w+$} [lindex $argument 0]] } {
      set text [objects $argument]
      if { $text eq "" } {
        puts "FAIL $command: objects of mixed or unknown kinds, which cannot be written out: $argument"
        exit 1
      }
      lappend words $text
    } elseif { $argument eq "" } {
      puts "FAIL $command: an empty argument"
      exit 1
    } else {
      lappend words [word $argument]
    }
  }
  set last [lindex $arguments end]
  if { $command ni { set_input_delay set_output_delay } || ![regexp {_p_Port$} [lindex $last 0]] } {
    return [list [list "" [join $words]]]
  }
  set split [dict create]
  foreach port $last { dict lappend split [port_group $::groups [get_full_name $port]] $port }
  set lines {}
  foreach group [dict keys $split] {
    lappend lines [list $group [join [lreplace $words end end [objects [dict get $split $group]]]]]
  }
  return $lines
}

# Paragraphs of the source SDC
set in [open $source_sdc]
set source_lines [split [read $in] "\n"]
close $in
set paragraphs {}
set comments {}
set first 0
for { set at 0 } { $at <= [llength $source_lines] } { incr at } {
  set text [string trim [lindex $source_lines $at]]
  if { $text eq "" } {
    if { $at > $first } { lappend paragraphs [list [expr { $first + 1 }] $at $comments] }
    set comments {}
    set first [expr { $at + 1 }]
  } elseif { [string index $text 0] eq "#" } {
    lappend comments $text
  }
}

proc handoff_sdc::by_group { a b } {
  set order [lmap entry $::groups { lindex [split $entry =] 0 }]
  return [expr { ($a eq "" ? -1 : [lsearch $order $a]) - ($b eq "" ? -1 : [lsearch $order $b]) }]
}

# Comment-only paragraphs head what follows; paragraphs without calls go
set body {}
set waiting {}
foreach paragraph $paragraphs {
  lassign $paragraph from to comments
  set lines {}
  set count 0
  foreach call $handoff_sdc::calls {
    lassign $call line command arguments
    if { $line < $from || $line > $to } { continue }
    foreach entry [handoff_sdc::render $command $arguments] { lappend lines [list {*}$entry [incr count]] }
  }
  if { ![llength $lines] } {
    set code [lsearch -all -inline -not -regexp [lrange $source_lines $from-1 $to-1] {^\s*(#|$)}]
    if { ![llength $code] } { set waiting $comments }
    continue
  }
  if { [llength $waiting] } { lappend body {*}$waiting "" }
  set waiting {}
  lappend body {*}$comments
  set named [llength [lsort -unique [lmap entry $lines { lindex $entry 0 }]]]
  set previous "-"
  foreach entry [lsort -index 0 -command handoff_sdc::by_group $lines] {
    lassign $entry group text
    if { $named > 1 && $group ne $previous } { lappend body "# $group ports" }
    set previous $group
    lappend body $text
  }
  lappend body ""
}

# Environment the SDC reads
set environment [lmap name [lsort -unique [regexp -all -inline {env\((\w+)\)} [join $source_lines \n]]] {
  if { [string match env(* $name] } { continue }
  string cat $name= [expr { [info exists ::env($name)] ? $::env($name) : "(unset)" }]
}]
set relative [string map [list $root/ {}] $source_sdc]
set header [list \
  "# Generated by flow/handoff_sdc.tcl from $relative; do not edit." \
  "# Mode $mode as sign-off reads it[expr { [llength $environment] ? " ([join $environment {, }])" : "" }], evaluated on the hand-off netlist with its SPEF at [join $corners {, }]." \
  "# Plain SDC: it sources nothing. Each port budget counts from the clock's arrival at a reference register. At one" \
  "# corner, sign-off's helper picks the register nearest the clock's mean arrival there; for all corners at once," \
  "# this file names the register whose early and late arrivals lie nearest those of each corner's own pick" \
  "# (rising clock, ps; the pick's in parentheses):" \
  {*}$reference_notes \
  "" \
  "set_units -time ps -capacitance fF" \
  ""]
set file [open $out_sdc w]
puts $file [join [concat $header $body] "\n"]
close $file
puts "Constraints of $mode: [llength $handoff_sdc::calls] calls from [file tail $source_sdc], sourced there: [expr { [llength $handoff_sdc::helpers] ? $handoff_sdc::helpers : {none} }]"
puts "Reference registers:\n[join [lmap line $reference_notes { string range $line 4 end }] \n]"
puts "Stand-alone SDC written: [file tail $out_sdc]"
