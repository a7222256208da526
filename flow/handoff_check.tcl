# Abstract LEF and the models of each mode and corner read back against the final DEF
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl

set out [need_env HANDOFF_DIR]
set clock_ports [need_env HANDOFF_CLOCKS]
set corners [need_env HANDOFF_CORNERS]
set modes [need_env HANDOFF_MODES]

# Each mode holds some test inputs by case analysis, so its models give them no arcs. In the functional modes the
# reset inputs have no hold check, since their hold paths are false.
set held_ports [dict create func {^(scan_en|scan_mode|scan_in\[\d+\])$} shift {^(scan_en|scan_mode)$}]
set reset_ports [dict create func {^rst_\w+_n$} shift {^$}]
dict set held_ports func_1g [dict get $held_ports func]
dict set reset_ports func_1g [dict get $reset_ports func]

foreach lef [need_files HANDOFF_LEF_FILES] { read_lef $lef }
set def [need_file HANDOFF_DEF]
read_def $def
set block [ord::get_db_block]
set design [$block getName]
read_lef [need_file HANDOFF_BLOCK_LEF]
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  puts "FAIL the abstract has no macro $design"
  exit 1
}

# Ports of the DEF: signal pins with their direction and shapes, relative to the die's corner
set die [$block getDieArea]
set ports [dict create]
set supplies [dict create]
set constant_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr { [$box xMin] - [$die xMin] }] \
        [expr { [$box yMin] - [$die yMin] }] [expr { [$box xMax] - [$die xMin] }] [expr { [$box yMax] - [$die yMin] }]]
    }
  }
  if { [$bterm getSigType] in { POWER GROUND } } {
    dict set supplies $name [dict create direction [string tolower [$bterm getIoType]] shapes $shapes]
    continue
  }
  dict set ports $name [dict create direction [string tolower [$bterm getIoType]] shapes $shapes]
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "OUTPUT" && $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } {
        lappend constant_outputs $name
      }
    }
  }
}
puts "DEF [file tail $def]: [dict size $ports] signal ports, [llength $constant_outputs] tied to a constant ($constant_outputs), supply ports [dict keys $supplies]"

# Abstract: outline, obstructions and pins
verdict "LEF outline" [expr { [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$master getType] eq "BLOCK" }] \
  "[$master getType] [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"

set obstructed [dict create]
set flat_obstructions 0
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
  if { [$box getDX] <= 0 || [$box getDY] <= 0 } { incr flat_obstructions }
}
set lef_pins [dict create]
set flat_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getDX] <= 0 || [$box getDY] <= 0 } { lappend flat_pins $name }
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { ![llength $shapes] } { lappend flat_pins $name }
  if { [$mterm getSigType] in { POWER GROUND } } {
    lappend supply_pins "$name [llength $shapes] shapes on [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]"
  }
  dict set lef_pins $name [dict create direction [string tolower [$mterm getIoType]] shapes $shapes]
}

# Every routing layer up to the highest one with a pin, supplies included, must be blocked.
set top_level 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { set top_level [expr { max($top_level, [[$box getTechLayer] getRoutingLevel]) }] }
  }
}
set open_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set level [$layer getRoutingLevel]
  if { $level > 0 && $level <= $top_level && ![dict exists $obstructed [$layer getName]] } { lappend open_layers [$layer getName] }
}
verdict "LEF obstructions" [expr { ![llength $open_layers] && !$flat_obstructions }] \
  "on [join [dict keys $obstructed] { }]; routing layers up to the top pin layer without: [few $open_layers], without area: $flat_obstructions"
verdict "LEF pin shapes" [expr { ![llength $flat_pins] }] \
  "[dict size $lef_pins] pins, without area: [few [lsort -unique $flat_pins]]"
verdict "LEF supply pins" [expr { [llength $supply_pins] >= 2 }] [join $supply_pins ", "]

set missing {}
set moved {}
set layers [dict create]
dict for { name port } $ports {
  if { ![dict exists $lef_pins $name] } { lappend missing $name; continue }
  set lef_pin [dict get $lef_pins $name]
  if { [dict get $lef_pin direction] ne [dict get $port direction] } { lappend moved "$name direction"; continue }
  foreach shape [dict get $port shapes] {
    if { [lsearch -exact [dict get $lef_pin shapes] $shape] < 0 } { lappend moved "$name $shape" }
    dict incr layers [lindex $shape 0]
  }
}
set extra [lmap name [dict keys $lef_pins] {
  if { [dict exists $ports $name] || [dict exists $supplies $name] } { continue }
  set name
}]
verdict "LEF pins against DEF" [expr { ![llength $missing] && ![llength $moved] && ![llength $extra] }] \
  "[expr { [dict size $ports] - [llength $missing] }] of [dict size $ports] ports with the DEF's layer and shape ([join [lmap {layer count} $layers { string cat $layer " " $count }] {, }]); missing: [few $missing], other shape or direction: [few $moved], extra: [few $extra]"

# Supply pins: the DEF's shapes, each in the LEF
set unmatched {}
set counts {}
dict for { name port } $supplies {
  if { ![dict exists $lef_pins $name] } { lappend unmatched "$name missing"; continue }
  set lef_shapes [dict get $lef_pins $name shapes]
  foreach shape [dict get $port shapes] {
    if { [lsearch -exact $lef_shapes $shape] < 0 } { lappend unmatched "$name $shape" }
  }
  lappend counts "$name [llength [dict get $port shapes]] of [llength $lef_shapes]"
}
verdict "LEF supplies against DEF" [expr { [dict size $supplies] && ![llength $unmatched] }] \
  "DEF shapes in the LEF: [join $counts {, }]; not in the LEF: [few $unmatched]"

# Models: one Liberty cell a corner, with the DEF's ports and arcs on every clock and data pin
proc leaf_ports { cell } {
  set found {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_pwr_gnd] } { continue }
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } { lappend found [$members next] }
      $members finish
    } else {
      lappend found $port
    }
  }
  $iterator finish
  return $found
}

foreach mode $modes {
  foreach corner $corners {
    set library ${design}_${mode}_$corner
    set view "model $mode $corner"
    set lib_file $out/$library.lib
    if { ![file readable $lib_file] } {
      verdict $view 0 "$lib_file is missing"
      continue
    }
    read_liberty $lib_file
    set cell [lindex [get_lib_cells -quiet $library/$design] 0]
    if { $cell eq "" } {
      verdict $view 0 "no cell $design in library $library"
      continue
    }

    # Pins and directions
    set lib_ports [dict create]
    foreach port [leaf_ports $cell] {
      set direction [get_property [get_lib_pins $library/$design/[$port name]] direction]
      dict set lib_ports [$port name] $direction
    }
    set missing [lmap name [dict keys $ports] { if { [dict exists $lib_ports $name] } { continue } ; set name }]
    set extra [lmap name [dict keys $lib_ports] { if { [dict exists $ports $name] } { continue } ; set name }]
    set turned [lmap name [dict keys $ports] {
      if { ![dict exists $lib_ports $name] || [dict get $lib_ports $name] eq [dict get $ports $name direction] } { continue }
      set name
    }]
    verdict "$view pins" [expr { ![llength $missing] && ![llength $extra] && ![llength $turned] }] \
      "[dict size $lib_ports] pins; missing: [few $missing], extra: [few $extra], other direction: [few $turned]"

    # Arcs by pin: checks on inputs, clock-to-output on outputs, period, width and tree delay on clocks
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      set to [[$arc_set to] name]
      switch -- $role {
        setup - hold { dict lappend arcs $to $role }
        "Reg Clk to Q" { dict lappend arcs $to output }
        combinational { dict lappend arcs $to through }
        default { dict lappend arcs $to clock }
      }
    }
    set bare {}
    set checked [dict create]
    set exempt [dict create]
    dict for { name port } $ports {
      set kinds [expr { [dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {} }]
      if { [regexp [dict get $held_ports $mode] $name] } {
        dict incr exempt "held test inputs"
        continue
      }
      if { $name in $constant_outputs } {
        dict incr exempt "constant outputs"
        continue
      }
      if { $name in $clock_ports } {
        set needed { clock }
        set kind clocks
      } elseif { [dict get $port direction] eq "output" } {
        set needed { output }
        set kind outputs
      } elseif { [regexp [dict get $reset_ports $mode] $name] } {
        set needed { setup }
        set kind resets
      } else {
        set needed { setup hold }
        set kind inputs
      }
      set lacking [lmap need $needed { if { $need in $kinds } { continue } ; set need }]
      if { [llength $lacking] && "through" ni $kinds } {
        lappend bare "$name (no $lacking)"
      } else {
        dict incr checked $kind
      }
    }
    verdict "$view arcs" [expr { ![llength $bare] }] \
      "[llength [$cell timing_arc_sets]] arc sets; arcs on [join [lmap {kind count} $checked { string cat $count " " $kind }] {, }]; without arcs as expected: [join [lmap {kind count} $exempt { string cat $count " " $kind }] {, }]; lacking: [few $bare]"
  }
}

if { $failures } {
  puts "HANDOFF VIEWS FAILED: $failures"
  exit 1
}
puts "HANDOFF VIEWS PASSED"
