# Floorplan and scan targets, on the floorplan or the placed design (CHECK_STAGE)
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl

# Targets
# The requirements start at 52%. The speed grade's retiming adds cells in a fixed outline, so the window's top is
# the grade's budget: 12% more standard-cell area than its first synthesis (6,590 um2, 52.3%), or 55% (specification,
# "Floorplan").
set utilization_low 0.50
set utilization_high 0.55
set keep_out_min 1.0
set channel_min 5.0
set chain_count 16
set chain_spread_max 0.10
set slvt_share_max 0.35
set signal_layers { M1 M2 M3 M4 M5 M6 M7 }
set power_layers { M8 M9 }

set failures 0
proc verdict { check ok detail } {
  puts [format "%-4s %-20s %s" [expr { $ok ? "PASS" : "FAIL" }] $check $detail]
  if { !$ok } { incr ::failures }
}
proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6 }]
}
proc box_um { box } { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A case of tests/cases damages the design here on purpose.
if { [info exists ::env(CHECK_CASE)] } { source $::env(CHECK_CASE) }

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr { $core_x1 - $core_x0 }]
set macros [lmap inst [$block getInsts] { if { [[$inst getMaster] isBlock] } { set inst } else { continue } }]

# Starting utilization: cells and macros over the core, taps and end caps aside
if { $stage eq "floorplan" } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST } } { continue }
    set area [expr { $area + [master_area $master] }]
  }
  set utilization [expr { $area / ($core_width * ($core_y1 - $core_y0)) }]
  verdict "utilization" [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] \
    [format "%.1f%% of %.1f x %.1f um (window %.0f to %.0f)" [expr { 100 * $utilization }] $core_width \
      [expr { $core_y1 - $core_y0 }] [expr { 100 * $utilization_low }] [expr { 100 * $utilization_high }]]
  # The strip's 4.5:1 is the core's; the corner's 2:1 within 2% is the die's (specification, "Corner outline")
  if { $::env(MOONBOW_OUTLINE) eq "corner" } {
    set ratio [expr { ($die_x1 - $die_x0) / ($die_y1 - $die_y0) }]
    verdict "aspect ratio" [expr { abs($ratio - 2.0) <= 0.04 }] [format "%.3f of the die (target 2.0 within 2%%)" $ratio]
  } else {
    set ratio [expr { $core_width / ($core_y1 - $core_y0) }]
    verdict "aspect ratio" [expr { abs($ratio - 4.5) <= 0.1 }] [format "%.2f (target 4.5)" $ratio]
  }
}

# Keep-outs: no row and no cell within the keep-out of a macro
set intruders {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set halo [list [expr { $x0 - $keep_out_min }] [expr { $y0 - $keep_out_min }] [expr { $x1 + $keep_out_min }] [expr { $y1 + $keep_out_min }]]
  foreach row [$block getRows] {
    if { [overlaps $halo [box_um [$row getBBox]]] } { lappend intruders "row [$row getName] at [$macro getName]" }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } { continue }
    if { [overlaps $halo [box_um [$inst getBBox]]] } { lappend intruders "[$inst getName] at [$macro getName]" }
  }
}
verdict "macro keep-outs" [expr { ![llength $intruders] }] "[llength $intruders] intrusions within $keep_out_min um [lrange $intruders 0 2]"

# Macro rows and orientation: each macro flush with the south or north core edge, and its pin side (west in R0
# and MX, east in MY and R180) facing a free channel inside the core
set problems {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  # within a track of the edge: the macro grid can keep a north macro up to 48 nm inside the core
  if { abs($y0 - $core_y0) > 0.05 && abs($y1 - $core_y1) > 0.05 } { lappend problems "[$macro getName] off the long edges" }
  if { [$macro getOrient] in { R0 MX } } {
    set channel [list [expr { $x0 - $channel_min }] $y0 $x0 $y1]
  } else {
    set channel [list $x1 $y0 [expr { $x1 + $channel_min }] $y1]
  }
  if { [lindex $channel 0] < $core_x0 - 0.01 || [lindex $channel 2] > $core_x1 + 0.01 } {
    lappend problems "[$macro getName] faces the core edge"
  }
  foreach other $macros {
    if { $other ne $macro && [overlaps $channel [box_um [$other getBBox]]] } {
      lappend problems "[$macro getName] faces [$other getName]"
    }
  }
  if { [$macro getOrient] ni { R0 MY } } { lappend problems "[$macro getName] turned [$macro getOrient]" }
}
verdict "macro orientation" [expr { ![llength $problems] && [llength $macros] == 15 }] \
  "[llength $macros] macros, pin sides face $channel_min um channels [lrange $problems 0 2]"

# Pin sides by interface
proc pin_place { bterm } {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr { [um [$box xMin]] / 2 + [um [$box xMax]] / 2 }] [expr { [um [$box yMin]] / 2 + [um [$box yMax]] / 2 }] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set north_macro_x0 $core_x1
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  if { abs($y1 - $core_y1) <= 0.01 } { set north_macro_x0 [expr { min($north_macro_x0, $x0) }] }
}
# Each rule gives the edge and the span along it (x on the north and south edges, y on the west and east)
set middle [expr { ($die_x0 + $die_x1) / 2 }]
set middle_y [expr { ($die_y0 + $die_y1) / 2 }]
if { $::env(MOONBOW_OUTLINE) eq "corner" } {
  set rules [list \
    {^(re_|clk_smp$|rst_smp_n$)}       west  {}         {} \
    {^scan_in}                         west  {}         {} \
    {^fab_}                            north {}         {} \
    {^(clk_core|clk_fab|rst_core_n|rst_fab_n|scan_en|scan_mode)$} north {} {} \
    {^(ring_in_|clk_ring$|rst_ring_n$)} south $die_x0   $middle \
    {^ring_out_}                       east  $die_y0    $middle_y \
    {^scan_out}                        east  {}         {}]
} else {
  set rules [list \
    {^re_}                         south [expr { $die_x0 }]   $middle \
    {^fab_}                        north $north_macro_x0      $die_x1 \
    {^ring_in_}                    west  {}                   {} \
    {^scan_in}                     west  {}                   {} \
    {^ring_out_}                   east  {}                   {} \
    {^scan_out}                    east  {}                   {} \
    {^(clk_|rst_|scan_en|scan_mode)} north [expr { $middle - 0.25 * $core_width }] [expr { $middle + 0.25 * $core_width }]]
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } { continue }
  set name [$bterm getName]
  lassign [pin_place $bterm] x y layer
  if { $x eq "" } { lappend wrong "$name unplaced"; continue }
  if { $layer ni $signal_layers } { lappend wrong "$name on $layer" }
  set side [expr { $y <= $die_y0 + 0.5 ? "south" : $y >= $die_y1 - 0.5 ? "north" : $x <= $die_x0 + 0.5 ? "west" : $x >= $die_x1 - 0.5 ? "east" : "inside" }]
  set matched 0
  foreach { pattern edge from to } $rules {
    if { ![regexp $pattern $name] } { continue }
    set matched 1
    set along [expr { $side in { north south } ? $x : $y }]
    if { $side ne $edge || ($from ne "" && ($along < $from || $along > $to)) } {
      lappend wrong "$name on $side at [format %.1f $along]"
    }
    break
  }
  if { !$matched } { lappend wrong "$name has no rule" }
  incr checked
}
verdict "pin sides" [expr { ![llength $wrong] }] "$checked pins, [llength $wrong] misplaced [lrange $wrong 0 3]"

# Routing layers: signals within M1 to M7, supplies on M8 and M9 with their block pins on M9
set min_layer [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict "signal layers" [expr { $min_layer in $signal_layers && $max_layer eq "M7" }] "routing from $min_layer to $max_layer"
set missing {}
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  set layers {}
  if { $net ne "NULL" } {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } { lappend layers [[$wire getTechLayer] getName] }
      }
    }
  }
  foreach layer $power_layers {
    if { $layer ni $layers } { lappend missing "$net_name has no $layer straps" }
  }
  set pin_layers {}
  if { $net ne "NULL" } {
    foreach bterm [$net getBTerms] { lappend pin_layers [lindex [pin_place $bterm] 2] }
  }
  if { [lsort -unique $pin_layers] ne "M9" } { lappend missing "$net_name pins on [lsort -unique $pin_layers]" }
}
verdict "power layers" [expr { ![llength $missing] }] "straps on $power_layers, block pins on M9 [lrange $missing 0 3]"

# Scan chains, traced from each scan_in to its scan_out through flops and lockup latches
proc next_cells { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop $inst] && $pin eq "SI" } { lappend found [list flop $inst] }
    if { [regexp {^DLL} [[$inst getMaster] getName]] && $pin eq "D" } { lappend found [list lockup $inst] }
    if { [is_buffer_or_inverter $inst] } {
      foreach entry [next_cells [[output_iterm $inst] getNet]] { lappend found $entry }
    }
  }
  return $found
}
proc reaches_port { net name } {
  foreach bterm [$net getBTerms] { if { [$bterm getName] eq $name } { return 1 } }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer_or_inverter [$iterm getInst]] } {
      if { [reaches_port [[output_iterm [$iterm getInst]] getNet] $name] } { return 1 } }
  }
  return 0
}

# Spare cells: the island of a spare instance (its name less the cell part), the clock port that reaches a pin
# through buffers and inverters alone, the cell that drives a clock pin past buffers, and the clock pins below a net
proc spare_island { name } {
  return [regsub {_(tielo|[a-z0-9]+_[0-9]+)$} $name {}]
}

proc free_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } { return [[lindex $bterms 0] getName] }
    set driver [clock_driver_iterm $net]
    if { $driver eq "NULL" || ![is_buffer_or_inverter [$driver getInst]] } { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc clock_driver { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [clock_driver_iterm $net]
    if { $driver eq "NULL" } { return NULL }
    set inst [$driver getInst]
    if { ![is_buffer_or_inverter $inst] } { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc clock_loads { net } {
  set loads {}
  if { $net eq "NULL" } { return $loads }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { [is_buffer_or_inverter [$iterm getInst]] } {
      lappend loads {*}[clock_loads [[output_iterm [$iterm getInst]] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

if { $stage eq "placed" } {
  set lengths {}
  set problems {}
  set seen [dict create]
  set lockups 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out "scan_out\[$chain\]"
    if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } { lappend problems "chain $chain has no input"; continue }
    set net [$scan_in getNet]
    set length 0
    set last_clock ""
    set last_flop ""
    set latch_clock ""
    while { 1 } {
      set next [next_cells $net]
      if { [llength $next] != 1 } { break }
      lassign [lindex $next 0] kind inst
      if { $kind eq "lockup" } {
        set latch_clock [clock_root [$inst findITerm CLK]]
        if { $latch_clock ne $last_clock } { lappend problems "[$inst getName] clocked by $latch_clock after $last_clock" }
        set net [[$inst findITerm Q] getNet]
        incr lockups
        continue
      }
      if { [dict exists $seen $inst] } { lappend problems "[$inst getName] twice"; break }
      dict set seen $inst 1
      set clock [clock_root [$inst findITerm CLK]]
      if { $last_clock ne "" && $clock ne $last_clock && $latch_clock ne $last_clock } {
        lappend problems "no lockup before [$inst getName] ($last_clock to $clock)"
      }
      set latch_clock ""
      set last_clock $clock
      set last_flop $inst
      incr length
      set net [flop_output_net $inst]
    }
    if { ![reaches_port $net $scan_out] } { lappend problems "chain $chain does not end at $scan_out" }
    if { $last_flop ne "" && [regexp {stage1_q} [$last_flop getName]] } { lappend problems "chain $chain ends on [$last_flop getName]" }
    lappend lengths $length
  }
  # Spare flops (prefix spare_) stand on no chain by rule: one found on a chain is a fault, one in none is not.
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] } { continue }
    if { [is_spare $inst] } {
      incr spare_flops
      if { [dict exists $seen $inst] } { lappend problems "spare [$inst getName] in a chain" }
      continue
    }
    incr scan_flops
    if { ![dict exists $seen $inst] } { lappend problems "[$inst getName] in no chain" }
  }
  if { ![llength $lengths] } { set lengths 0 }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr { $longest ? ($longest - $shortest) / double($longest) : 1 }]
  verdict "scan chains" [expr { [llength $lengths] == $chain_count && $spread <= $chain_spread_max && ![llength $problems] }] \
    [format "%d chains of %d to %d flops (%.1f%% apart), %d scan flops, %d lockups, %d spare flops left out %s" \
      [llength $lengths] $shortest $longest [expr { 100 * $spread }] $scan_flops $lockups $spare_flops [lrange $problems 0 2]]

  # Threshold mix: SLVT instances among the logic cells, taps, macros and the all-LVT spares aside
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" || [is_spare $inst] } { continue }
    incr logic
    if { [regexp {_SL$} [$master getName]] } { incr slvt }
  }
  set share [expr { $logic ? $slvt / double($logic) : 1 }]
  verdict "threshold mix" [expr { $share <= $slvt_share_max }] \
    [format "%d of %d logic cells SLVT (%.1f%%, at most %.0f%%)" $slvt $logic [expr { 100 * $share }] [expr { 100 * $slvt_share_max }]]

  # Every SE pin and clock gate test pin hangs on scan_en
  set scan_en_loads [dict create]
  set nets [list [[$block findBTerm scan_en] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [is_buffer_or_inverter $inst] } { lappend nets [[output_iterm $inst] getNet]; continue }
      dict set scan_en_loads $iterm 1
    }
  }
  # Spare flops keep SE tied low until an ECO uses them, so they are left out here. Spare clock gates are not:
  # their SE opens them in shift.
  set loose 0
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] && ![regexp {^ICGx} [[$inst getMaster] getName]] } { continue }
    if { [is_spare $inst] && [is_scan_flop $inst] } { continue }
    if { ![dict exists $scan_en_loads [$inst findITerm SE]] } { incr loose }
  }
  verdict "scan enable" [expr { $loose == 0 }] "$loose SE pins not driven from scan_en"

  # Spare clock gates: one per clock and island, CLK on the clock's free tree, ENA on the island's tie net, SE on
  # scan_en, GCLK to the island's spare flops of that clock and nothing else
  set problems {}
  set gates_by_clock [dict create]
  set gated_flops 0
  set island_clocks [dict create]
  foreach inst [$block getInsts] {
    if { ![is_spare $inst] || ![regexp {^ICGx} [[$inst getMaster] getName]] } { continue }
    set name [$inst getName]
    set island [spare_island $name]
    set tie [$block findInst ${island}_tielo]
    set tie_net [expr { $tie eq "NULL" ? "NULL" : [[$tie findITerm L] getNet] }]
    set enable_net [[$inst findITerm ENA] getNet]
    if { $tie_net eq "NULL" || $enable_net eq "NULL" || [$enable_net getId] != [$tie_net getId] } {
      lappend problems "$name ENA off its island's tie net"
    }
    if { ![dict exists $scan_en_loads [$inst findITerm SE]] } { lappend problems "$name SE not on scan_en" }
    if { [$inst isDoNotTouch] } { lappend problems "$name dont_touch" }
    set clock [free_clock_root [$inst findITerm CLK]]
    if { ![regexp {^clk_} $clock] } {
      lappend problems "$name CLK on no free clock tree"
    } elseif { [dict exists $island_clocks $island $clock] } {
      lappend problems "$name second gate of $island on $clock"
    }
    dict set island_clocks $island $clock 1
    set loads [clock_loads [[$inst findITerm GCLK] getNet]]
    if { ![llength $loads] } { lappend problems "$name drives no flop" }
    foreach load $loads {
      set load_inst [$load getInst]
      if { ![is_spare $load_inst] || ![is_scan_flop $load_inst] || [[$load getMTerm] getName] ne "CLK" ||
           [spare_island [$load_inst getName]] ne $island } {
        lappend problems "$name drives [$load_inst getName]/[[$load getMTerm] getName]"
      } else {
        incr gated_flops
      }
    }
    dict incr gates_by_clock $clock
  }
  set spare_flops 0
  foreach inst [$block getInsts] {
    if { ![is_spare $inst] || ![is_scan_flop $inst] } { continue }
    incr spare_flops
    set driver [clock_driver [$inst findITerm CLK]]
    if { $driver eq "NULL" || ![is_spare $driver] || ![regexp {^ICGx} [[$driver getMaster] getName]] ||
         [spare_island [$driver getName]] ne [spare_island [$inst getName]] } {
      lappend problems "[$inst getName] CLK not on a spare gate of its island"
    }
  }
  set clock_text [join [lmap { clock count } $gates_by_clock { format "%s %d" $clock $count }] ", "]
  verdict "spare gates" [expr { ![llength $problems] && [dict size $gates_by_clock] }] \
    "[tcl::mathop::+ 0 {*}[dict values $gates_by_clock]] spare gates ($clock_text) for $gated_flops of\
 $spare_flops spare flops [lrange $problems 0 2]"
}

if { $failures } {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED ($stage)"
