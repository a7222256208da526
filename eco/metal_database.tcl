# The change's routed DEF as the flow's database for its final stage, with the base database's dont_touch cells and
# nets set again, since a DEF does not carry them
foreach lef $::env(METAL_LEF_FILES) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set file [open $::env(METAL_DONT_TOUCH)]
set cells 0
set nets 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  set object [expr { $kind eq "cell" ? [$block findInst $name] : [$block findNet $name] }]
  if { $object eq "NULL" } {
    puts "FAIL dont_touch $kind $name of the base is not in the change's layout"
    exit 1
  }
  $object setDoNotTouch 1
  incr [expr { $kind eq "cell" ? "cells" : "nets" }]
}
close $file
if { $cells == 0 } {
  puts "FAIL the base has no dont_touch cell"
  exit 1
}
puts "PASS dont_touch set again on $cells cells and $nets nets, as in the base"
write_db $::env(METAL_ODB)
