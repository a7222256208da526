# Pin placement by interface, after the macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Port bits by name pattern, buses in bit order
proc ports_matching { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![regexp "^$pattern\$" $name] } { continue }
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }]
}

# Spreads pins evenly from one end of an edge stretch to the other
proc spread_pins { pins edge from to } {
  set die [[ord::get_db_block] getDieArea]
  set die_x0 [ord::dbu_to_microns [$die xMin]]
  set die_y0 [ord::dbu_to_microns [$die yMin]]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set count [llength $pins]
  if { !$count } { return }
  set step [expr { ($to - $from) / double($count) }]
  set at [expr { $from + $step / 2 }]
  foreach pin $pins {
    switch $edge {
      south { place_pin -pin_name $pin -layer M5 -location [list $at $die_y0] -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer M5 -location [list $at $die_y1] -force_to_die_boundary }
      west  { place_pin -pin_name $pin -layer M4 -location [list $die_x0 $at] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_x1 $at] -force_to_die_boundary }
    }
    set at [expr { $at + $step }]
  }
}

# West end of the north macro row
set north_row_start $die_x1
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  if { [ord::dbu_to_microns [$box yMax]] >= $core_y1 - 0.01 } {
    set north_row_start [expr { min($north_row_start, [ord::dbu_to_microns [$box xMin]]) }]
  }
}
set die_middle [expr { ($die_x0 + $die_x1) / 2 }]

# The pins are fixed, so the flow's own pin placer leaves them where they are.

# RE input: south edge, west half, over the FIFO and the first estimate pair
set re_pins [concat [ports_matching re_valid] [ports_matching re_ready] [ports_matching {re_index\[\d+\]}] \
  [ports_matching {re_data\[\d+\]}]]
spread_pins $re_pins south [expr { $die_x0 + 2 }] [expr { $die_x0 + 0.35 * ($die_middle - $die_x0) }]

# Fabric: north edge above the north macros, context port over the state SRAMs, result stream over the queue
set ctx_pins [concat [ports_matching {fab_ctx_req_(valid|ready|write)}] [ports_matching {fab_ctx_req_peer\[\d+\]}] \
  [ports_matching {fab_ctx_req_word\[\d+\]}] [ports_matching {fab_ctx_req_data\[\d+\]}] \
  [ports_matching {fab_ctx_rsp_(valid|ready)}] [ports_matching {fab_ctx_rsp_data\[\d+\]}]]
set res_pins [concat [ports_matching {fab_res_(tvalid|tready|tlast)}] [ports_matching {fab_res_tdata\[\d+\]}]]
set fab_split [expr { $north_row_start + ($die_x1 - $north_row_start) * [llength $ctx_pins] / \
  double([llength $ctx_pins] + [llength $res_pins]) }]
spread_pins $ctx_pins north [expr { $north_row_start + 1 }] $fab_split
spread_pins $res_pins north $fab_split [expr { $die_x1 - 1 }]

# Clocks, resets and test controls: north edge, just west of the north macros
set control_pins [concat [ports_matching {rst_core_n|clk_core|clk_fab|rst_fab_n}] \
  [ports_matching {rst_smp_n|clk_smp|clk_ring|rst_ring_n}] [ports_matching {scan_en|scan_mode}]]
set control_end [expr { min($die_middle + 10, $north_row_start - 2) }]
spread_pins $control_pins north [expr { $control_end - 2.0 * [llength $control_pins] }] $control_end

# Ring in and scan in on the west edge, ring out and scan out on the east edge. Scan pins are in chain order from
# south to north, since the chains are stitched in bands of rows.
proc ring_and_scan { ring scan } {
  set per [expr { [llength $ring] / [llength $scan] }]
  set result {}
  foreach pin $scan {
    lappend result $pin {*}[lrange $ring 0 [expr { $per - 1 }]]
    set ring [lrange $ring $per end]
  }
  return [concat $result $ring]
}
set ring_in_pins [concat [ports_matching {ring_in_(valid|write|ack)}] [ports_matching {ring_in_addr\[\d+\]}] \
  [ports_matching {ring_in_data\[\d+\]}]]
set ring_out_pins [concat [ports_matching {ring_out_(valid|write|ack)}] [ports_matching {ring_out_addr\[\d+\]}] \
  [ports_matching {ring_out_data\[\d+\]}]]
spread_pins [ring_and_scan $ring_in_pins [ports_matching {scan_in\[\d+\]}]] west [expr { $core_y0 + 1 }] [expr { $core_y1 - 1 }]
spread_pins [ring_and_scan $ring_out_pins [ports_matching {scan_out\[\d+\]}]] east [expr { $core_y0 + 1 }] [expr { $core_y1 - 1 }]

# Every port must have a place now
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } { lappend unplaced [$bterm getName] }
}
if { [llength $unplaced] } { utl::error FLW 911 "pins without a place: [lrange $unplaced 0 9]" }
