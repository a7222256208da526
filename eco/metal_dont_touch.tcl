# The base database's dont_touch cells and nets (the spares and their tie nets), which a DEF does not carry
read_db $::env(METAL_BASE_ODB)
set block [ord::get_db_block]
set file [open $::env(METAL_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } { puts $file "cell [$inst getName]" }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } { puts $file "net [$net getName]" }
}
close $file
