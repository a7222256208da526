# Timing of the metal-only change at one corner in one mode, on parasitics extracted as sign-off extracts them: the
# worst setup and hold slack of each clock, and the worst paths through the new nets. Any negative slack fails.
source $::env(MOONBOW_ROOT)/scripts/checks/layout.tcl

foreach variable { CHECK_CORNER SIGNOFF_MODE METAL_PREFIX } {
  if { ![info exists ::env($variable)] } {
    puts "FAIL missing input: $variable"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
read_layout
set timing [read_timing]
puts "$mode mode at $corner: $timing"

# Worst slack per clock, by path group
set worst [dict create max "" min ""]
dict set table max [dict create]
dict set table min [dict create]
foreach delay { max min } {
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    set group [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if { ![dict exists $table $delay $group] || $slack < [dict get $table $delay $group] } {
      dict set table $delay $group $slack
    }
    if { [dict get $worst $delay] eq "" || $slack < [dict get $worst $delay] } { dict set worst $delay $slack }
  }
}
puts [format "  %-10s %10s %10s" clock "setup ps" "hold ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set row {}
  foreach delay { max min } {
    lappend row [expr { [dict exists $table $delay $name] ? [format %.1f [dict get $table $delay $name]] : "none" }]
  }
  puts [format "  %-10s %10s %10s" $name {*}$row]
}

# Paths through the new nets
set new_nets [get_nets -quiet $::env(METAL_PREFIX)*]
verdict "new nets in the layout" [expr { [llength $new_nets] > 0 }] "[llength $new_nets] nets named $::env(METAL_PREFIX)*"
foreach delay { max min } {
  set paths [find_timing_paths -path_delay $delay -through $new_nets -group_path_count 1]
  if { ![llength $paths] } {
    verdict "paths through new nets" 0 "no $delay path found"
    continue
  }
  set path [lindex $paths 0]
  puts "Worst [expr { $delay eq {max} ? {setup} : {hold} }] path through the new nets: slack [get_property $path slack] ps,\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay $delay -through $new_nets -fields {fanout capacitance slew} -digits 1 -format full_clock
}

set worst_setup [dict get $worst max]
set worst_hold [dict get $worst min]
if { $worst_setup eq "" || $worst_hold eq "" } {
  verdict "paths timed" 0 "no setup or no hold path"
  finish "METAL TIMING CHECK ($mode $corner)"
}
puts [format "Worst slack in %s mode at %s: setup %.1f ps, hold %.1f ps" $mode $corner $worst_setup $worst_hold]
verdict "setup $corner" [expr { $worst_setup >= 0 }] [format "%.1f ps" $worst_setup]
verdict "hold $corner" [expr { $worst_hold >= 0 }] [format "%.1f ps" $worst_hold]
finish "METAL TIMING CHECK ($mode $corner)"
