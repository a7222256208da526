# Scan chains by location, after the first global placement. The spare cells are placed after the stitch
# (flow/post_global_place.tcl), so it never sees them and their flops stay on no chain.
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(MOONBOW_SCAN_CHAINS)

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Scan flops and their clocks
set clock_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } { continue }
  dict set clock_of $inst [clock_root [$inst findITerm CLK]]
  lappend flops $inst
}

# Units: a synchronizer's two stages, or a single flop. A first stage is always followed by its own second
# stage, so no chain ends on a first stage and a first stage feeds no other flop.
set partner [dict create]
foreach inst $flops {
  if { ![regexp {stage1_q} [$inst getName]] } { continue }
  foreach next [flops_fed_by [flop_output_net $inst]] {
    if { [is_scan_flop $next] && [regexp {stage2_q} [$next getName]] } { dict set partner $inst $next }
  }
}
set second_stages [dict create]
dict for { first second } $partner { dict set second_stages $second 1 }
set units {}
foreach inst $flops {
  if { [dict exists $second_stages $inst] } { continue }
  set members [list $inst]
  if { [dict exists $partner $inst] } { lappend members [dict get $partner $inst] }
  lassign [center $inst] x y
  lappend units [list $y $x [dict get $clock_of $inst] $members]
}

# Bands of equal flop count, from south to north; chain k runs west to east through band k, from scan_in[k] to
# scan_out[k], which are placed in the same order along the short edges.
set total [llength $flops]
set bands {}
set band {}
set count 0
set chain 0
foreach unit [lsort -integer -index 0 $units] {
  lappend band $unit
  incr count [llength [lindex $unit 3]]
  if { $chain < $chain_count - 1 && $count >= round($total * ($chain + 1) / double($chain_count)) } {
    lappend bands $band
    set band {}
    incr chain
  }
}
lappend bands $band

# Order inside a band: clock by clock, by mean x, alternating direction, so a chain changes clock tree at most
# three times
proc band_order { band } {
  set by_clock [dict create]
  foreach unit $band { dict lappend by_clock [lindex $unit 2] $unit }
  set groups {}
  dict for { clock members } $by_clock {
    set sum 0.0
    foreach unit $members { set sum [expr { $sum + [lindex $unit 1] }] }
    lappend groups [list [expr { $sum / [llength $members] }] $members]
  }
  set order {}
  set ascending 1
  foreach group [lsort -real -index 0 $groups] {
    set sorted [lsort -integer -index 1 [lindex $group 1]]
    if { !$ascending } { set sorted [lreverse $sorted] }
    foreach unit $sorted { lappend order {*}[lindex $unit 3] }
    set ascending [expr { !$ascending }]
  }
  return $order
}

# A chain's last flop drives its scan output, which sign-off's crossing check follows in functional mode. A flop
# whose output reaches a register of an unrelated clock launches a crossing, and a synchronizer's source may reach
# only the synchronizer, so no chain ends on such a flop or on a synchronizer stage. clk_core and clk_fab come from
# one PLL and are timed together, so a path between them is no crossing. Where the band order puts such a flop
# last, the nearest flop before it of the same clock that launches no crossing takes its place at the end, or
# failing that the nearest of any clock, which adds a lockup latch.
set ::related_clocks $::env(MOONBOW_RELATED_CLOCKS)

proc same_domain { a b } {
  return [expr { $a eq $b || ($a in $::related_clocks && $b in $::related_clocks) }]
}

proc launches_crossing { inst clock } {
  set block [ord::get_db_block]
  foreach end [get_fanout -from [get_pins "[$inst getName]/QN"] -endpoints_only -flat] {
    if { [regexp {/(SI|SE)$} [get_full_name $end]] } { continue }
    set end_inst [$block findInst [get_full_name [$end instance]]]
    if { $end_inst eq "NULL" } { continue }
    # The register file's write pins (w*) are timed on wclk, its read pins on rclk.
    set pin_name [lindex [split [get_full_name $end] /] end]
    set clock_pin [$end_inst findITerm CLK]
    if { $clock_pin eq "NULL" } { set clock_pin [$end_inst findITerm clk] }
    if { $clock_pin eq "NULL" } { set clock_pin [$end_inst findITerm [expr { [string match w* $pin_name] ? "wclk" : "rclk" }]] }
    if { $clock_pin eq "NULL" } { continue }
    set end_clock [clock_root $clock_pin]
    if { $end_clock ne "" && ![same_domain $end_clock $clock] } { return 1 }
  }
  return 0
}

proc safe_chain_end { order clock_of } {
  set last [lindex $order end]
  set clock [dict get $clock_of $last]
  foreach same_clock_only { 1 0 } {
    for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
      set inst [lindex $order $index]
      set inst_clock [dict get $clock_of $inst]
      if { $same_clock_only && $inst_clock ne $clock } { break }
      if { [regexp {stage[12]_q} [$inst getName]] || [launches_crossing $inst $inst_clock] } { continue }
      if { $index < [llength $order] - 1 } {
        utl::info FLW 934 "chain end [$last getName] launches a crossing or is a synchronizer stage: [$inst getName] ends the chain"
        set order [concat [lreplace $order $index $index] [list $inst]]
      }
      return $order
    }
  }
  utl::error FLW 935 "no flop of [$last getName]'s band can end its chain without launching a crossing"
}

# Net that a port's signal reaches inside the block, past a port buffer
proc inner_net_of_input { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 && [is_buffer_or_inverter [[lindex $loads 0] getInst]] } {
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# Hooks an output port (or the input of its port buffer) to a net; a tie cell left without loads goes
proc drive_output { bterm net } {
  set port_net [$bterm getNet]
  set target $bterm
  if { $port_net ne "NULL" } {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] && [is_buffer_or_inverter [$iterm getInst]] } {
        set target [[$iterm getInst] findITerm A]
      }
    }
  }
  set old [$target getNet]
  $target disconnect
  $target connect $net
  if { $old ne "NULL" && $old ne $net } {
    set loads 0
    foreach iterm [$old getITerms] { if { [$iterm isInputSignal] } { incr loads } }
    incr loads [llength [$old getBTerms]]
    if { !$loads } {
      foreach iterm [$old getITerms] {
        if { [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } { odb::dbInst_destroy [$iterm getInst] }
      }
      odb::dbNet_destroy $old
    }
  }
}

proc place_near { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# A DLLx1 on the launching clock holds the bit through the high phase wherever the chain changes clock tree.
# SDFH has only QN, so every flop inverts the shifted bit; the chain file says so for the shift simulation.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/moonbow_slr.scan_chains.txt w]
puts $chain_file "# chain, then one line per cell from scan_in to scan_out: position, instance (netlist name), kind, clock, inverts"
set lockups 0
set lengths {}
set chain 0
foreach band $bands {
  set order [safe_chain_end [band_order $band] $clock_of]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } { utl::error FLW 931 "no scan port for chain $chain" }
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order]"
  lappend lengths [llength $order]

  set net [inner_net_of_input $scan_in]
  set previous {}
  set position 0
  foreach inst $order {
    set clock [dict get $clock_of $inst]
    if { $previous ne "" && [dict get $clock_of $previous] ne $clock } {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      place_near $latch [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
      puts $chain_file "[incr position] $name lockup [dict get $clock_of $previous] 0"
      incr lockups
    }
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } { $si disconnect }
    $si connect $net
    set net [flop_output_net $inst]
    puts $chain_file "[incr position] [string map {\\ {}} [$inst getName]] flop $clock 1"
    set previous $inst
  }
  drive_output $scan_out $net
  incr chain
}
close $chain_file

# scan_en tree: leaf buffers over groups of neighbouring SE pins, driven by one buffer per band. Buffers that
# placement already put on the net are taken out first. The placer's timing repair can make the port's own buffer
# an inverter, with the inversion undone further down: the port's cell then becomes a buffer, and the tree below
# is counted from the inverted net it had.
set scan_en_bterm [$block findBTerm scan_en]
set scan_en_net [inner_net_of_input $scan_en_bterm]
set port_inverted 0
if { $scan_en_net ne [$scan_en_bterm getNet] } {
  set port_cell [[lindex [$scan_en_net getITerms] 0] getInst]
  foreach iterm [$scan_en_net getITerms] {
    if { [$iterm isOutputSignal] } { set port_cell [$iterm getInst] }
  }
  if { [regexp {INV} [[$port_cell getMaster] getName]] } {
    set port_inverted 1
    utl::warn FLW 935 "scan_en's port cell [$port_cell getName] ([[$port_cell getMaster] getName]) inverts: made a buffer"
  }
}
set sinks {}
set old_buffers {}
set nets [list [list $scan_en_net $port_inverted]]
while { [llength $nets] } {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [is_buffer_or_inverter $inst] } {
      lappend old_buffers $inst
      lappend nets [list [[output_iterm $inst] getNet] [expr { $inverted ^ [regexp {INV} [[$inst getMaster] getName]] }]]
    } elseif { $inverted } {
      utl::error FLW 933 "[$inst getName] ([[$inst getMaster] getName]) reads scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
if { $port_inverted } { $port_cell swapMaster [$db findMaster BUFx4_ASAP7_75t_L] }
foreach buffer $old_buffers {
  set net [[output_iterm $buffer] getNet]
  odb::dbInst_destroy $buffer
  if { $net ne $scan_en_net } { odb::dbNet_destroy $net }
}
foreach iterm $sinks {
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $scan_en_net
}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_L]
set leaf_size 24
set leaves_per_trunk 12
set sorted {}
foreach iterm $sinks {
  lassign [center [$iterm getInst]] x y
  lappend sorted [list [expr { int($y / 5400) }] $x $iterm]
}
set sorted [lsort -integer -index 1 [lsort -integer -index 0 $sorted]]

proc build_buffer { master name sinks source_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  place_near $buffer [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]
  return [$buffer findITerm A]
}

set leaf_inputs {}
set index 0
for { set first 0 } { $first < [llength $sorted] } { incr first $leaf_size } {
  set group [lmap entry [lrange $sorted $first [expr { $first + $leaf_size - 1 }]] { lindex $entry 2 }]
  lappend leaf_inputs [build_buffer $leaf_master scan_en_leaf_[incr index] $group $scan_en_net]
}
set index 0
for { set first 0 } { $first < [llength $leaf_inputs] } { incr first $leaves_per_trunk } {
  set group [lrange $leaf_inputs $first [expr { $first + $leaves_per_trunk - 1 }]]
  build_buffer $trunk_master scan_en_trunk_[incr index] $group $scan_en_net
}

# The new latches and buffers join the supplies.
global_connect

utl::info FLW 932 "scan: $chain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches, scan_en tree of [llength $leaf_inputs] leaf buffers for [llength $sinks] pins"

source $::env(MOONBOW_ROOT)/flow/report_clocks.tcl
