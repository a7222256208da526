# Hold-buffer area per clock against the budget, and the SLVT share of the instances
source [file dirname [info script]]/layout.tcl

set budget_share 0.10
set slvt_share_max 0.35

# Hold buffers: every delay cell, and every cell that the repair named as a hold buffer
set delay_cell_pattern {^HB[0-9]}
set hold_name_pattern {^hold[0-9]+$}
if { [info exists ::env(HOLD_NAME_PATTERN)] } { set hold_name_pattern $::env(HOLD_NAME_PATTERN) }

read_layout
set block [ord::get_db_block]
set timing [read_timing]

# Standard cells, hold buffers and the SLVT share. The spare cells (prefix spare_) are counted apart: the budget
# holds the hold buffers against the standard-cell area without them, the stricter denominator.
set cell_area 0.0
set spare_area 0.0
set spares 0
set cells 0
set slvt 0
set hold_buffers {}
set named 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_standard_cell $master] } { continue }
  set area [master_area $master]
  # The SLVT share leaves the spares out too, since they are all LVT and would dilute it.
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
    incr spares
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [regexp {_SL$} [$master getName]] } { incr slvt }
  set by_name [regexp $hold_name_pattern [$inst getName]]
  set by_cell [regexp $delay_cell_pattern [$master getName]]
  if { $by_name || $by_cell } {
    lappend hold_buffers [list [string map {\\ {}} [$inst getName]] $area]
    incr named $by_name
    incr delay_cells [expr { $by_cell && !$by_name }]
  }
}

# The clock that captures at a pin: the clock of its hold or setup path's end, else of its instance's clock pin
proc capture_clock { pin } {
  foreach delay { min max } {
    set ends [find_timing_paths -path_delay $delay -to $pin]
    if { [llength $ends] } {
      set clock [get_property [lindex $ends 0] endpoint_clock]
      if { $clock ne "" } { return [get_name $clock] }
    }
  }
  if { [get_property $pin is_port] } { return "" }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $other is_register_clock] } {
      set clocks [get_property $other clocks]
      if { [llength $clocks] } { return [get_name [lindex $clocks 0]] }
    }
  }
  return ""
}

# Each buffer goes to the endpoint behind it with the least hold slack, the one it was put in for. SRAM inputs
# count on lines of their own.
set groups [dict create]
set unresolved {}
set no_endpoint {}
set mixed 0
foreach entry $hold_buffers {
  lassign $entry name area
  set output ""
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet $name]] {
    if { [get_property $pin direction] eq "output" } { set output $pin }
  }
  if { $output eq "" } { lappend unresolved $name; continue }
  set worst ""
  set worst_slack 0
  set clocks {}
  foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
    if { $endpoint eq $output } { continue }
    set slack [get_property $endpoint slack_min]
    if { ![string is double -strict $slack] } { set slack 1e30 }
    lappend clocks [capture_clock $endpoint]
    if { $worst eq "" || $slack < $worst_slack } {
      set worst_slack $slack
      set worst $endpoint
    }
  }
  if { $worst eq "" } {
    set group "no endpoint"
    lappend no_endpoint $name
  } else {
    set clock [capture_clock $worst]
    if { $clock eq "" } { set clock "no capture clock" }
    if { [llength [lsort -unique $clocks]] > 1 } { incr mixed }
    if { [get_property $worst is_port] } {
      set group "$clock, output ports"
    } elseif { [get_property [get_cells -of_objects $worst] is_memory] || [get_property [get_cells -of_objects $worst] is_macro] } {
      set group "$clock, SRAM inputs"
    } else {
      set group $clock
    }
  }
  set counts {0 0.0}
  if { [dict exists $groups $group] } { set counts [dict get $groups $group] }
  lassign $counts count sum
  dict set groups $group [list [incr count] [expr { $sum + $area }]]
}

set all_area [expr { $cell_area + $spare_area }]
puts "Hold buffers by the clock of the endpoint that they feed ([llength $hold_buffers] cells, $timing)"
puts [format "  %-28s %8s %10s %8s %8s" group buffers "area um2" "% cells" "% spares"]
set total_area 0.0
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count area
  set total_area [expr { $total_area + $area }]
  puts [format "  %-28s %8d %10.2f %8.2f %8.2f" $group $count $area [expr { 100 * $area / $cell_area }] \
    [expr { 100 * $area / $all_area }]]
}
puts [format "  %-28s %8d %10.2f %8.2f %8.2f" total [llength $hold_buffers] $total_area [expr { 100 * $total_area / $cell_area }] \
  [expr { 100 * $total_area / $all_area }]]
puts [format "  %% cells: of the %.2f um2 standard-cell area without the %d spare cells, which the budget uses (the\
  stricter); %% spares: of the %.2f um2 with their %.2f um2" $cell_area $spares $all_area $spare_area]
puts "  $named named by hold repair ($hold_name_pattern), $delay_cells delay cells under other names, $mixed that feed\
  endpoints of several clocks"
if { [llength $no_endpoint] } { puts "  without an endpoint: [lrange $no_endpoint 0 5]" }

verdict "hold buffers resolved" [expr { ![llength $unresolved] }] "[llength $unresolved] not found in the timer [lrange $unresolved 0 2]"
verdict "hold-buffer area" [expr { $total_area < $budget_share * $cell_area }] \
  [format "%.2f um2 of %.2f um2 standard-cell area without spares (%.2f%%, budget under %.0f%%; %.2f%% with spares)" \
    $total_area $cell_area [expr { 100 * $total_area / $cell_area }] [expr { 100 * $budget_share }] \
    [expr { 100 * $total_area / $all_area }]]

set share [expr { $cells ? $slvt / double($cells) : 1 }]
verdict "SLVT share" [expr { $share <= $slvt_share_max }] \
  [format "%d of %d standard cells without spares (%.1f%%, at most %.0f%%)" $slvt $cells [expr { 100 * $share }] [expr { 100 * $slvt_share_max }]]

lassign [utilization] reached
puts [format "Utilization of the layout: %.1f%% (for the record; the target binds at the floorplan)" [expr { 100 * $reached }]]

finish "HOLD BUFFER CHECK"
