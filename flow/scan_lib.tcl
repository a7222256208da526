# Netlist queries for the floorplan, scan and check scripts

# The scan twin of a flip-flop master, or "" for cells that are not swapped
proc scan_twin_name { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if { [regexp {^DFFLQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x[1-4]_} [[$inst getMaster] getName]]
}

# Spare cells carry the prefix spare_. By rule their flops stand on no chain, and the chain checks, the shift
# simulation and the chain read-backs leave out that prefix and nothing else.
proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

proc is_flop { inst } {
  return [expr { [scan_twin_name [[$inst getMaster] getName]] ne "" || [is_scan_flop $inst] }]
}

proc is_buffer_or_inverter { inst } {
  return [regexp {^(BUF|INV|HB|CKINVDC)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Flip-flops whose D pin the net reaches through buffers and inverters
proc flops_fed_by { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { $current eq "NULL" } { continue }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [is_flop $inst] && [[$iterm getMTerm] getName] eq "D" } {
        lappend found $inst
      } elseif { [is_buffer_or_inverter $inst] } {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

proc flop_output_net { inst } {
  return [[$inst findITerm QN] getNet]
}

# The reset synchronizers: first stages that sample a reset pin, and the stages behind them
proc reset_sync_flops { block } {
  set flops {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^rst_[a-z]+_n$} [$bterm getName]] } { continue }
    foreach first [flops_fed_by [$bterm getNet]] {
      lappend flops $first
      foreach second [flops_fed_by [flop_output_net $first]] {
        if { [regexp {stage2_q} [$second getName]] } { lappend flops $second }
      }
    }
  }
  return [lsort -unique $flops]
}

# The clock port that drives a clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } { return [[lindex $bterms 0] getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if { $clock_input eq "NULL" } { set clock_input [$inst findITerm A] }
    if { $clock_input eq "NULL" } { return "" }
    set net [$clock_input getNet]
  }
  return ""
}

proc master_area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
