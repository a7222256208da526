# Starting utilization of the floorplan
source [file dirname [info script]]/layout.tcl

set target 0.52
set tolerance 0.02

# The floorplan comes as the flow's database or as DEF.
set floorplan [need_file CHECK_FLOORPLAN]
if { [file extension $floorplan] eq ".odb" } {
  read_db $floorplan
} else {
  foreach lef $::env(CHECK_LEF_FILES) { read_lef $lef }
  read_def $floorplan
}

# A case of tests/cases/checks damages the floorplan here on purpose.
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne "" } { source $::env(CHECK_CASE) }

lassign [utilization] start width height
verdict "starting utilization" [expr { abs($start - $target) <= $tolerance }] \
  [format "%.1f%% of a %.1f x %.1f um core at the floorplan (target %.0f +- %.0f)" [expr { 100 * $start }] $width $height \
    [expr { 100 * $target }] [expr { 100 * $tolerance }]]

finish "UTILIZATION CHECK"
