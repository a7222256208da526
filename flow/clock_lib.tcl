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
      set clock_pin [$end_inst findITerm CLK]
      if { $clock_pin eq "NULL" } { set clock_pin [$end_inst findITerm clk] }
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

# Logic cells (taps, fill and macros aside), their area and the SLVT share
proc report_cells { title } {
  set count 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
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
    set arrival [rise_arrival $pin $scene]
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
        set arrival [rise_arrival [sta_pin $iterm] $scene]
        puts [format "%-52s %-6s %8.1f %14.1f %6.1f" [$inst getName]/[[$iterm getMTerm] getName] $scene $arrival $mean \
          [expr { $mean - $arrival }]]
      }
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

# Delay buffers ahead of an SRAM clock driver while the pin comes early, out again while it comes late, then the
# driver's size nearest the aim: {delay buffers added, arrival}. parasitics is the command that estimates wires.
proc tune_branch { driver clock_pin target tolerance name parasitics } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set arrival [rise_arrival [sta_pin $clock_pin] slow]
  set delays 0
  while { $arrival < $target - $tolerance && $delays < 16 } {
    lassign [$driver getLocation] driver_x driver_y
    insert_buffer -load_pins [sta_pin [$driver findITerm A]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
    {*}$parasitics
    set arrival [rise_arrival [sta_pin $clock_pin] slow]
    incr delays
  }
  while { $arrival > $target + $tolerance } {
    set input [$driver findITerm A]
    set delay_net [$input getNet]
    set upstream [driver_iterm $delay_net]
    if { $upstream eq "NULL" || ![string match ${name}_clock_delay* [[$upstream getInst] getName]] } { break }
    set delay_buffer [$upstream getInst]
    set feed [[$delay_buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $delay_net
    $input connect $feed
    {*}$parasitics
    set arrival [rise_arrival [sta_pin $clock_pin] slow]
    incr delays -1
  }
  set sized [list [expr { abs($arrival - $target) }] [[$driver getMaster] getName]]
  foreach size { BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L } {
    $driver swapMaster [$db findMaster $size]
    {*}$parasitics
    set try [rise_arrival [sta_pin $clock_pin] slow]
    if { abs($try - $target) < [lindex $sized 0] } { set sized [list [expr { abs($try - $target) }] $size] }
  }
  $driver swapMaster [$db findMaster [lindex $sized 1]]
  {*}$parasitics
  return [list $delays [rise_arrival [sta_pin $clock_pin] slow]]
}

# SRAM clock pins of the balanced clocks set again, each the lead ahead of the mean arrival of the registers that
# launch into it: {pin arrival aim} for each
proc tune_sram_clocks { clocks lead tolerance parasitics } {
  set block [ord::get_db_block]
  set result {}
  foreach inst [$block getInsts] {
    if { ![is_macro $inst] } { continue }
    foreach clock_pin [$inst getITerms] {
      if { ![regexp {clk$} [[$clock_pin getMTerm] getName]] || [$clock_pin getNet] eq "NULL" } { continue }
      set root_port [clock_root $clock_pin]
      if { $root_port ni $clocks } { continue }
      set driver [[driver_iterm [$clock_pin getNet]] getInst]
      set name [regsub {_clock_buffer$} [$driver getName] {}]
      set arrivals [launch_arrivals $inst $root_port slow]
      if { ![llength $arrivals] } { continue }
      set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead }]
      lassign [tune_branch $driver $clock_pin $target $tolerance $name $parasitics] delays arrival
      set label [$inst getName]/[[$clock_pin getMTerm] getName]
      utl::info FLW 951 [format "%s: %+d delay buffers, %s driver, %.1f ps against an aim of %.1f" $label $delays \
        [[$driver getMaster] getName] $arrival $target]
      lappend result [list $label $arrival $target]
    }
  }
  return $result
}
