# Starting utilization of the floorplan
source [file dirname [info script]]/layout.tcl

# 52% in the requirements, with the speed grade's budget for retiming on top (specification, "Floorplan")
set low 0.50
set high 0.55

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
verdict "starting utilization" [expr { $start >= $low && $start <= $high }] \
  [format "%.1f%% of a %.1f x %.1f um core at the floorplan (window %.0f to %.0f)" [expr { 100 * $start }] $width $height \
    [expr { 100 * $low }] [expr { 100 * $high }]]

finish "UTILIZATION CHECK"
