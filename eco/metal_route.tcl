# Metal-only change, second step, in a scratch session: the touched nets are routed while every other net keeps its
# wires. The router moves neighbours and clock trunks of ordinary nets, so each held net becomes a special net here,
# with its wire shapes as special wires, which the router treats as fixed. Only the touched nets' wiring is taken
# from this session's DEF.
foreach lef $::env(METAL_LEF_FILES) {
  read_lef $lef
}
read_def $::env(METAL_OUT).def
set block [ord::get_db_block]
set file [open $::env(METAL_OUT).nets]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

# Held nets become special
set held 0
set boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } { continue }
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { set via [$shape getVia] }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$origin xMin] }] [expr { [$shape yMin] - [$origin yMin] }] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, $boxes shapes"

# Route the touched nets on the signal layers
set_routing_layers -signal $::env(METAL_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(METAL_ROUTING_LAYERS) 0.25
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(METAL_ROUTING_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(METAL_ROUTING_LAYERS) -] 1] \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $::env(METAL_OUT).route_drc.rpt -verbose 1
write_def $::env(METAL_OUT).routed.def
