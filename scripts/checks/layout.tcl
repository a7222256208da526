# Layout, timing views and verdict lines shared by the checks in this folder

set failures 0
proc verdict { check ok detail } {
  puts [format "%-4s %-24s %s" [expr { $ok ? "PASS" : "FAIL" }] $check $detail]
  if { !$ok } { incr ::failures }
}

proc finish { name } {
  if { $::failures } {
    puts "$name FAILED: $::failures"
    exit 1
  }
  puts "$name PASSED"
  exit 0
}

proc need_file { variable } {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    puts "FAIL missing input: $variable = [expr { [info exists ::env($variable)] ? $::env($variable) : {(unset)} }]"
    exit 1
  }
  return $::env($variable)
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# Cells that only take room (taps, end caps, fill and decap) are no standard cells here.
proc is_standard_cell { master } {
  return [expr { ![$master isBlock] && [$master getType] ni { CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST } }]
}

# Cells and macros over the core, taps, end caps and fill aside
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [is_standard_cell $master] } { set area [expr { $area + [master_area $master] }] }
  }
  return [list [expr { $area / $core_area }] [um [$core dx]] [um [$core dy]]]
}

# Liberty of one corner, the LEFs and the DEF
proc read_layout {} {
  foreach lib $::env(CHECK_LIB_FILES) {
    if { ![file readable $lib] } { puts "FAIL missing Liberty $lib"; exit 1 }
    read_liberty $lib
  }
  foreach lef $::env(CHECK_LEF_FILES) {
    if { ![file readable $lef] } { puts "FAIL missing LEF $lef"; exit 1 }
    read_lef $lef
  }
  read_def [need_file CHECK_DEF]

  # Every cell with signal pins needs a timing view, or its paths would go untimed without a word.
  set unviewed {}
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [dict exists $seen $name] } { continue }
    dict set seen $name 1
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } { set signal 1 }
    }
    if { $signal && ![llength [get_lib_cells -quiet */$name]] } { lappend unviewed $name }
  }
  if { [llength $unviewed] } {
    puts "FAIL no Liberty for [llength $unviewed] cells: [lrange $unviewed 0 4]"
    exit 1
  }
}

set clock_ports { clk_core clk_fab clk_smp clk_ring }

# Extracted parasitics where a SPEF is given, else estimates from placement
proc read_parasitics {} {
  if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
    read_spef [need_file CHECK_SPEF]
    return "parasitics from [file tail $::env(CHECK_SPEF)]"
  }
  source [need_file CHECK_RC_TCL]
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}

proc is_clock_buffer { master_name } {
  return [regexp {^(BUF|INV|CKINV|HB)[^_]*_ASAP7} $master_name]
}

# Clock networks from each clock port through buffers, inverters and clock gates to their sinks. For every port
# the result holds the sink count, the sinks that no buffer or inverter separates from the port, and the tree's
# buffers and gates.
proc clock_networks { ports } {
  set block [ord::get_db_block]
  set result [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      dict set result $port [dict create sinks 0 unbuffered 0 buffers 0 gates 0]
      continue
    }
    set sinks 0
    set unbuffered 0
    set buffers [dict create]
    set gates 0
    set visited [dict create]
    set queue [list [list [$bterm getNet] 0]]
    while { [llength $queue] } {
      set queue [lassign $queue entry]
      lassign $entry net depth
      if { [dict exists $visited [$net getId]] } { continue }
      dict set visited [$net getId] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if { [regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] eq "CLK" } {
          incr gates
          lappend queue [list [[$inst findITerm GCLK] getNet] $depth]
        } elseif { [is_clock_buffer $master_name] } {
          dict set buffers [$inst getId] 1
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend queue [list [$output getNet] [expr { $depth + 1 }]]
            }
          }
        } else {
          incr sinks
          if { $depth == 0 } { incr unbuffered }
        }
      }
    }
    dict set result $port [dict create sinks $sinks unbuffered $unbuffered buffers [dict size $buffers] gates $gates]
  }
  return $result
}

# A tree is built when a buffer or inverter stands between the port and every sink of every clock.
proc tree_built { networks } {
  dict for { port network } $networks {
    if { [dict get $network sinks] == 0 || [dict get $network unbuffered] > 0 } { return 0 }
  }
  return 1
}

# Chain file: chain index, then position, instance, kind, clock and polarity of each cell
proc read_chain_file { path } {
  set chains [dict create]
  set chain ""
  set in [open $path]
  set number 0
  while { [gets $in line] >= 0 } {
    incr number
    if { [regexp {^\s*(#|$)} $line] } { continue }
    if { [regexp {^chain (\d+) (\S+) (\S+) flops (\d+)$} $line -> chain scan_in scan_out flops] } {
      dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out cells {}]
    } elseif { $chain ne "" && [regexp {^(\d+) (\S+) (flop|lockup) (\S+) ([01])$} $line -> position name kind clock inverts] } {
      dict with chains $chain { lappend cells [list $position $name $kind $clock] }
    } else {
      close $in
      puts "FAIL unparsed line $number of $path: $line"
      exit 1
    }
  }
  close $in
  return $chains
}

# Constraints and parasitics, with the clocks propagated once a tree exists. The SDC's port budgets then count from
# the mean clock arrival, which needs the tree's parasitics before the SDC is read; they are read again after it,
# because set_load changes the loads. A case of tests/cases/checks damages the design or its timing in between.
proc read_timing {} {
  set built [tree_built [clock_networks $::clock_ports]]
  if { $built } {
    set ::clock_tree_built 1
    read_parasitics
  }
  read_sdc [need_file CHECK_SDC]
  if { $built } { set_propagated_clock [all_clocks] }
  uplevel #0 {
    if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne "" } { source $::env(CHECK_CASE) }
  }
  set parasitics [read_parasitics]
  return "$parasitics, [expr { $built ? {propagated clocks} : {ideal clocks, no tree yet} }]"
}
