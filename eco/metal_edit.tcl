# Metal-only change, first step: the planned pin edits on the base layout's DEF. Every cell keeps its master and
# place. The nets whose pins change lose their wires and are listed for routing.
foreach lef $::env(METAL_LEF_FILES) {
  read_lef $lef
}
read_def $::env(METAL_BASE_DEF)
source $::env(METAL_EDITS_TCL)
set block [ord::get_db_block]

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
}

# New nets
foreach name $eco_new_nets {
  if { [$block findNet $name] ne "NULL" } {
    puts "FAIL net $name exists already"
    exit 1
  }
  odb::dbNet_create $block $name
}

# Pin edits
set touched [dict create]
foreach edit $eco_connects {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    puts "FAIL no cell $inst_name"
    exit 1
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if { $iterm eq "NULL" || $net eq "NULL" } {
    puts "FAIL no pin $inst_name/$pin_name or no net $net_name"
    exit 1
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

# Wires of the touched nets go; the router draws them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getSigType] in { POWER GROUND CLOCK } } {
    puts "FAIL the change touches the supply or clock net $name"
    exit 1
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# No cell may change
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
  if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now } {
    puts "FAIL cell [$inst getName] changed"
    incr changed
  }
}
if { $changed || [llength [$block getInsts]] != [dict size $before] } {
  exit 1
}

# Every input of a used cell is driven, and no touched net is left without a driver or a load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers } else { incr loads }
  }
  if { $drivers != 1 || $loads == 0 } {
    puts "FAIL net $name has $drivers drivers and $loads loads"
    exit 1
  }
}

set out $::env(METAL_OUT)
write_def $out.def
set file [open $out.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "PASS [llength $eco_connects] pin edits, [llength $eco_new_nets] new nets, [dict size $touched] nets to route,\
  [dict size $before] cells unchanged"
