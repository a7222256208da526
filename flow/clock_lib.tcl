# Clock arrivals, tree walks and hold-buffer counts, shared by the tree, final and ECO stages
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl

# Mean of the early and late rising arrival at a pin, in the given scene (ps); empty where no clock rises
proc rise_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Late rising arrival at a pin, in the given scene (ps), with the derate: the figure that the integration notes give
proc late_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return $late
  }
  return ""
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_macro { inst } {
  return [[$inst getMaster] isBlock]
}

# Clock pins of the registers of a clock, macros aside
proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if { $inst ne "NULL" && ![is_macro $inst] } { lappend pins $pin }
  }
  return $pins
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc mean_arrival { clock scene } {
  set arrivals {}
  foreach pin [register_clock_pins [get_clocks $clock]] {
    set arrival [rise_arrival $pin $scene]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Mean late arrival at a clock's registers, in the given scene (ps)
proc late_mean_arrival { clock scene } {
  set arrivals {}
  foreach pin [register_clock_pins [get_clocks $clock]] {
    set arrival [late_arrival $pin $scene]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Latest arrival at a clock's registers, in the given scene (ps)
proc latest_arrival { clock scene } {
  set latest ""
  foreach pin [register_clock_pins [get_clocks $clock]] {
    set arrival [late_arrival $pin $scene]
    if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } { set latest $arrival }
  }
  return $latest
}

# Nets of a clock's buffer tree, below its port and above any clock gate, that carry the clock upright:
# {net arrival-at-its-driver}
proc buffer_tree_nets { root_net scene } {
  set found {}
  set nets [list $root_net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    set driver [driver_iterm $net]
    set arrival [expr { $driver eq "NULL" ? 0.0 : [rise_arrival [sta_pin $driver] $scene] }]
    if { $arrival ne "" } { lappend found [list $net $arrival] }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [is_buffer_or_inverter [$iterm getInst]] } {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  return $found
}

# Manhattan distance (dbu) from a point to the nearest instance on a net
proc distance_to_net { net x y } {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best eq "" || $distance < $best } { set best $distance }
  }
  return $best
}

# The nets from a clock pin up to the clock port: {net arrival-at-its-driver} from the leaf upwards
proc tree_nets_above { iterm scene } {
  set found {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] } {
      lappend found [list $net 0.0]
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "NULL" } { break }
    lappend found [list $net [rise_arrival [sta_pin $driver] $scene]]
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } { set input [$inst findITerm A] }
    if { $input eq "NULL" } { break }
    set net [$input getNet]
  }
  return $found
}

# Skew and insertion of each clock at the register clock pins (ps), one line a clock and scene
proc report_tree { title } {
  puts "Clock trees, $title:"
  puts [format "%-10s %-6s %6s %9s %9s %9s %7s" clock scene pins "min (ps)" "mean" "max" skew]
  foreach clock [all_clocks] {
    set pins [register_clock_pins $clock]
    foreach scene { slow fast } {
      set arrivals {}
      foreach pin $pins {
        set arrival [rise_arrival $pin $scene]
        if { $arrival ne "" } { lappend arrivals $arrival }
      }
      if { ![llength $arrivals] } { continue }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %7.1f" [get_name $clock] $scene [llength $arrivals] $low $mean \
        $high [expr { $high - $low }]]
    }
  }
}

# Hold buffers: buffers and delay cells named by hold repair. Each counts against the clock that captures behind
# it, and apart when it feeds an SRAM input. Shares are given against the standard-cell area without the spare
# cells, which the budget uses as the stricter, and with them.
proc report_hold_buffers { title } {
  set block [ord::get_db_block]
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_spare $inst] } {
      set spare_area [expr { $spare_area + [master_area $master] }]
      continue
    }
    if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
  set count [dict create]
  set area [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^hold} [$inst getName]] } { continue }
    set output [output_iterm $inst]
    set clocks {}
    set to_sram 0
    foreach end [get_fanout -from [sta_pin $output] -endpoints_only -flat] {
      set end_inst [$block findInst [get_full_name [$end instance]]]
      if { $end_inst eq "NULL" } { continue }
      if { [is_macro $end_inst] } { set to_sram 1 }
      # The register file has a write and a read clock: its write pins (w*) are timed on wclk.
      set clock_pin [$end_inst findITerm CLK]
      if { $clock_pin eq "NULL" } { set clock_pin [$end_inst findITerm clk] }
      if { $clock_pin eq "NULL" && [regexp {/w[^/]*$} [get_full_name $end]] } { set clock_pin [$end_inst findITerm wclk] }
      if { $clock_pin eq "NULL" } { set clock_pin [$end_inst findITerm rclk] }
      if { $clock_pin eq "NULL" } { continue }
      lappend clocks [clock_root $clock_pin]
    }
    set key [lindex [lsort -unique $clocks] 0]
    if { $key eq "" } { set key unknown }
    set cell [master_area [$inst getMaster]]
    foreach group [concat [list $key] [expr { $to_sram ? "SRAM_inputs" : "" }]] {
      dict incr count $group
      dict set area $group [expr { [dict exists $area $group] ? [dict get $area $group] + $cell : $cell }]
    }
  }
  puts [format "Hold buffers, %s (standard-cell area %.1f um2 without the spares, %.1f um2 with them; budget 10%%\
 per clock, against the area without spares):" $title $cell_area [expr { $cell_area + $spare_area }]]
  puts [format "%-12s %7s %10s %8s %12s" group buffers "area (um2)" share "with spares"]
  foreach group [lsort [dict keys $count]] {
    puts [format "%-12s %7d %10.1f %7.2f%% %11.2f%%" $group [dict get $count $group] [dict get $area $group] \
      [expr { 100.0 * [dict get $area $group] / $cell_area }] \
      [expr { 100.0 * [dict get $area $group] / ($cell_area + $spare_area) }]]
  }
}

# Worst slack and total negative slack by capturing clock, setup and hold, over all scenes (ps)
proc report_slack_by_clock { title } {
  puts "Slack by capturing clock, $title:"
  puts [format "%-10s %-6s %10s %12s %8s" clock check "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    foreach { check delay } { setup max hold min } {
      set worst [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if { ![llength $worst] } { continue }
      set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
      set tns 0.0
      set failing [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      foreach path $failing { set tns [expr { $tns + [sta::time_sta_ui [$path slack]] }] }
      puts [format "%-10s %-6s %10.1f %12.1f %8d" [get_name $clock] $check $wns $tns [llength $failing]]
    }
  }
}

# Logic cells (taps, fill, macros and spares aside), their area and the SLVT share
proc report_cells { title } {
  set count 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]] } { continue }
    incr count
    if { [regexp {_SL$} [$master getName]] } { incr slvt }
    set area [expr { $area + [master_area $master] }]
  }
  puts [format "Cells, %s: %d logic cells, %.1f um2, %.1f%% SLVT" $title $count $area [expr { 100.0 * $slvt / $count }]]
}

# Rising arrivals at the clock pins of the registers that launch into a macro's inputs, on the macro pin's own
# clock port
proc launch_arrivals { inst root_port scene } {
  set block [ord::get_db_block]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![regexp {clk$} [[$iterm getMTerm] getName]] } {
      lappend inputs [sta_pin $iterm]
    }
  }
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if { ![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> register_name register_pin] } { continue }
    set register [$block findInst $register_name]
    if { $register eq "NULL" || [is_macro $register] } { continue }
    if { [clock_root [$register findITerm $register_pin]] ne $root_port } { continue }
    set arrival [late_arrival $pin $scene]
    if { $arrival ne "" } { lappend arrivals $arrival }
  }
  return $arrivals
}

# Each SRAM clock pin against the mean of its launching registers (ps)
proc report_sram_clocks { title } {
  puts "SRAM clocks, $title:"
  puts [format "%-52s %-6s %8s %14s %6s" pin scene "arrival" "launch mean" lead]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_macro $inst] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
      set root_port [clock_root $iterm]
      foreach scene { slow fast } {
        set arrivals [launch_arrivals $inst $root_port $scene]
        if { ![llength $arrivals] } { continue }
        set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
        set arrival [late_arrival [sta_pin $iterm] $scene]
        puts [format "%-52s %-6s %8.1f %14.1f %6.1f" [$inst getName]/[[$iterm getMTerm] getName] $scene $arrival $mean \
          [expr { $mean - $arrival }]]
      }
    }
  }
}

# Each SRAM clock pin's branch from the port: the cells up to it with their arrivals at SS (ps), and the Manhattan
# wire length from the port through them (um)
proc report_sram_tree { title } {
  puts "SRAM clock branches, $title:"
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_macro $inst] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } { continue }
      set stages {}
      lassign [$iterm getAvgXY] ok last_x last_y
      set length 0
      set net [$iterm getNet]
      for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
        set bterms [$net getBTerms]
        if { [llength $bterms] } {
          lassign [[lindex $bterms 0] getFirstPinLocation] ok x y
          set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
          lappend stages [[lindex $bterms 0] getName]
          break
        }
        set driver [driver_iterm $net]
        if { $driver eq "NULL" } { break }
        set cell [$driver getInst]
        lassign [$cell getLocation] x y
        set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
        set last_x $x
        set last_y $y
        set arrival [rise_arrival [sta_pin $driver] slow]
        lappend stages [format "%s %s %s" [$cell getName] [regsub {_ASAP7_75t_[A-Z]+$} [[$cell getMaster] getName] {}] \
          [expr { $arrival eq "" ? "-" : [format %.1f $arrival] }]]
        set input [$cell findITerm CLK]
        if { $input eq "NULL" } { set input [$cell findITerm A] }
        if { $input eq "NULL" } { break }
        set net [$input getNet]
      }
      set arrival [late_arrival [sta_pin $iterm] slow]
      puts [format "  %s/%s: %.1f ps, %.1f um from the port" [$inst getName] [[$iterm getMTerm] getName] \
        [expr { $arrival eq "" ? 0.0 : $arrival }] [ord::dbu_to_microns $length]]
      foreach stage [lreverse $stages] { puts "    $stage" }
    }
  }
}

# SRAM tree of a clock: a root buffer beside the first buffer on the port's net, a spine to one buffer for each
# group of drivers within the given span along x (a group of one hangs on the spine), and the drivers
proc sram_tree { port_net name drivers span } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set first ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } { set first [$iterm getInst] }
  }
  set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] ${name}_root]
  set spine [odb::dbNet_create $block ${name}_spine]
  if { $first eq "" } {
    lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] ok x y
  } else {
    lassign [$first getLocation] x y
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $spine

  # Groups along the strip
  set sorted [lsort -command { apply { { a b } { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } } } } $drivers]
  set groups {}
  set group {}
  foreach driver $sorted {
    set driver_x [lindex [$driver getLocation] 0]
    if { [llength $group] && [ord::dbu_to_microns [expr { $driver_x - [lindex [[lindex $group 0] getLocation] 0] }]] > $span } {
      lappend groups $group
      set group {}
    }
    lappend group $driver
  }
  lappend groups $group

  set index 0
  foreach group $groups {
    if { [llength $group] == 1 } {
      [[lindex $group 0] findITerm A] connect $spine
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach driver $group {
      lassign [$driver getLocation] driver_x driver_y
      incr sum_x $driver_x
      incr sum_y $driver_y
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${name}_group_$index]
    set group_net [odb::dbNet_create $block ${name}_group_${index}_clock]
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $spine
    [$buffer findITerm Y] connect $group_net
    foreach driver $group { [$driver findITerm A] connect $group_net }
    incr index
  }
  utl::info FLW 950 "$name: root on [$port_net getName], $index groups for [llength $drivers] SRAM clock pins"
}

# A point (dbu) moved out of any macro and its keep-out, to the nearest free edge: {x y}
proc clear_of_macros { x y } {
  lassign $::env(MOONBOW_MACRO_HALO) halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  lassign [box_dbu [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_macro $inst] } { continue }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $halo_x }]
    set x1 [expr { [$box xMax] + $halo_x }]
    set y0 [expr { [$box yMin] - $halo_y }]
    set y1 [expr { [$box yMax] + $halo_y }]
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } { continue }
    set moves {}
    if { $x0 > $core_x0 } { lappend moves [list [expr { $x - $x0 }] $x0 $y] }
    if { $x1 < $core_x1 } { lappend moves [list [expr { $x1 - $x }] $x1 $y] }
    if { $y0 > $core_y0 } { lappend moves [list [expr { $y - $y0 }] $x $y0] }
    if { $y1 < $core_y1 } { lappend moves [list [expr { $y1 - $y }] $x $y1] }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc box_dbu { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SRAM tree of a clock for macros on both long edges: the drivers are split into the south and north rows at the
# core's mid-height, and each row is grouped along x within the given span, so no group takes both rows. A root
# buffer beside the port's first buffer drives one trunk to each group's buffer (a group within 20 um: to its
# drivers).
# A trunk runs upright from the root to the group's row, then along it, with a repeater at every spacing (um) of
# its length, placed evenly on that path and clear of the macros.
proc sram_tree_by_row { port_net name drivers span spacing { compact 20.0 } } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set first ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } { set first [$iterm getInst] }
  }
  set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] ${name}_root]
  set spine [odb::dbNet_create $block ${name}_spine]
  if { $first eq "" } {
    lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] ok root_x root_y
  } else {
    lassign [$first getLocation] root_x root_y
  }
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $spine

  # Rows, then groups along each row
  lassign [box_dbu [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set middle [expr { ($core_y0 + $core_y1) / 2 }]
  set groups {}
  foreach row { south north } {
    set members [lmap driver $drivers {
      set south [expr { [lindex [$driver getLocation] 1] < $middle }]
      if { $south == ($row eq "south") } { set driver } else { continue }
    }]
    set sorted [lsort -command { apply { { a b } { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } } } } $members]
    set group {}
    foreach driver $sorted {
      set driver_x [lindex [$driver getLocation] 0]
      if { [llength $group] && [ord::dbu_to_microns [expr { $driver_x - [lindex [[lindex $group 0] getLocation] 0] }]] > $span } {
        lappend groups $group
        set group {}
      }
      lappend group $driver
    }
    if { [llength $group] } { lappend groups $group }
  }

  set index 0
  set repeaters 0
  foreach group $groups {
    # The group's end of its trunk. A group whose drivers lie within a few microns of each other (the two
    # result-queue SRAMs) hangs on the trunk itself, since a group buffer there only adds a stage.
    set sum_x 0
    set sum_y 0
    set xs {}
    foreach driver $group {
      lassign [$driver getLocation] driver_x driver_y
      incr sum_x $driver_x
      incr sum_y $driver_y
      lappend xs $driver_x
    }
    set end_x [expr { $sum_x / [llength $group] }]
    set end_y [expr { $sum_y / [llength $group] }]
    set extent [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]]
    if { $extent <= $compact } {
      set ends [lmap driver $group { $driver findITerm A }]
    } else {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${name}_group_$index]
      set group_net [odb::dbNet_create $block ${name}_group_${index}_clock]
      $buffer setLocation $end_x $end_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $group_net
      foreach driver $group { [$driver findITerm A] connect $group_net }
      set ends [list [$buffer findITerm A]]
    }

    # Repeaters on the trunk: upright from the root, then along the row
    set upright [expr { abs($end_y - $root_y) }]
    set along [expr { abs($end_x - $root_x) }]
    set length [ord::dbu_to_microns [expr { $upright + $along }]]
    set stages [expr { max(int(ceil($length / $spacing)) - 1, 0) }]
    set net $spine
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set step [expr { ($upright + $along) * $stage / ($stages + 1) }]
      if { $step <= $upright } {
        set x $root_x
        set y [expr { $root_y + ($end_y > $root_y ? $step : -$step) }]
      } else {
        set x [expr { $root_x + ($end_x > $root_x ? $step - $upright : $upright - $step) }]
        set y $end_y
      }
      lassign [clear_of_macros $x $y] x y
      set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_trunk_${index}_$stage]
      set trunk_net [odb::dbNet_create $block ${name}_trunk_${index}_${stage}_clock]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $trunk_net
      set net $trunk_net
      incr repeaters
    }
    foreach end $ends { $end connect $net }
    utl::info FLW 952 [format "%s: trunk %d, %.1f um to %d SRAM clock pins, %d repeaters" $name $index $length \
      [llength $group] $stages]
    incr index
  }
  utl::info FLW 950 "$name: root on [$port_net getName], $index trunks by row for [llength $drivers] SRAM clock pins, $repeaters repeaters"
}

# Delay buffers ahead of an SRAM clock driver, then the driver's size nearest the aim. The count that brings the pin
# within the tolerance and the count one further are both sized, and the nearer stays: {delay buffers added,
# arrival}. parasitics is the command that estimates wires.
proc add_branch_delay { driver name parasitics } {
  lassign [$driver getLocation] driver_x driver_y
  insert_buffer -load_pins [sta_pin [$driver findITerm A]] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
  {*}$parasitics
}

# Takes out the delay buffer next to the driver; 0 where there is none
proc remove_branch_delay { driver name parasitics } {
  set input [$driver findITerm A]
  set delay_net [$input getNet]
  set upstream [driver_iterm $delay_net]
  if { $upstream eq "NULL" || ![string match ${name}_clock_delay* [[$upstream getInst] getName]] } { return 0 }
  set delay_buffer [$upstream getInst]
  set feed [[$delay_buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $delay_net
  $input connect $feed
  {*}$parasitics
  return 1
}

# The driver's size nearest the aim: {error size}
proc size_branch_driver { driver clock_pin target parasitics } {
  set db [ord::get_db]
  set sized [list [expr { abs([late_arrival [sta_pin $clock_pin] slow] - $target) }] [[$driver getMaster] getName]]
  foreach size { BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L } {
    $driver swapMaster [$db findMaster $size]
    {*}$parasitics
    set try [late_arrival [sta_pin $clock_pin] slow]
    if { abs($try - $target) < [lindex $sized 0] } { set sized [list [expr { abs($try - $target) }] $size] }
  }
  $driver swapMaster [$db findMaster [lindex $sized 1]]
  {*}$parasitics
  return $sized
}

proc tune_branch { driver clock_pin target tolerance name parasitics } {
  set db [ord::get_db]
  size_sram_gate $clock_pin "" $parasitics
  set arrival [late_arrival [sta_pin $clock_pin] slow]
  set delays 0
  while { $arrival < $target - $tolerance && $delays < 16 } {
    add_branch_delay $driver $name $parasitics
    set arrival [late_arrival [sta_pin $clock_pin] slow]
    incr delays
  }
  while { $arrival > $target + $tolerance && [remove_branch_delay $driver $name $parasitics] } {
    set arrival [late_arrival [sta_pin $clock_pin] slow]
    incr delays -1
  }
  set first [size_branch_driver $driver $clock_pin $target $parasitics]

  # One delay buffer more where the pin is early, one fewer where it is late
  set arrival [late_arrival [sta_pin $clock_pin] slow]
  set step 0
  if { $arrival < $target && $delays < 16 } {
    add_branch_delay $driver $name $parasitics
    set step 1
  } elseif { $arrival > $target && [remove_branch_delay $driver $name $parasitics] } {
    set step -1
  }
  if { $step } {
    set second [size_branch_driver $driver $clock_pin $target $parasitics]
    if { [lindex $second 0] < [lindex $first 0] } {
      incr delays $step
    } elseif { $step > 0 } {
      remove_branch_delay $driver $name $parasitics
      $driver swapMaster [$db findMaster [lindex $first 1]]
      {*}$parasitics
    } else {
      add_branch_delay $driver $name $parasitics
      $driver swapMaster [$db findMaster [lindex $first 1]]
      {*}$parasitics
    }
  }
  # An SRAM behind a clock gate of its own: the gate's size for the last picoseconds
  size_sram_gate $clock_pin $target $parasitics
  return [list $delays [late_arrival [sta_pin $clock_pin] slow]]
}

# The size of an SRAM's own clock gate: of the sizes that keep the clock slew at the SRAM pin within the clock
# slew limit, the fastest where target is empty, else the one nearest the target; the least slew where none does.
# Nothing where the pin has no gate.
proc size_sram_gate { clock_pin target parasitics } {
  set gate [[driver_iterm [$clock_pin getNet]] getInst]
  if { ![regexp {^ICG} [[$gate getMaster] getName]] } { return }
  set db [ord::get_db]
  set pin [sta_pin $clock_pin]
  set tries {}
  foreach size [clock_cell_sizes $gate] {
    $gate swapMaster [$db findMaster $size]
    {*}$parasitics
    lappend tries [list $size [late_arrival $pin slow] [get_property $pin slew_max_rise]]
  }
  set fitting [lmap try $tries { if { [lindex $try 2] <= $::env(MOONBOW_CLOCK_BALANCE_SLEW) } { set try } else { continue } }]
  if { ![llength $fitting] } {
    set chosen [lindex [lsort -real -index 2 $tries] 0]
  } elseif { $target eq "" } {
    set chosen [lindex [lsort -real -index 1 $fitting] 0]
  } else {
    set chosen [lindex $fitting 0]
    foreach try $fitting {
      if { abs([lindex $try 1] - $target) < abs([lindex $chosen 1] - $target) } { set chosen $try }
    }
  }
  $gate swapMaster [$db findMaster [lindex $chosen 0]]
  {*}$parasitics
}

# Aim of an SRAM clock pin: the lead ahead of the mean arrival of the registers that launch into it, but no earlier
# than the skew limit, less the tolerance, before the latest register of its clock (specification, "Skew budget")
proc sram_clock_aim { inst root_port lead skew_limit tolerance } {
  set arrivals [launch_arrivals $inst $root_port slow]
  if { ![llength $arrivals] } { return "" }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set floor [expr { [latest_arrival $root_port slow] - ($skew_limit - $tolerance) }]
  return [list [expr { max($mean - $lead, $floor) }] $mean [llength $arrivals]]
}

# The SRAM tree's driver of an SRAM clock pin: the buffer at the pin, or at the SRAM's clock gate
proc sram_branch_driver { clock_pin } {
  set driver [[driver_iterm [$clock_pin getNet]] getInst]
  if { [regexp {^ICG} [[$driver getMaster] getName]] } {
    set driver [[driver_iterm [[$driver findITerm CLK] getNet]] getInst]
  }
  return $driver
}

# SRAM clock pins of the balanced clocks set again on their aims: {pin arrival aim} for each
proc tune_sram_clocks { clocks lead skew_limit tolerance parasitics } {
  set block [ord::get_db_block]
  set result {}
  # The macros first, since tuning destroys delay buffers
  set macros [lmap inst [$block getInsts] { if { [is_macro $inst] } { set inst } else { continue } }]
  foreach inst $macros {
    foreach clock_pin [$inst getITerms] {
      if { ![regexp {clk$} [[$clock_pin getMTerm] getName]] || [$clock_pin getNet] eq "NULL" } { continue }
      set root_port [clock_root $clock_pin]
      if { $root_port ni $clocks } { continue }
      set driver [sram_branch_driver $clock_pin]
      set name [regsub {_clock_buffer$} [$driver getName] {}]
      set aim [sram_clock_aim $inst $root_port $lead $skew_limit $tolerance]
      if { $aim eq "" } { continue }
      set target [lindex $aim 0]
      lassign [tune_branch $driver $clock_pin $target $tolerance $name $parasitics] delays arrival
      set label [$inst getName]/[[$clock_pin getMTerm] getName]
      utl::info FLW 951 [format "%s: %+d delay buffers, %s driver, %.1f ps against an aim of %.1f (launch mean %.1f)" \
        $label $delays [[$driver getMaster] getName] $arrival $target [lindex $aim 1]]
      lappend result [list $label $arrival $target [lindex $aim 1] [branch_delay_count $driver $name]]
    }
  }
  return $result
}

# Delay buffers in an SRAM clock branch, ahead of its driver
proc branch_delay_count { driver name } {
  set count 0
  set upstream [driver_iterm [[$driver findITerm A] getNet]]
  while { $upstream ne "NULL" && [string match ${name}_clock_delay* [[$upstream getInst] getName]] } {
    incr count
    set upstream [driver_iterm [[[$upstream getInst] findITerm A] getNet]]
  }
  return $count
}

# The SRAM lead check: a pin off its aim by more than the tolerance stops the flow where stop is 1. A pin that comes
# late with no delay buffer left is on its fastest branch, and it stands if it still leads the mean of its launching
# registers by the lead floor (specification, "Skew budget"): {pin arrival aim launch-mean delay-buffers} each.
proc check_sram_clocks { results tolerance stop } {
  foreach entry $results {
    lassign $entry label arrival target launch delays
    if { abs($arrival - $target) <= $tolerance } { continue }
    set floor $::env(MOONBOW_SRAM_CLOCK_LEAD_FLOOR)
    if { $arrival > $target && $delays eq "0" && $launch - $arrival >= $floor } {
      utl::warn FLW 948 [format "%s on its fastest branch, %.1f ps late on its aim: lead %.1f ps, floor %.0f" \
        $label [expr { $arrival - $target }] [expr { $launch - $arrival }] $floor]
      continue
    }
    set message [format "%s clocked %.1f ps off its aim (tolerance %.0f)" $label [expr { $arrival - $target }] $tolerance]
    if { $stop } { utl::error FLW 947 $message }
    utl::warn FLW 947 $message
  }
}

# Clock pins far from their leaf
# The tree builder can cluster a register with a leaf whose other sinks lie tens of microns away, and its clock
# slew then breaks sign-off's limit (60 ps at TT, about 1.15 times less than at SS here). Each register clock pin
# whose slew exceeds the limit at the slow scene moves to the nearest leaf net below the same clock gate or port, a
# net that clocks registers: an SRAM branch, which ends at an SRAM's clock gate, runs well ahead of them.
# Returns the nets that changed.
proc clock_node_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" || ![is_buffer_or_inverter [$driver getInst]] } { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc leaf_nets_below { node } {
  set leaves {}
  set nets [list $node]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      if { [is_buffer_or_inverter [$iterm getInst]] } {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate [$iterm getInst]] } {
        set leaf 1
      }
    }
    if { $leaf } { lappend leaves $net }
  }
  return $leaves
}

proc rehang_far_clock_pins { limit } {
  set block [ord::get_db_block]
  set changed {}
  foreach pin [register_clock_pins [all_clocks]] {
    set slew [get_property $pin slew_max_rise]
    if { ![string is double -strict $slew] || $slew <= $limit } { continue }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm CLK]
    set leaf [$iterm getNet]
    lassign [$inst getLocation] x y
    set nearest ""
    foreach candidate [leaf_nets_below [clock_node_net $leaf]] {
      if { $candidate eq $leaf } { continue }
      set distance [distance_to_net $candidate $x $y]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } { set nearest [list $distance $candidate] }
    }
    if { $nearest eq "" } {
      utl::warn FLW 956 [format "%s: clock slew %.1f ps, and no other leaf below its clock node" [$inst getName] $slew]
      continue
    }
    set target [lindex $nearest 1]
    $iterm disconnect
    $iterm connect $target
    lappend changed $leaf $target
    utl::info FLW 955 [format "%s: clock slew %.1f ps on %s, moved to %s (%.1f um away)" [$inst getName] $slew \
      [$leaf getName] [$target getName] [ord::dbu_to_microns [lindex $nearest 0]]]
  }
  return $changed
}

# Insertion delay of a balanced clock
# A chain of delay buffers between the clock's port and its register tree sets the registers' mean late arrival on
# the aims that the chip balances against (integration notes, "Clocks"). The SRAM tree keeps its own input on the
# port's net. aims is {scene ps ...}; offsets {scene ps ...} is what the parasitics in use read short of the final
# extraction.

# The chain's buffers from the port, in order, and the net at its end
proc insertion_chain { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set chain {}
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match ${port}_insertion_delay* [[$iterm getInst] getName]] } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" } { break }
    lappend chain $next
    set net [[output_iterm $next] getNet]
  }
  return [list $chain $net]
}

proc insertion_errors { port aims offsets } {
  set errors {}
  foreach { scene aim } $aims {
    lappend errors $scene [expr { [late_mean_arrival $port $scene] + [dict get $offsets $scene] - $aim }]
  }
  return $errors
}

proc worst_error { errors } {
  return [tcl::mathfunc::max {*}[lmap { scene error } $errors { expr { abs($error) } }]]
}

proc add_insertion_buffer { port } {
  lassign [insertion_chain $port] chain net
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match *_sram_root [[$iterm getInst] getName]] } { lappend loads [sta_pin $iterm] }
  }
  set driver [driver_iterm $net]
  if { $driver ne "NULL" } {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] ok x y
  }
  insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port}_insertion_delay -net_name ${port}_insertion_delayed
}

proc remove_insertion_buffer { port } {
  lassign [insertion_chain $port] chain net
  if { ![llength $chain] } { return 0 }
  set buffer [lindex $chain end]
  set feed [[$buffer findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbNet_destroy $net
  return 1
}

# Sizes of the chain's last two buffers, one at a time, for the least error over both scenes: {error sizes}
proc size_insertion_chain { port aims offsets parasitics } {
  set db [ord::get_db]
  set chain [lindex [insertion_chain $port] 0]
  set errors [insertion_errors $port $aims $offsets]
  set best [worst_error $errors]
  foreach index { end end-1 end } {
    set buffer [lindex $chain $index]
    if { $buffer eq "" } { continue }
    set chosen [[$buffer getMaster] getName]
    foreach size { BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                   BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L } {
      $buffer swapMaster [$db findMaster $size]
      {*}$parasitics
      set try [worst_error [insertion_errors $port $aims $offsets]]
      if { $try < $best } { lassign [list $try $size] best chosen }
    }
    $buffer swapMaster [$db findMaster $chosen]
    {*}$parasitics
  }
  return [list $best [lmap buffer $chain { [$buffer getMaster] getName }]]
}

proc size_tree_root { port aims offsets parasitics } {
  set db [ord::get_db]
  lassign [insertion_chain $port] chain net
  set root ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer_or_inverter $inst] && ![string match *_sram_root [$inst getName]] } {
      set root $inst
    }
  }
  if { $root eq "" } { return }
  set start [[$root getMaster] getName]
  set best [list [worst_error [insertion_errors $port $aims $offsets]] $start]
  foreach size [clock_cell_sizes $root] {
    $root swapMaster [$db findMaster $size]
    {*}$parasitics
    set try [worst_error [insertion_errors $port $aims $offsets]]
    if { $try < [lindex $best 0] } { set best [list $try $size] }
  }
  $root swapMaster [$db findMaster [lindex $best 1]]
  {*}$parasitics
  utl::info FLW 977 [format "%s: tree root %s sized from %s to %s" $port [$root getName] $start [lindex $best 1]]
}

proc tune_insertion { port aims offsets parasitics } {
  set db [ord::get_db]
  set errors [insertion_errors $port $aims $offsets]
  set first_scene [lindex $aims 0]

  # Whole buffers until the registers are no longer early at the first scene, or out while they are late
  while { [dict get $errors $first_scene] < 0 && [llength [lindex [insertion_chain $port] 0]] < 16 } {
    add_insertion_buffer $port
    {*}$parasitics
    set errors [insertion_errors $port $aims $offsets]
  }
  while { [dict get $errors $first_scene] > 0 && [llength [lindex [insertion_chain $port] 0]] } {
    remove_insertion_buffer $port
    {*}$parasitics
    set errors [insertion_errors $port $aims $offsets]
    if { [dict get $errors $first_scene] < 0 } {
      add_insertion_buffer $port
      {*}$parasitics
      break
    }
  }

  # The chain that ends just late and the one a buffer shorter, each with its best sizes; the better one stays.
  set longer [size_insertion_chain $port $aims $offsets $parasitics]
  set count [llength [lindex $longer 1]]
  if { $count } {
    remove_insertion_buffer $port
    {*}$parasitics
    set shorter [size_insertion_chain $port $aims $offsets $parasitics]
    if { [lindex $longer 0] < [lindex $shorter 0] } {
      add_insertion_buffer $port
      foreach buffer [lindex [insertion_chain $port] 0] size [lindex $longer 1] {
        $buffer swapMaster [$db findMaster $size]
      }
      {*}$parasitics
    }
  }

  # A tree late with no chain left: the root of the register tree takes the size with the least error. The port's
  # net carries it and the SRAM tree's root behind the port's weak driver, so a root with a smaller input can
  # bring every register earlier although it drives its net more slowly.
  set errors [insertion_errors $port $aims $offsets]
  if { ![llength [lindex [insertion_chain $port] 0]] && [dict get $errors $first_scene] > 0 } {
    size_tree_root $port $aims $offsets $parasitics
  }
  set chain [lindex [insertion_chain $port] 0]
  set errors [insertion_errors $port $aims $offsets]
  set text [join [lmap { scene error } $errors { format "%s %+.1f ps" $scene $error }] ", "]
  utl::info FLW 952 "$port: [llength $chain] insertion delay buffers, mean arrival off its aim by $text"
  return [list [llength $chain] $errors]
}

# The insertion check: a mean that the chain cannot bring within the tolerance of its aim (a tree built later than
# the aim has no stage to take out) stops the flow where stop is 1, and warns before routing, where the estimates
# read the trees up to 25 ps late
proc check_insertion { port errors tolerance stop } {
  if { [worst_error $errors] <= $tolerance } { return }
  set text [join [lmap { scene error } $errors { format "%s %+.1f ps" $scene $error }] ", "]
  set message "$port: mean arrival off its aim by $text, beyond $tolerance ps"
  if { $stop } { utl::error FLW 957 $message }
  utl::warn FLW 957 $message
}

# Gated and free branches balanced
# The tree builder balances the branches behind clock gates against the free ones in whole buffer stages, about
# 30 ps at SS, so a gate's registers can come 15 to 20 ps early or late, and the branches below a gate can part
# by as much. Each gate, then each buffer from the top down, takes the size that brings the mean late arrival of
# the registers below it nearest the clock's mean at SS and FF together, within a slew limit at those registers; a
# gate still early at its smallest size gets a delay buffer ahead of it. A delay buffer alone would move a branch
# by 27 to 35 ps at SS, more than the errors, so sizes set the picoseconds.

# Power of the clock trees' buffers at the session's scene (W) with every clock toggling through its gates: those
# from each clock port down to the clock gates and registers, which run while the gates are closed, and those behind
# a gate; and the count of the first
# Open share of each clock gate on the workload, from a table of gate, clock and share
proc read_gate_shares { path } {
  set shares [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { $line eq "" || [string match #* $line] || [string match gate\t* $line] } { continue }
    lassign [split $line \t] gate clock share
    if { ![string is double -strict $share] } { utl::error FLW 985 "$path: no share in the line '$line'" }
    dict set shares $gate $share
  }
  close $file
  return $shares
}

# Power of the tree buffers at the current scene: {free gated count weighted unknown}. Free buffers run while the
# block is idle. Buffers behind a gate are summed plainly and weighted by the open share of the innermost gate above
# them, which gives their part of the workload. A spare gate is closed until a metal-only change uses it, wherever
# its island lies; any other gate that the table lacks counts as open.
proc tree_buffer_power { { shares {} } } {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  set free 0.0
  set gated 0.0
  set weighted 0.0
  set count 0
  set unknown {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if { $port eq "NULL" || [$port getNet] eq "NULL" } { continue }
      set nets [list [list [$port getNet] free 1.0]]
      while { [llength $nets] } {
        set nets [lassign $nets item]
        lassign $item net domain share
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if { ![$iterm isInputSignal] } { continue }
          if { [is_clock_gate $inst] } {
            set gated_net [[$inst findITerm GCLK] getNet]
            set name [string map {\\ {}} [$inst getName]]
            if { [dict exists $shares $name] } {
              set gate_share [dict get $shares $name]
            } elseif { [string match spare_* $name] } {
              set gate_share 0.0
            } else {
              set gate_share 1.0
              lappend unknown $name
            }
            if { $gated_net ne "NULL" } { lappend nets [list $gated_net gated $gate_share] }
            continue
          }
          if { ![is_buffer_or_inverter $inst] } { continue }
          set watts [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 3]
          if { $domain eq "free" } {
            set free [expr { $free + $watts }]
            incr count
          } else {
            set gated [expr { $gated + $watts }]
            set weighted [expr { $weighted + $share * $watts }]
          }
          lappend nets [list [[output_iterm $inst] getNet] $domain $share]
        }
      }
    }
  }
  return [list $free $gated $count $weighted [lsort -unique $unknown]]
}

proc is_clock_gate { inst } {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# Sizes that a cell may take: its function's masters in the LVT and SLVT libraries that the flow does not bar
proc clock_cell_sizes { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^ICG} $name] } {
    set stems { ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC }
  } elseif { [regexp {^BUF} $name] } {
    set stems { BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24 }
  } else {
    return {}
  }
  # The spare cells stay LVT, as the rest of their island
  set flavors [expr { [string match spare_* [$inst getName]] ? { L } : { L SL } }]
  set db [ord::get_db]
  set sizes {}
  foreach stem $stems {
    foreach flavor $flavors {
      set size ${stem}_ASAP7_75t_$flavor
      if { [$db findMaster $size] eq "NULL" } { continue }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $size] } { set barred 1 }
      }
      if { !$barred } { lappend sizes $size }
    }
  }
  return $sizes
}

# Units of a clock's tree from its port, {kind instance depth {register clock pins}}: a gate for each clock gate,
# with the pins at any depth below it, also below the gates under it, a buffer for each buffer, with the pins below
# it, and last a clock unit for the port with every register clock pin. The depth counts the gates and buffers
# above, so an upper gate comes before the leaf gates beneath it and is balanced as a unit with all their registers.
# Unused spare flops stand behind closed spare gates and are not clocked in functional mode, so they are left out.
proc clock_units { port } {
  set all {}
  set gates [dict create]
  set buffers [dict create]
  set depths [dict create]
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] {} {}]]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net gates_above above
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [is_macro $inst] } { continue }
      set depth [expr { [llength $gates_above] + [llength $above] }]
      if { [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
        dict set gates $inst {}
        dict set depths $inst $depth
        lappend queue [list [[$inst findITerm GCLK] getNet] [concat $gates_above [list $inst]] $above]
      } elseif { [is_buffer_or_inverter $inst] } {
        dict set buffers $inst {}
        dict set depths $inst $depth
        lappend queue [list [[output_iterm $inst] getNet] $gates_above [concat $above [list $inst]]]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]] } {
        set pin [sta_pin $iterm]
        lappend all $pin
        foreach gate $gates_above { dict lappend gates $gate $pin }
        foreach buffer $above { dict lappend buffers $buffer $pin }
      }
    }
  }
  set units {}
  foreach { kind found } [list gate $gates buffer $buffers] {
    dict for { inst pins } $found {
      if { [llength $pins] } { lappend units [list $kind $inst [dict get $depths $inst] $pins] }
    }
  }
  lappend units [list clock $port 0 $all]
  return $units
}

# Mean late arrival of pins at SS, and at FF on eight of them and one in 25 more, spread over the list: {slow fast}
# (ps)
proc pins_mean_arrivals { pins } {
  set sum 0.0
  foreach pin $pins { set sum [expr { $sum + [get_property $pin arrival_max_rise] }] }
  set step [expr { max(1, [llength $pins] / (8 + [llength $pins] / 25)) }]
  set fast {}
  for { set index 0 } { $index < [llength $pins] } { incr index $step } {
    lappend fast [late_arrival [lindex $pins $index] fast]
  }
  return [list [expr { $sum / [llength $pins] }] [expr { [tcl::mathop::+ {*}$fast] / [llength $fast] }]]
}

# Means of each unit: {instance-name {slow fast}}
proc unit_means { units } {
  set means [dict create]
  foreach unit $units {
    lassign $unit kind inst depth pins
    if { $kind ne "clock" } { dict set means [$inst getName] [pins_mean_arrivals $pins] }
  }
  return $means
}

proc pins_worst_slew { pins } {
  set worst 0.0
  foreach pin $pins { set worst [expr { max($worst, [get_property $pin slew_max_rise]) }] }
  return $worst
}

# Capacitance of a cell's clock input (fF)
proc clock_input_capacitance { size } {
  set pin [lindex [get_lib_pins -quiet */$size/CLK] 0]
  if { $pin eq "" } { set pin [lindex [get_lib_pins -quiet */$size/A] 0] }
  return [get_property $pin capacitance]
}

# Errors of a unit's means from its targets {slow fast}: {slow fast cost}, the cost their sum in magnitude
proc unit_errors { pins targets } {
  lassign [pins_mean_arrivals $pins] slow fast
  set errors [list [expr { $slow - [lindex $targets 0] }] [expr { $fast - [lindex $targets 1] }]]
  return [concat $errors [expr { abs([lindex $errors 0]) + abs([lindex $errors 1]) }]]
}

# The size of a unit's cell with the least cost whose slew at its pins stays within the limit, or no worse than it
# was: {errors size}. A size whose clock input differs from the present one's by more than a third of a femtofarad
# is left out: it would move every branch beside it on the same net.
proc size_clock_unit { inst pins targets slew_limit parasitics } {
  set db [ord::get_db]
  set start [[$inst getMaster] getName]
  set start_capacitance [clock_input_capacitance $start]
  set limit [expr { max($slew_limit, [pins_worst_slew $pins]) }]
  set best [list [unit_errors $pins $targets] $start]
  foreach size [clock_cell_sizes $inst] {
    if { $size eq $start || abs([clock_input_capacitance $size] - $start_capacitance) > 0.35 } { continue }
    $inst swapMaster [$db findMaster $size]
    {*}$parasitics
    set errors [unit_errors $pins $targets]
    if { [lindex $errors 2] < [lindex $best 0 2] && [pins_worst_slew $pins] <= $limit } { set best [list $errors $size] }
  }
  $inst swapMaster [$db findMaster [lindex $best 1]]
  {*}$parasitics
  return $best
}

# The clock input of a clock gate or tree buffer
proc clock_input { inst } {
  if { [is_clock_gate $inst] } { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc gate_delay_buffer { gate } {
  set upstream [driver_iterm [[clock_input $gate] getNet]]
  if { $upstream eq "NULL" || ![regexp {_(gate|branch)_delay} [[$upstream getInst] getName]] } { return NULL }
  return [$upstream getInst]
}

proc add_gate_delay { gate parasitics } {
  lassign [$gate getLocation] x y
  set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set kind [expr { [is_clock_gate $gate] ? "gate" : "branch" }]
  insert_buffer -load_pins [sta_pin [clock_input $gate]] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_${kind}_delay -net_name ${name}_${kind}_delayed
  {*}$parasitics
}

# Gates that drive their registers directly and whose registers' mean at SS still stands earlier than the target by
# more than the tolerance: each takes a buffer between its output and its registers, and the buffer and then the
# gate take their best sizes. Returns the count.
proc buffer_early_gates { port tolerance slew_limit targets parasitics } {
  set added 0
  foreach unit [clock_units $port] {
    lassign $unit kind inst depth pins
    if { $kind ne "gate" || [string match spare_* [$inst getName]] } { continue }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set iterm
    }]
    if { [llength $loads] != [llength $pins] } { continue }
    lassign [unit_errors $pins $targets] slow_error fast_error
    if { $slow_error >= -$tolerance } { continue }
    lassign [$inst getLocation] x y
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_gated_buffer -net_name ${name}_gated
    {*}$parasitics
    set buffer [[driver_iterm [[lindex $loads 0] getNet]] getInst]
    if { ![is_buffer_or_inverter $buffer] } { utl::error FLW 984 "[$inst getName]: no buffer below it after the insertion" }
    lassign [size_clock_unit $buffer $pins $targets $slew_limit $parasitics] errors size
    lassign [size_clock_unit $inst $pins $targets $slew_limit $parasitics] errors gate_size
    utl::info FLW 983 [format "%s: %d registers %+.1f / %+.1f ps from the aims at SS / FF, now %+.1f / %+.1f ps with a %s below a %s" \
      [$inst getName] [llength $pins] $slow_error $fast_error [lindex $errors 0] [lindex $errors 1] $size $gate_size]
    incr added
  }
  return $added
}

proc remove_gate_delay { gate parasitics } {
  set buffer [gate_delay_buffer $gate]
  if { $buffer eq "NULL" } { return }
  set input [clock_input $gate]
  set delayed [$input getNet]
  set feed [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  $input connect $feed
  {*}$parasitics
}

# Gates first, then buffers from the top down, then the buffers once more, since a new size moves the branches
# beside it a little; each against the clock's means {slow fast} at the start, or against the aims given.
# offsets {instance-name {slow fast}} are what the parasitics in use read each unit short of the extracted wires.
# Returns {sized delayed aims}: the cells that took another size, the gates that took a delay buffer, and the
# aims (ps).
proc balance_clock_units { port tolerance slew_limit parasitics { aims "" } { offsets {} } { delays 1 } } {
  set units [clock_units $port]
  if { $aims eq "" } { set aims [pins_mean_arrivals [lindex $units end 3]] }
  set ordered [lsort -integer -index 2 [lrange $units 0 end-1]]
  set starts [dict create]
  set delayed 0
  foreach kind { gate buffer buffer } {
    foreach unit $ordered {
      lassign $unit unit_kind inst depth pins
      if { $unit_kind ne $kind || ![llength [clock_cell_sizes $inst]] } { continue }
      set name [$inst getName]
      set offset [expr { [dict exists $offsets $name] ? [dict get $offsets $name] : {0.0 0.0} }]
      set targets [lmap aim $aims shift $offset { expr { $aim - $shift } }]
      set before [unit_errors $pins $targets]
      if { max(abs([lindex $before 0]), abs([lindex $before 1])) <= $tolerance } { continue }
      if { ![dict exists $starts $name] } { dict set starts $name [[$inst getMaster] getName] }
      lassign [size_clock_unit $inst $pins $targets $slew_limit $parasitics] errors size
      # A gate still early at its smallest size: a delay buffer ahead, sized again, stays if it comes nearer. Where
      # the outline holds the register spread to a limit (MOONBOW_CLOCK_BRANCH_DELAY), a tree buffer may take one too.
      set may_delay [expr { $delays && ($kind eq "gate" || $::env(MOONBOW_CLOCK_BRANCH_DELAY)) }]
      if { $may_delay && [lindex $errors 0] < -$tolerance && [gate_delay_buffer $inst] eq "NULL" } {
        add_gate_delay $inst $parasitics
        lassign [size_clock_unit $inst $pins $targets $slew_limit $parasitics] delayed_errors delayed_size
        if { [lindex $delayed_errors 2] < [lindex $errors 2] } {
          lassign [list $delayed_errors $delayed_size] errors size
          incr delayed
        } else {
          remove_gate_delay $inst $parasitics
          $inst swapMaster [[ord::get_db] findMaster $size]
          {*}$parasitics
        }
      }
      utl::info FLW 960 [format "%s %s: %d registers %+.1f / %+.1f ps from the aims at SS / FF, now %+.1f / %+.1f ps, %s" \
        $kind $name [llength $pins] [lindex $before 0] [lindex $before 1] [lindex $errors 0] [lindex $errors 1] $size]
    }
  }
  set sized 0
  dict for { name start } $starts {
    if { [[[[ord::get_db_block] findInst $name] getMaster] getName] ne $start } { incr sized }
  }
  return [list $sized $delayed $aims]
}
