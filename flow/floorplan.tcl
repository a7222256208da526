# Core size from the synthesized netlist (runs before the floorplan is made)
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl

# Flops are counted at the size of their scan twins, which they become right after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if { $twin ne "" } { set master [$db findMaster $twin] }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# The core holds cells and macros at the starting utilization, in the strip's aspect ratio, on whole rows and sites.
set site NULL
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if { [$candidate getName] eq $::env(PLACE_SITE) } { set site $candidate }
  }
}
if { $site eq "NULL" } { utl::error FLW 900 "no site $::env(PLACE_SITE)" }
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Macros are placed with their origins on the 48 nm M4 track grid, so the core's south and north edges lie on
# that grid as well as on whole rows (every 8 rows, 2.16 um); the macros then sit flush with them.
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set row_dbu [$site getHeight]
set track_dbu [ord::microns_to_dbu $track_pitch]
set step_dbu $row_dbu
while { $step_dbu % $track_dbu } { incr step_dbu $row_dbu }
set edge_step [ord::dbu_to_microns $step_dbu]

set core_area [expr { ($cell_area + $macro_area) / $::env(MOONBOW_UTILIZATION) }]
set core_height [expr { round(sqrt($core_area / $::env(MOONBOW_ASPECT_RATIO)) / $edge_step) * $edge_step }]
set core_width [expr { round($core_area / $core_height / $site_width) * $site_width }]

set margin_x [expr { round($::env(MOONBOW_CORE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { max(1, round($::env(MOONBOW_CORE_MARGIN) / $edge_step)) * $edge_step }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Floorplan: cells %.0f um2 (scan flops counted), macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
