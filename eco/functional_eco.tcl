# Functional ECO on a routed database. The register, clock-gate and macro inputs whose logic differs between the
# frozen RTL's synthesis and the new RTL's (eco/changed_points.py) get their fan-in cones from the new synthesized
# netlist, new registers become scan flops beside a neighbour on its chain, and logic that no longer drives anything
# is removed. Every other cell and wire stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl
source $::env(MOONBOW_ECO_EDITS_TCL)

set source $::env(RESULTS_DIR)/$::env(MOONBOW_ECO_SOURCE)
set target $::env(RESULTS_DIR)/$::env(MOONBOW_ECO_TARGET)
set prefix $::env(MOONBOW_ECO_PREFIX)

# ---------------------------------------------------------------------------------------------------------------
# Netlists as data
# ---------------------------------------------------------------------------------------------------------------

# A synthesized netlist as three dicts: instance -> master, instance -> {pin net ...}, net -> {instance pin} of its
# driver. Instance names are kept as the database writes them (brackets escaped, no leading backslash).
proc read_netlist { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set masters [dict create]
  set pins [dict create]
  set drivers [dict create]
  set db [ord::get_db]
  foreach { - master name body } [regexp -all -inline {\n\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);} $text] {
    if { $master in { module input output wire assign inout } } { continue }
    set name [db_name $name]
    set lib_master [$db findMaster $master]
    if { $lib_master eq "NULL" } { error "netlist $path: unknown master $master of $name" }
    dict set masters $name $master
    set connections {}
    foreach { - port value } [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
      # a bus pin takes a list of bits, the most significant first
      if { [string index $value 0] eq "\{" } {
        set bits [lmap bit [split [string trim $value "\{\} "] ,] { string trim $bit }]
        set index [llength $bits]
        set bit_pins {}
        foreach bit $bits { lappend bit_pins "$port\[[incr index -1]\]" $bit }
      } else {
        set bit_pins [list $port $value]
      }
      foreach { pin net } $bit_pins {
        if { $net eq "" } { continue }
        set net [string trimleft $net "\\"]
        lappend connections $pin $net
        set mterm [$lib_master findMTerm $pin]
        if { $mterm eq "NULL" } { error "netlist $path: $master has no pin $pin" }
        if { [$mterm getIoType] eq "OUTPUT" } { dict set drivers $net [list $name $pin] }
      }
    }
    dict set pins $name $connections
  }
  return [list $masters $pins $drivers]
}

proc db_name { name } {
  return [string map {[ \\[ ] \\]} [string trimleft $name "\\"]]
}

# Cells that bound a cone: registers, latches, clock gates and macros
proc is_boundary_master { master } {
  if { [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $master] } { return 1 }
  return [expr { [[[ord::get_db] findMaster $master] getType] eq "BLOCK" }]
}

# Inputs of boundary cells and output ports, with the nets that drive them
proc endpoints { netlist } {
  set found [dict create]
  dict for { inst master } [dict get $netlist masters] {
    if { ![is_boundary_master $master] } { continue }
    set lib_master [[ord::get_db] findMaster $master]
    foreach { pin net } [dict get $netlist pins $inst] {
      if { [[$lib_master findMTerm $pin] getIoType] eq "INPUT" } { dict set found "$inst/$pin" $net }
    }
  }
  return $found
}

# Combinational cells of a cone, from a net back to the boundary
proc cone_cells { netlist net } {
  set cells {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { [dict exists $seen $current] || ![dict exists $netlist drivers $current] } { continue }
    dict set seen $current 1
    set inst [lindex [dict get $netlist drivers $current] 0]
    if { [is_boundary_master [dict get $netlist masters $inst]] } { continue }
    lappend cells $inst
    foreach { pin input_net } [dict get $netlist pins $inst] { lappend nets $input_net }
  }
  return [lsort -unique $cells]
}

# ---------------------------------------------------------------------------------------------------------------
# The routed database and both netlists
# ---------------------------------------------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source.odb
set block [ord::get_db_block]
set db [ord::get_db]

lassign [read_netlist $::env(MOONBOW_ECO_NETLIST)] masters pins drivers
set new [dict create masters $masters pins $pins drivers $drivers]
puts "New netlist: [dict size [dict get $new masters]] cells"

# ---------------------------------------------------------------------------------------------------------------
# What the new RTL changes
# ---------------------------------------------------------------------------------------------------------------

# New cells and changed endpoints, from the comparison of the two synthesized netlists by function
set new_cells {}
set changed [dict create]
set file [open $::env(MOONBOW_ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^#} $line] || $line eq "" } { continue }
  lassign $line kind name
  switch $kind {
    new { lappend new_cells [db_name $name] }
    changed {
      lassign [split $name /] inst pin
      set inst [db_name $inst]
      dict set changed $inst/$pin [dict get $new pins $inst $pin]
    }
    default { error "$kind $name: the ECO changes only registers, clock-gate enables and macro inputs" }
  }
}
close $file
puts "Changed endpoints: [dict size $changed]"
dict for { endpoint net } $changed { puts "  $endpoint" }
puts "New cells: $new_cells"

# ---------------------------------------------------------------------------------------------------------------
# Edits, in a session of the layout tool that places and routes what changes
# ---------------------------------------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(MOONBOW_ROOT)/constraints/moonbow_slr_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $source.spef
}
report_slack_by_clock "func mode, before the functional ECO"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
eco_edits_open

# Net of the database that carries a boundary net of the new netlist
set created_nets [dict create]
proc database_net { net } {
  global new block created_nets
  if { [dict exists $created_nets $net] } { return [dict get $created_nets $net] }
  if { ![dict exists $new drivers $net] } {
    set bterm [$block findBTerm $net]
    if { $bterm eq "NULL" } { error "net $net of the new netlist has no driver and is no port" }
    # behind the port's own buffer, where it has one
    set port_net [$bterm getNet]
    set loads [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] == 1 && [is_buffer_or_inverter [[lindex $loads 0] getInst]] \
      && ![regexp {INV} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      return [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $port_net
  }
  lassign [dict get $new drivers $net] inst pin
  set database_inst [$block findInst $inst]
  if { $database_inst eq "NULL" } { error "no cell $inst in the database for net $net" }
  return [[$database_inst findITerm $pin] getNet]
}

proc new_net { name } {
  global block created_nets prefix
  set net [odb::dbNet_create $block $prefix[string map {\\ {} [ _ ] _} $name]]
  dict set created_nets $name $net
  return $net
}

# New registers as scan flops, with their outputs' nets made first so that cones can reach them
set new_flops {}
foreach inst $new_cells {
  set master [dict get $new masters $inst]
  set twin [scan_twin_name $master]
  if { $twin eq "" } { error "new cell $inst is a $master, not a flip-flop with a scan twin" }
  set flop [odb::dbInst_create $block [$db findMaster $twin] $inst]
  lappend new_flops $flop
  foreach { pin net } [dict get $new pins $inst] {
    if { $pin eq "QN" } { [$flop findITerm QN] connect [new_net $net] }
  }
}

# Cones of the changed endpoints, copied cell by cell under new names
set cone {}
dict for { endpoint net } $changed {
  lappend cone {*}[cone_cells $new $net]
}
set cone [lsort -unique $cone]
foreach inst $cone {
  foreach { pin net } [dict get $new pins $inst] {
    if { [dict exists $new drivers $net] && [lindex [dict get $new drivers $net] 0] eq $inst } { new_net $net }
  }
}
set copies {}
foreach inst $cone {
  set copy [odb::dbInst_create $block [$db findMaster [dict get $new masters $inst]] $prefix[string map {\\ {} [ _ ] _} $inst]]
  lappend copies $copy
  foreach { pin net } [dict get $new pins $inst] {
    [$copy findITerm $pin] connect [database_net $net]
  }
}
puts "Cone cells copied: [llength $copies]"

# Changed endpoints take their new nets; the nets they leave may die below
set left_nets {}
dict for { endpoint net } $changed {
  lassign [split $endpoint /] inst pin
  set iterm [[$block findInst $inst] findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    lappend left_nets [$iterm getNet]
    $iterm disconnect
  }
  # clock, scan input and scan enable of a new flop come from its neighbour below
  if { [lsearch -exact $new_cells $inst] >= 0 && $pin in { CLK SI SE } } { continue }
  $iterm connect [database_net $net]
}

# ---------------------------------------------------------------------------------------------------------------
# Clock and scan of the new flops
# ---------------------------------------------------------------------------------------------------------------

# The neighbour of a new flop is the first register that its output reaches in the new netlist on the same clock;
# the new flop takes the neighbour's clock leaf and scan enable, and its place in the scan chain just after it.
proc chain_neighbour { inst } {
  global new block
  set clock [dict get [dict get $new pins $inst] CLK]
  set output [dict get [dict get $new pins $inst] QN]
  foreach { endpoint net } [endpoints $new] {
    lassign [split $endpoint /] load pin
    if { $load eq $inst || $pin ne "D" || ![dict exists $new pins $load CLK] } { continue }
    if { [dict get $new pins $load CLK] ne $clock } { continue }
    set database_load [$block findInst $load]
    if { $database_load eq "NULL" || ![is_scan_flop $database_load] } { continue }
    foreach cell [cone_cells $new $net] {
      foreach { input input_net } [dict get $new pins $cell] {
        if { $input_net eq $output } { return $database_load }
      }
    }
    if { $net eq $output } { return $database_load }
  }
  error "no scan flop on the clock of $inst loads it"
}

set chain_file [open $::env(MOONBOW_ECO_CHAINS)]
set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
foreach flop $new_flops {
  set neighbour [chain_neighbour [$flop getName]]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

  # Into the chain between the neighbour and the cell after it
  set neighbour_name [string map {\\ {}} [$neighbour getName]]
  set line [lsearch -regexp $chain_lines "^\\d+ [string map {[ \\[ ] \\] $ \\$ . \\.} $neighbour_name] "]
  set next_name [lindex [lindex $chain_lines [expr { $line + 1 }]] 1]
  if { [regexp {^chain} $next_name] || $next_name eq "" } { error "$neighbour_name ends its chain" }
  set next [$block findInst [db_name $next_name]]
  set next_input [$next findITerm [expr { [is_scan_flop $next] ? "SI" : "D" }]]
  set chain_net [$next_input getNet]
  $next_input disconnect
  [$flop findITerm SI] connect $chain_net
  $next_input connect [[$flop findITerm QN] getNet]
  set chain_lines [linsert $chain_lines [expr { $line + 1 }] \
    "0 [string map {\\ {}} [$flop getName]] flop [lindex [lindex $chain_lines $line] 3] 1"]
  puts "New flop [$flop getName]: clock and scan enable of $neighbour_name, chain input from [$chain_net getName]"

  # Placed beside its neighbour; the placer legalizes it
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
}

# Chain file with the new flops, positions and lengths counted again
set chain_file [open $target.scan_chains.txt w]
set chain_text {}
set header ""
set cells {}
foreach line [concat $chain_lines [list "chain end"]] {
  if { [regexp {^#} $line] } {
    puts $chain_file $line
  } elseif { [regexp {^chain} $line] } {
    if { $header ne "" } {
      puts $chain_file [join [lreplace $header end end [llength [lsearch -all -index 2 $cells flop]]]]
      set position 0
      foreach cell $cells { puts $chain_file [join [lreplace $cell 0 0 [incr position]]] }
    }
    set header $line
    set cells {}
  } else {
    lappend cells $line
  }
}
close $chain_file

# ---------------------------------------------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------------------------------------------

# Combinational cells, buffers and hold cells whose outputs reach no pin or port any more, repeated until none
set removed {}
set nets $left_nets
while { [llength $nets] } {
  set nets [lassign $nets net]
  if { [$net getBTerms] ne "" } { continue }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm } else { incr loads }
  }
  if { $loads } { continue }
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [is_boundary_master [[$inst getMaster] getName]] } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend nets [$iterm getNet] }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "Cells removed as dead: [llength $removed]"
foreach cell $removed { puts "  $cell" }

# Copies start at the middle of the pins that they connect; the placer legalizes them.
foreach copy $copies {
  set xs {}
  set ys {}
  foreach iterm [$copy getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst eq $copy || ![$inst isPlaced] } { continue }
      lassign [$other getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { ![llength $xs] } { error "copy [$copy getName] connects to no placed cell" }
  $copy setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $copy setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------------------------------------------
# Placement and routing of the change
# ---------------------------------------------------------------------------------------------------------------

set result [eco_edits_place_route]
puts "Placed and routed: $result"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $target.odb

# Record of the change for the run
set record [open $target.changes.txt w]
puts $record "# functional ECO: cells added, removed and moved against the routed database"
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^FILLER|^TAP} $name] } { continue }
  if { ![dict exists $before $name] } {
    puts $record "added $name [[$inst getMaster] getName] [$inst getLocation]"
    continue
  }
  lassign [dict get $before $name] master location
  if { $master ne [[$inst getMaster] getName] } { puts $record "resized $name $master [[$inst getMaster] getName]" }
  if { $location ne [$inst getLocation] } {
    incr moved
    puts $record "moved $name $location [$inst getLocation]"
  }
}
foreach cell $removed { puts $record "removed [join $cell]" }
close $record

# Timing of the patched database, and its parasitics for the repair rounds
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $target.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $target.spef
}
report_slack_by_clock "func mode, after the functional ECO"
