# Pins from the footprint
# The floorplan reads every signal pin's layer, shape and place from the footprint DEF, where each is fixed, so that
# the flow's own pin placer leaves it where the chip expects it. Each port must have one.

set block [ord::get_db_block]
set unplaced {}
set fixed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  # FIRM is the database's name for DEF's FIXED
  if { [$bterm getFirstPinPlacementStatus] ne "FIRM" } {
    lappend unplaced [$bterm getName]
    continue
  }
  incr fixed
}
if { [llength $unplaced] } {
  utl::error FLW 911 "[llength $unplaced] ports without a fixed pin from the footprint: [lrange $unplaced 0 9]"
}
utl::info FLW 912 "$fixed fixed pins from the footprint"

# Tie cells
# The floorplan puts each tie cell beside the pin it drives before the macros are placed, so one can lie under a
# macro or in its keep-out at the east edge. Those are left to the global placer.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW} || ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  foreach macro_box $macro_boxes {
    lassign $macro_box x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      $inst setPlacementStatus UNPLACED
      incr moved
      break
    }
  }
}
utl::info FLW 913 "$moved tie cells in macro keep-outs left to the placer"

# Starting utilization
# Cells (scan flops as swapped) and macros over the core, measured as the own utilization check measures it. Outside
# the specification's window (Floorplan) the netlist no longer fits the footprint as planned, and the flow stops.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST } } { continue }
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set core [$block getCoreArea]
set utilization [expr { $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]) }]
lassign $::env(MOONBOW_UTILIZATION_WINDOW) low high
utl::info FLW 914 [format "starting utilization %.1f%% of the footprint's core (window %.0f%% to %.0f%%)" \
  [expr { 100.0 * $utilization }] [expr { 100.0 * $low }] [expr { 100.0 * $high }]]
if { $utilization < $low || $utilization > $high } {
  utl::error FLW 903 [format "utilization %.1f%% lies outside %.0f%% to %.0f%%: the netlist does not fit the footprint as planned" \
    [expr { 100.0 * $utilization }] [expr { 100.0 * $low }] [expr { 100.0 * $high }]]
}
