# After the tree: SRAM clocks as early sinks, a buffer under every clock port, constraints on the built tree, repair
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl

set block [ord::get_db_block]
estimate_parasitics -placement
report_tree "from the tree builder"

# Upper clock gates at the top
# The tree builder hangs an upper gate like any other sink, one or two buffers below its root. Each upper gate moves
# up to the root buffer's output, and a tree buffer left driving nothing is taken out, so that the unit's whole
# branch starts at the top of the tree and no stage is spent twice above it.
set upper_gates [lmap inst [$block getInsts] {
  if { ![string match *u_upper_gate.u_icg [$inst getName]] } { continue }
  set inst
}]
foreach gate $upper_gates {
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  set net $feed
  while { [set driver [driver_iterm $net]] ne "NULL" && [is_buffer_or_inverter [$driver getInst]] } {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set root ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]] } { set root [$iterm getInst] }
  }
  if { $root eq "" } { utl::error FLW 967 "[$gate getName]: no root buffer of the tree builder on [$net getName]" }
  set top [[output_iterm $root] getNet]
  if { $feed eq $top } { continue }
  $clock_pin disconnect
  $clock_pin connect $top
  set removed 0
  set net $feed
  while { [llength [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]] == 0 } {
    set buffer [[driver_iterm $net] getInst]
    set up [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  utl::info FLW 968 "[$gate getName]: clock pin moved to [$top getName], $removed tree buffers taken out"
}

# Spare clock gates
# Each hangs on the nearest net of its clock's tree that clocks registers of its island's unit with no clock gate
# above them but an upper gate, so that its flops would be clocked as the unit's own ungated registers are, and the
# added wire stays short. The correlator's registers all stand below its upper gate, and a lane's island counts the
# correlator's as its own. Where no such net lies within
# the widest leaf cluster span of the tree builds (60 um), the nearest net on the free tree that clocks registers of
# any unit serves, since a long added wire would slow its leaf's clock edges.
proc register_unit_label { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^u_correlator\.g_lane\[(\d+)\]\.} $name -> lane] } { return lane$lane }
  if { [regexp {^u_([a-z_]+)\.} $name -> unit] } { return $unit }
  return ""
}

# Nets below a clock port through buffers and upper gates that clock registers: {net free {unit-label ...}}
proc ungated_register_nets { port_net } {
  set found {}
  set nets [list [list $port_net 1]]
  while { [llength $nets] } {
    set nets [lassign $nets item]
    lassign $item net free
    set labels [dict create]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [is_buffer_or_inverter $inst] } {
        lappend nets [list [[output_iterm $inst] getNet] $free]
      } elseif { [string match *u_upper_gate.u_icg [$inst getName]] } {
        lappend nets [list [[$inst findITerm GCLK] getNet] 0]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst] && ![string match spare_* [$inst getName]] } {
        dict set labels [register_unit_label [$inst getName]] 1
      }
    }
    if { [dict size $labels] } { lappend found [list $net $free [dict keys $labels]] }
  }
  return $found
}

set register_nets [dict create]
set reach [ord::microns_to_dbu 60.0]
set far 0
foreach entry $::spare_gate_pins {
  lassign $entry gate_name net_name
  set gate [$block findInst $gate_name]
  set port_net [$block findNet $net_name]
  if { ![dict exists $register_nets $net_name] } { dict set register_nets $net_name [ungated_register_nets $port_net] }
  regexp {^spare_(.+)_\d+_icgx1_\d+$} $gate_name -> island_unit
  set units [list $island_unit]
  if { [string match lane* $island_unit] } { lappend units correlator }
  lassign [$gate getLocation] x y
  set own [list "" $port_net]
  set free [list "" $port_net]
  foreach candidate [dict get $register_nets $net_name] {
    lassign $candidate net on_free labels
    set distance [distance_to_net $net $x $y]
    if { $on_free && ([lindex $free 0] eq "" || $distance < [lindex $free 0]) } { set free [list $distance $net] }
    set ours [llength [lmap unit $units { if { $unit in $labels } { set unit } else { continue } }]]
    if { $ours && ([lindex $own 0] eq "" || $distance < [lindex $own 0]) } { set own [list $distance $net] }
  }
  set chosen $own
  if { [lindex $own 0] eq "" || ([lindex $own 0] > $reach && [lindex $free 0] ne "") } {
    set chosen $free
    incr far
  }
  [$gate findITerm CLK] connect [lindex $chosen 1]
}
utl::info FLW 989 "[llength $::spare_gate_pins] spare clock gates hung on nets that clock registers, $far of them on the free tree beyond their units' reach"
estimate_parasitics -placement
report_tree "with the upper gates at the top"

# Gated and free branches
# Each clock gate and tree buffer of the balanced clocks is sized for the mean of its registers nearest the clock's
# mean at SS and FF (clock_lib.tcl); the insertion delay below then moves the whole tree onto its aims.
foreach clock { clk_core clk_fab } {
  lassign [balance_clock_units $clock $::env(MOONBOW_CLOCK_BALANCE_TOLERANCE) $::env(MOONBOW_CLOCK_BALANCE_SLEW) \
    {estimate_parasitics -placement}] sized delayed aims
  utl::info FLW 961 [format "%s: %d gates and buffers sized, %d gates delayed, against means of %.1f / %.1f ps at SS / FF" \
    $clock $sized $delayed {*}$aims]
}
report_tree "with the branches balanced"

# Insertion delay
# The chip balances its clock tree against the mean arrival at the block's registers that the integration notes
# give, so a delay chain at the root of each balanced clock's register tree brings the tree builder's result onto
# those figures. The tree's own spread stays as built.
set insertion_aims $::env(MOONBOW_INSERTION_AIMS)
foreach { clock aims } $insertion_aims {
  lassign [tune_insertion $clock $aims {slow 0.0 fast 0.0} {estimate_parasitics -placement}] stages errors
  check_insertion $clock $errors $::env(MOONBOW_INSERTION_TOLERANCE) 0
}

# SRAM clock pins
# The SRAMs of a clock get a tree of their own from the clock port. A root buffer beside the port's first buffer
# drives a spine to one buffer for each group of SRAMs within 80 um along the strip, and that buffer drives
# delay buffers and a driver at each SRAM's clock pin of the group. A stage takes 30 to 45 ps at SS, so the tree
# has three, and the delay buffers make up the rest. It adds one input to the port's net, so the registers keep
# their balance. The delay buffers and the driver's size set each pin the lead ahead of the mean arrival of the
# registers that launch into the SRAM.
set lead $::env(MOONBOW_SRAM_CLOCK_LEAD)
set tolerance $::env(MOONBOW_SRAM_CLOCK_TOLERANCE)
set skew_limit $::env(MOONBOW_CLOCK_SKEW_LIMIT)
set sram_results {}
set balanced_clocks $::env(MOONBOW_BALANCED_CLOCKS)
set db [ord::get_db]
set driver_master [$db findMaster BUFx8_ASAP7_75t_L]

# Drivers
set branches {}
set drivers_by_port [dict create]
set root_nets [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name gate_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm $pin_name]
  set root_net [$block findNet $root_name]
  set root_port [[lindex [$root_net getBTerms] 0] getName]
  dict set root_nets $root_port $root_net

  # The branch drives the SRAM's clock gate where it has one, and the SRAM pin stays on the gate's output; the
  # aims below are still the SRAM pin's, the gate's delay included.
  set sink $clock_pin
  if { $gate_name ne "" } { set sink [[$block findInst $gate_name] findITerm CLK] }
  lassign [$sink getAvgXY] ok pin_x pin_y
  set name [regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin_name
  set driver [odb::dbInst_create $block $driver_master ${name}_clock_buffer]
  set branch_net [odb::dbNet_create $block ${name}_clock]
  $driver setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $branch_net
  $sink connect $branch_net
  # clk_smp has no skew limit: the FIFO's write clock hangs on the tree net nearest to it, and hold repair pays
  # for the few picoseconds it comes late.
  if { $root_port ni $balanced_clocks } {
    set nearest ""
    foreach candidate [buffer_tree_nets $root_net slow] {
      set net [lindex $candidate 0]
      set distance [distance_to_net $net $pin_x $pin_y]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } { set nearest [list $distance $net] }
    }
    [$driver findITerm A] connect [lindex $nearest 1]
  } else {
    dict lappend drivers_by_port $root_port $driver
  }
  lappend branches [list $inst $clock_pin $root_port $driver $name]
}

# Spines or trunks, as the outline's settings say
set grouping $::env(MOONBOW_SRAM_TREE)
dict for { root_port drivers } $drivers_by_port {
  if { $grouping eq "by_row" } {
    sram_tree_by_row [dict get $root_nets $root_port] ${root_port}_sram $drivers $::env(MOONBOW_SRAM_GROUP_SPAN) $::env(MOONBOW_SRAM_TRUNK_SPACING)
  } else {
    sram_tree [dict get $root_nets $root_port] ${root_port}_sram $drivers $::env(MOONBOW_SRAM_GROUP_SPAN)
  }
}
estimate_parasitics -placement

# Delay buffers ahead of each driver, then the driver's size for the last picoseconds
foreach branch $branches {
  lassign $branch inst clock_pin root_port driver name
  set pin_label [$inst getName]/[[$clock_pin getMTerm] getName]
  set aim [sram_clock_aim $inst $root_port $lead $skew_limit $tolerance]
  if { $aim eq "" } {
    utl::warn FLW 941 "$pin_label: no register of $root_port launches into it"
    continue
  }
  lassign $aim target mean launching
  lassign [tune_branch $driver $clock_pin $target $tolerance $name {estimate_parasitics -placement}] delays arrival

  # A pin at the far end of its group can come late through the group's buffer, with no delay buffer to take
  # out: it moves to the spine. Trunks by row have no spine that reaches the groups.
  set spine [$block findNet ${root_port}_sram_spine]
  set input [$driver findITerm A]
  if { $grouping ne "by_row" && $arrival > $target + $tolerance && $spine ne "NULL" && [[$input getNet] getName] ne [$spine getName] } {
    $input disconnect
    $input connect $spine
    estimate_parasitics -placement
    lassign [tune_branch $driver $clock_pin $target $tolerance $name {estimate_parasitics -placement}] more_delays arrival
    incr delays $more_delays
  }
  utl::info FLW 942 [format "%s: %d delay buffers, %s driver, %.1f ps against an aim of %.1f (%d launching registers, mean %.1f)" \
    $pin_label $delays [[$driver getMaster] getName] $arrival $target $launching $mean]
  if { $root_port in $balanced_clocks } {
    lappend sram_results [list $pin_label $arrival $target $mean [branch_delay_count $driver $name]]
  }
}

# On placement estimates the spine's long wires read about 30 ps slower than they route, so a miss here only warns;
# the global-route and routed stages set the pins again and stop on a miss.
check_sram_clocks $sram_results $tolerance 0
global_connect

# Clock ports
# A clock of few registers can be left without a tree, and the port would then drive registers directly.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![is_buffer_or_inverter [$iterm getInst]] } { incr direct }
    }
    if { $direct } {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name [get_name $clock]_root_buffer -net_name [get_name $clock]_root
      utl::info FLW 943 "[get_name $clock]: buffer under the port, which drove $direct sinks"
    }
  }
}

# Port buffers
# The chains were stitched after the port buffers were placed, so some scan ports meet a flop directly. They get a
# buffer each, kept from the repairs that would take it out again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in { POWER GROUND CLOCK } || [regexp {^clk_} [$bterm getName]] } { continue }
  set direct 0
  foreach iterm [$net getITerms] {
    if { [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } { set direct 0; break }
    if { ![is_buffer_or_inverter [$iterm getInst]] } { incr direct }
  }
  if { !$direct } { continue }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name ${name}buffer -net_name ${name}buffered]
  set_dont_touch $buffer
  utl::info FLW 945 "[$bterm getName]: port buffer added"
}

# Constraints on the built tree: port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MOONBOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "after the tree"
report_sram_clocks "after the tree"
report_slack_by_clock "after the tree"

# Setup first, then hold, whose buffers are counted apart
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tree "after repair"
report_slack_by_clock "after repair"
report_hold_buffers "after repair"
