# Spare cells for metal-only ECOs: islands of tied-off gates and scan flops, spread over each unit's logic
# after the scan stitch, which therefore never sees them (specification, Floorplan, Spare cells)
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The flow sources hooks inside a procedure; the procedures below share these tables.
global x_of y_of area_of unit_area

# One island
# Every instance carries the prefix spare_, by which the chain checks and the shift simulation leave the spare
# flops out. The flops are the design's own scan flop; SDF* is barred only from synthesis and repair. Beside the
# recipe each island has one clock gate for each clock of its flops (build_island).
set recipe {
  INVx1_ASAP7_75t_L   2
  INVx4_ASAP7_75t_L   1
  BUFx2_ASAP7_75t_L   1
  BUFx4_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L 2
  NAND2x2_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L  2
  AOI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L  1
  SDFHx1_ASAP7_75t_L  2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]

# Budget and spacing (um)
set share $::env(MOONBOW_SPARE_SHARE)
set island_reach 1.5
set spine_margin 5.0
set clock_margin 20.0
set island_spacing 6.0
set flop_reach 20.0
set fanout_max 32

proc unit_of_name { name } {
  if { [regexp {^u_correlator\.g_lane\[(\d+)\]\.} $name -> lane] } { return "u_correlator lane $lane" }
  if { [regexp {^(u_[a-z_]+)\.} $name -> unit] } { return $unit }
  return ""
}

proc unit_label { unit } {
  return [string map {"u_correlator lane " "lane" "u_" ""} $unit]
}

proc master_um2 { name } {
  return [master_area [[ord::get_db] findMaster $name]]
}

# Standard cells, their units and the registers' clocks
# A cell named by the RTL belongs to that unit (a correlator lane counts as a unit of its own). Other logic takes
# the unit that most of its neighbours have, round by round through nets of at most 32 cells, as the layout
# pictures assign it. Port buffers, the scan-enable tree and the lockup latches belong to no unit.
set std_area 0.0
array set x_of {}
array set y_of {}
array set area_of {}
array set unit_of {}
array set passable {}
array set clock_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST } } { continue }
  set id [$inst getId]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x_of($id) [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y_of($id) [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set area_of($id) [master_area $master]
  set std_area [expr { $std_area + $area_of($id) }]
  set unit [unit_of_name $name]
  if { $unit ne "" } {
    set unit_of($id) $unit
  } elseif { ![regexp {^(input|output|scan_)} $name] } {
    set passable($id) 1
  }
  if { [is_flop $inst] } { set clock_of($id) [clock_root [$inst findITerm CLK]] }
}

# Nets for the vote, clock and scan pins aside
array set nets_of {}
array set insts_on {}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } { continue }
  set ids {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] in { CLK SI SE } } { continue }
    lappend ids [[$iterm getInst] getId]
  }
  set ids [lsort -unique -integer $ids]
  if { [llength $ids] < 2 || [llength $ids] > $fanout_max } { continue }
  set net_id [$net getId]
  set insts_on($net_id) $ids
  foreach id $ids { lappend nets_of($id) $net_id }
}

set frontier [array names unit_of]
while { [llength $frontier] } {
  array unset votes
  foreach id $frontier {
    if { ![info exists nets_of($id)] } { continue }
    foreach net_id $nets_of($id) {
      foreach other $insts_on($net_id) {
        if { [info exists unit_of($other)] || ![info exists passable($other)] } { continue }
        dict incr votes($other) $unit_of($id)
      }
    }
  }
  set frontier {}
  foreach other [array names votes] {
    set best ""
    set best_count 0
    dict for { unit count } $votes($other) {
      if { $count > $best_count || ($count == $best_count && $unit > $best) } {
        set best $unit
        set best_count $count
      }
    }
    set unit_of($other) $best
    lappend frontier $other
  }
}

# Cells and area by unit
array set members {}
array set unit_area {}
set units_area 0.0
foreach id [array names unit_of] {
  set unit $unit_of($id)
  lappend members($unit) $id
  if { ![info exists unit_area($unit)] } { set unit_area($unit) 0.0 }
  set unit_area($unit) [expr { $unit_area($unit) + $area_of($id) }]
  set units_area [expr { $units_area + $area_of($id) }]
}
set units [lsort -command { apply { { a b } {
  upvar #0 unit_area area
  expr { $area($a) < $area($b) ? 1 : $area($a) > $area($b) ? -1 : [string compare $a $b] }
} } } [array names unit_area]]

# Islands by unit
# The budget gives the number of islands, shared out in proportion to the units' cell area (largest remainders
# first). A unit whose share rounds to none still gets one, so every unit and clock domain has spares at hand.
# The budget counts the recipe and the tie cell; the spare clock gates come on top.
set island_area [master_area $tie_master]
set island_cells 1
foreach { master_name count } $recipe {
  set island_area [expr { $island_area + $count * [master_um2 $master_name] }]
  incr island_cells $count
}
set target [expr { max(1, round($share * $std_area / $island_area)) }]
set given 0
set remainders {}
foreach unit $units {
  set quota [expr { $target * $unit_area($unit) / $units_area }]
  set islands($unit) [expr { int(floor($quota)) }]
  incr given $islands($unit)
  lappend remainders [list [expr { $quota - floor($quota) }] $unit]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr { $target - $given - 1 }]] {
  incr islands([lindex $entry 1])
}
foreach unit $units {
  if { !$islands($unit) } { set islands($unit) 1 }
}

# Keep-outs for islands
# An island's point is its centre, and its cells reach about 1.5 um from it. Islands stay that far outside the
# SRAM keep-outs (macro box and MACRO_ROWS_HALO). The SRAM clock spine of each macro row runs through the row's
# SRAM clock pins, which sit at the macros' top corners on their pin sides, and its drivers, delay buffers and
# group buffers stand beside them: islands stay 5 um from the line through those pins. The clock pins sit at the
# north edge, and the tree roots and trunks run from there to the middle of the core: islands stay 20 um clear of
# the span of the north edge's clock pins from that edge down to the core's middle line.
lassign $::env(MOONBOW_MACRO_HALO) halo_x halo_y
set reach_x [ord::microns_to_dbu [expr { $halo_x + $island_reach }]]
set reach_y [ord::microns_to_dbu [expr { $halo_y + $island_reach }]]
set spine_reach [ord::microns_to_dbu $spine_margin]
set core [$block getCoreArea]
set keep_outs {}
set rows [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend keep_outs [list [expr { [$box xMin] - $reach_x }] [expr { [$box yMin] - $reach_y }] \
    [expr { [$box xMax] + $reach_x }] [expr { [$box yMax] + $reach_y }]]
  set row [expr { [$box yMin] == [$core yMin] ? "south" : "north" }]
  foreach iterm [$inst getITerms] {
    if { ![regexp {clk$} [[$iterm getMTerm] getName]] } { continue }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    dict lappend rows $row [list $pin_x $pin_y]
  }
}
dict for { row pins } $rows {
  set pins [lsort -integer -index 0 $pins]
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    lappend keep_outs [list [expr { min($x0, $x1) - $spine_reach }] [expr { min($y0, $y1) - $spine_reach }] \
      [expr { max($x0, $x1) + $spine_reach }] [expr { max($y0, $y1) + $spine_reach }]]
  }
}
set clock_xs {}
set die_top [[$block getDieArea] yMax]
foreach bterm [$block getBTerms] {
  if { ![regexp {^clk_} [$bterm getName]] } { continue }
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  if { $die_top - $pin_y > [ord::microns_to_dbu 1.0] } { continue }
  lappend clock_xs $pin_x
}
set reach [ord::microns_to_dbu $clock_margin]
lappend keep_outs [list [expr { [tcl::mathfunc::min {*}$clock_xs] - $reach }] [expr { ([$core yMin] + [$core yMax]) / 2 }] \
  [expr { [tcl::mathfunc::max {*}$clock_xs] + $reach }] [[$block getDieArea] yMax]]
set edge [ord::microns_to_dbu 2.0]
set inside [list [expr { [$core xMin] + $edge }] [expr { [$core yMin] + $edge }] [expr { [$core xMax] - $edge }] \
  [expr { [$core yMax] - $edge }]]
set spacing [ord::microns_to_dbu $island_spacing]

proc island_allowed { x y keep_outs inside chosen spacing } {
  lassign $inside x0 y0 x1 y1
  if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } { return 0 }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } { return 0 }
  }
  foreach point $chosen {
    if { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) < $spacing } { return 0 }
  }
  return 1
}

# Nearest allowed cell of a list to a point: {x y}, or empty
proc nearest_allowed { ids x y keep_outs inside chosen spacing } {
  upvar #0 x_of xs y_of ys
  set ranked [lsort -real -index 0 [lmap id $ids { list [expr { hypot($xs($id) - $x, $ys($id) - $y) }] $id }]]
  foreach entry $ranked {
    set id [lindex $entry 1]
    if { [island_allowed $xs($id) $ys($id) $keep_outs $inside $chosen $spacing] } { return [list $xs($id) $ys($id)] }
  }
  return {}
}

# Clusters of a unit's cells, weighted by area: equal-area slices along the strip to start, then ten rounds of
# k-means. Returns one list of cell ids per cluster.
proc clusters { ids count } {
  upvar #0 x_of xs y_of ys area_of areas
  set sorted [lmap entry [lsort -integer -index 0 [lmap id $ids { list $xs($id) $id }]] { lindex $entry 1 }]
  set total 0.0
  foreach id $sorted { set total [expr { $total + $areas($id) }] }
  set centers {}
  set sum 0.0
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach id $sorted {
    set sum [expr { $sum + $areas($id) }]
    set sum_x [expr { $sum_x + $areas($id) * $xs($id) }]
    set sum_y [expr { $sum_y + $areas($id) * $ys($id) }]
    set weight [expr { $weight + $areas($id) }]
    if { $sum >= $total * ([llength $centers] + 1) / $count - 1e-9 && [llength $centers] < $count } {
      lappend centers [list [expr { $sum_x / $weight }] [expr { $sum_y / $weight }]]
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
    }
  }
  for { set round 0 } { $round < 10 } { incr round } {
    array unset group
    foreach id $ids {
      set best 0
      set best_distance ""
      set index 0
      foreach center $centers {
        set distance [expr { ($xs($id) - [lindex $center 0]) ** 2 + ($ys($id) - [lindex $center 1]) ** 2 }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend group($best) $id
    }
    set moved {}
    set groups {}
    for { set index 0 } { $index < [llength $centers] } { incr index } {
      if { ![info exists group($index)] } {
        lappend moved [lindex $centers $index]
        lappend groups {}
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      foreach id $group($index) {
        set sum_x [expr { $sum_x + $areas($id) * $xs($id) }]
        set sum_y [expr { $sum_y + $areas($id) * $ys($id) }]
        set weight [expr { $weight + $areas($id) }]
      }
      lappend moved [list [expr { $sum_x / $weight }] [expr { $sum_y / $weight }]]
      lappend groups $group($index)
    }
    set centers $moved
  }
  return [list $groups $centers]
}

# Leaf nets of the scan-enable tree, {x y net} by the place of each leaf's buffer
# The stitch hangs every SE pin on a leaf buffer over its neighbours, so a spare gate takes the nearest leaf. The
# port's net stands in where the tree has no buffer.
proc scan_enable_leaves { block } {
  set port_net [[$block findBTerm scan_en] getNet]
  set leaves {}
  set nets [list $port_net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    set sinks 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      if { ![$iterm isInputSignal] } { continue }
      if { [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      } else {
        incr sinks
      }
    }
    if { !$sinks || $driver eq "NULL" } { continue }
    set box [$driver getBBox]
    lappend leaves [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $net]
  }
  if { ![llength $leaves] } { lappend leaves [list 0 0 $port_net] }
  return $leaves
}

proc nearest_leaf { leaves x y } {
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if { hypot([lindex $leaf 0] - $x, [lindex $leaf 1] - $y) < hypot([lindex $best 0] - $x, [lindex $best 1] - $y) } {
      set best $leaf
    }
  }
  return [lindex $best 2]
}

# The island's cells in three short rows around its point, the tie cell first; the detailed placer legalizes
# them. Gates, tie cell and tie net are dont_touch. The flops and their clock gates are not, since the tree
# builder stops on a dont_touch sink (ODB-0370).
# One spare clock gate for each clock of the island's flops: CLK on the clock's port net, ENA on the tie net, so
# the gate is shut while the spares are unused, SE on scan_en, so it is open in shift, and GCLK to the island's
# flops of that clock. Returns the island's cell count and its gate count.
proc build_island { prefix x y clock_nets scan_en_net recipe tie_master gate_master } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1

  # Spare clock gates
  set gates {}
  set gated_nets [dict create]
  foreach clock_net $clock_nets {
    if { [dict exists $gated_nets [$clock_net getName]] } { continue }
    set index [llength $gates]
    set gate [odb::dbInst_create $block $gate_master ${prefix}_icgx1_$index]
    set gated_net [odb::dbNet_create $block ${prefix}_gclk_$index]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $tie_net
    [$gate findITerm SE] connect $scan_en_net
    [$gate findITerm GCLK] connect $gated_net
    dict set gated_nets [$clock_net getName] $gated_net
    lappend gates $gate
  }

  # Recipe cells
  set logic {}
  set flops {}
  foreach { master_name count } $recipe {
    set master [$db findMaster $master_name]
    set kind [string tolower [regsub {_ASAP7_75t_.*$} $master_name {}]]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        if { [[$iterm getMTerm] getName] eq "CLK" } {
          set clock_net [lindex $clock_nets [expr { min([llength $flops], [llength $clock_nets] - 1) }]]
          $iterm connect [dict get $gated_nets [$clock_net getName]]
        } else {
          $iterm connect $tie_net
        }
      }
      if { [is_flop $inst] } {
        lappend flops $inst
      } else {
        $inst setDoNotTouch 1
        lappend logic $inst
      }
    }
  }
  $tie_net setDoNotTouch 1

  # Rows, the gates beside the flops
  set cells [concat [list $tie] $logic $gates $flops]
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set row_width [expr { $width / 3 }]
  set row_height [$tie_master getHeight]
  set cursor 0
  set row 0
  foreach inst $cells {
    if { $cursor > $row_width && $row < 2 } {
      set cursor 0
      incr row
    }
    $inst setLocation [expr { int($x - $row_width / 2 + $cursor) }] [expr { int($y + ($row - 1) * $row_height) }]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  return [list [llength $cells] [llength $gates]]
}

# Islands
set scan_en_leaves [scan_enable_leaves $block]
set gate_area [master_area $gate_master]
set chosen {}
set report {}
set total_islands 0
set total_cells 0
set total_gates 0
set flops_by_clock [dict create]
set gates_by_clock [dict create]
foreach unit $units {
  lassign [clusters $members($unit) $islands($unit)] groups centers
  set unit_clocks [dict create]
  foreach id $members($unit) {
    if { [info exists clock_of($id)] } { dict incr unit_clocks $clock_of($id) }
  }
  set cells 0
  set gates 0
  set clocks_used [dict create]
  set index 0
  foreach group $groups center $centers {
    lassign $center center_x center_y
    set point [nearest_allowed $group $center_x $center_y $keep_outs $inside $chosen $spacing]
    if { ![llength $point] } { set point [nearest_allowed $members($unit) $center_x $center_y $keep_outs $inside $chosen $spacing] }
    if { ![llength $point] } {
      utl::warn FLW 961 "[unit_label $unit]: no free place for island $index, left out"
      continue
    }
    lappend chosen $point

    # Flops: the first on the clock of most of the cluster's registers (else the unit's), the second on the
    # clock of the next most where that clocks a tenth of them and a register of that clock stands within
    # 20 um of the island. A spare flop far from every register of its clock would serve no change, and the tree builder
    # would reach out to its gate: a reset controller island 137 um from any clk_fab register cost the tree a
    # level (run r34).
    set votes [dict create]
    foreach id $group {
      if { [info exists clock_of($id)] && $clock_of($id) ne "" } { dict incr votes $clock_of($id) }
    }
    if { ![dict size $votes] } { set votes $unit_clocks }
    if { ![dict size $votes] } { set votes [dict create clk_core 1] }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [concat $votes]]
    set clocks [list [lindex $ranked 0]]
    set second [lindex $ranked 0]
    if { [llength $ranked] > 2 && [lindex $ranked 3] >= 0.1 * [tcl::mathop::+ {*}[dict values $votes]] } {
      lassign $point point_x point_y
      foreach id [array names clock_of] {
        if { $clock_of($id) eq [lindex $ranked 2] &&
             abs($x_of($id) - $point_x) + abs($y_of($id) - $point_y) <= [ord::microns_to_dbu $flop_reach] } {
          set second [lindex $ranked 2]
          break
        }
      }
    }
    lappend clocks $second
    set clock_nets [lmap clock $clocks { [$block findBTerm $clock] getNet }]
    set scan_en_net [nearest_leaf $scan_en_leaves {*}$point]
    lassign [build_island spare_[unit_label $unit]_$index {*}$point $clock_nets $scan_en_net $recipe $tie_master \
      $gate_master] island_cells_built island_gates
    incr cells $island_cells_built
    incr gates $island_gates
    foreach clock $clocks { dict incr clocks_used $clock }
    foreach clock [lsort -unique $clocks] { dict incr gates_by_clock $clock }
    incr index
  }
  dict for { clock count } $clocks_used { dict incr flops_by_clock $clock $count }
  set clock_text [join [lmap { clock count } $clocks_used { format "%s %d" $clock $count }] ", "]
  lappend report [format "%-22s %9.1f %6.1f%% %7d %6d %5d %9.2f  %s" [unit_label $unit] $unit_area($unit) \
    [expr { 100.0 * $unit_area($unit) / $units_area }] $index $cells $gates \
    [expr { $index * $island_area + $gates * $gate_area }] $clock_text]
  incr total_islands $index
  incr total_cells $cells
  incr total_gates $gates
}
global_connect

# Table by unit
set spare_area [expr { $total_islands * $island_area + $total_gates * $gate_area }]
set lines [list \
  [format "Spare cells by unit: %d islands of %d cells (%.2f um2 each), %.1f%% of the standard-cell area aimed at,\
 and one clock gate (%.2f um2) per clock and island" $total_islands $island_cells $island_area [expr { 100.0 * $share }] \
    $gate_area] \
  [format "%-22s %9s %7s %7s %6s %5s %9s  %s" unit "area um2" share islands cells gates "spare um2" "spare flops by clock"]]
lappend lines {*}$report
lappend lines [format "%-22s %9.1f %6.1f%% %7d %6d %5d %9.2f  %s" total $units_area 100.0 $total_islands $total_cells \
  $total_gates $spare_area [join [lmap { clock count } $flops_by_clock { format "%s %d" $clock $count }] ", "]]
lappend lines [format "Spare clock gates by clock: %s; ENA tied low, SE on scan_en" \
  [join [lmap { clock count } $gates_by_clock { format "%s %d" $clock $count }] ", "]]
lappend lines [format "Spares: %.2f um2, %.2f%% of the %.1f um2 standard-cell area before them (%.2f%% with them);\
 %.1f um2 of cells belong to no unit" $spare_area [expr { 100.0 * $spare_area / $std_area }] $std_area \
  [expr { 100.0 * $spare_area / ($std_area + $spare_area) }] [expr { $std_area - $units_area }]]
set file [open $::env(REPORTS_DIR)/moonbow_spares.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
