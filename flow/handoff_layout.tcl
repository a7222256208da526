# Abstract LEF, netlist and scan chain order of the final database
source $::env(MOONBOW_ROOT)/flow/handoff_lib.tcl
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl

set out [need_env HANDOFF_DIR]
read_db [need_file HANDOFF_ODB]
set block [ord::get_db_block]
set design [$block getName]

# Abstract: pins on their own layers, and every layer that the block uses blocked over the whole die
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Netlist without the cells that only take room (taps, fill, decap), like the flow's own netlist
set physical_only [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } { set signal 1 }
  }
  if { !$signal } { dict set physical_only [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical_only] $out/$design.v

# Scan chains, traced from each scan_in port to its scan_out port. Spare flops (prefix spare_) stand on no chain
# by rule, so the trace never meets them and the chain file leaves them out.
proc chain_loads { net } {
  set found {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets entry]
    lassign $entry current inversions
    if { $current eq "NULL" || [dict exists $seen [$current getId]] } { continue }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if { [regexp {^scan_out\[} [$bterm getName]] } { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { [is_scan_flop $inst] && $pin eq "SI" } {
        lappend found [list flop $inst $inversions]
      } elseif { [regexp {^DLL} $master] && $pin eq "D" } {
        lappend found [list lockup $inst $inversions]
      } elseif { [is_buffer_or_inverter $inst] } {
        lappend nets [list [[output_iterm $inst] getNet] [expr { $inversions + [regexp {INV} $master] }]]
      }
    }
  }
  return $found
}

# The last column counts the inversions from a cell's scan input to the next cell's: 1 for a flop, which shifts
# through QN, plus any inverter on the way. The inverters ahead of the first cell count with it.
set chain_file [open $out/$design.scan_chains.txt w]
puts $chain_file "# chain, then one line per cell from scan_in to scan_out: position, instance (netlist name), kind, clock, inverts"
set failures 0
set lengths {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if { ![regexp {^scan_in\[(\d+)\]$} $bterm -> chain] } { continue }
  set cells {}
  set net [[$block findBTerm $bterm] getNet]
  set carried 0
  set end ""
  while { 1 } {
    set found [chain_loads $net]
    if { [llength $found] != 1 } {
      set end "reaches [llength $found] cells or ports after [llength $cells] cells"
      break
    }
    lassign [lindex $found 0] kind object inversions
    if { [llength $cells] } {
      lset cells end 3 [expr { [lindex $cells end 3] + $inversions }]
    } else {
      set carried $inversions
    }
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$chain\]" } { set end "ends at [$object getName]" }
      break
    }
    if { [llength $cells] > [llength [$block getInsts]] } {
      set end "loops at [$object getName]"
      break
    }
    set own [expr { $kind eq "flop" ? 1 + $carried : $carried }]
    set carried 0
    lappend cells [list [string map {\\ {}} [$object getName]] $kind [clock_root [$object findITerm CLK]] $own]
    set net [expr { $kind eq "flop" ? [flop_output_net $object] : [[$object findITerm Q] getNet] }]
  }
  if { $end ne "" } {
    puts "FAIL chain $chain $end"
    incr failures
    continue
  }
  set flops [llength [lsearch -all -index 1 $cells flop]]
  lappend lengths $flops
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops"
  set position 0
  foreach cell $cells {
    lassign $cell name kind clock inverts
    puts $chain_file "[incr position] $name $kind $clock [expr { $inverts % 2 }]"
  }
}
close $chain_file

if { ![llength $lengths] } {
  puts "FAIL no scan_in port in $design"
  exit 1
}
if { $failures } { exit 1 }
puts "Scan chains: [llength $lengths] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts "Layout views written: $design.lef, $design.v ([dict size $physical_only] physical-only cell types left out), $design.scan_chains.txt"
