# Floorplan from the footprint, and the utilization that the synthesized netlist gives in it (runs before the
# floorplan is made)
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

# The outline, rows and pins are the block's footprint, which the chip has planned around: the floorplan reads them
# from the footprint DEF. The utilization that results is judged after the scan swap (flow/pin_place.tcl).
set footprint $::env(MOONBOW_FOOTPRINT)
set file [open $footprint]
set text [read $file]
close $file
if { ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] } { utl::error FLW 901 "$footprint: no units" }
set rows [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $text]
if { [llength $rows] < 10 } { utl::error FLW 902 "$footprint: too few rows" }
set xs {}
set ys {}
foreach { - x y count step } $rows {
  lappend xs $x [expr { $x + $count * $step }]
  lappend ys $y
}
set ys [lsort -integer -unique $ys]
set row_height [expr { ([lindex $ys end] - [lindex $ys 0]) / ([llength $ys] - 1) }]
set core_width [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units }]
set core_height [expr { double([lindex $ys end] + $row_height - [lindex $ys 0]) / $units }]
set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]
set ::env(FLOORPLAN_DEF) $footprint

puts [format "Floorplan: footprint %s, cells %.0f um2 (scan flops counted), macros %.0f um2, core %.3f x %.3f um, utilization %.1f%% (estimate before the netlist is cleaned)" \
  [file tail $footprint] $cell_area $macro_area $core_width $core_height [expr { 100.0 * $utilization }]]
