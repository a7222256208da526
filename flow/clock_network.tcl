# Clock networks by class and unit: every cell that a clock port reaches, for the power split of scripts/clock_power.py
foreach name { CLOCK_NETWORK_ODB CLOCK_NETWORK_OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL clock network: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(CLOCK_NETWORK_ODB)] } {
  puts "FAIL clock network: no database $::env(CLOCK_NETWORK_ODB)"
  exit 1
}
set ports { clk_core clk_fab clk_smp clk_ring }
if { [info exists ::env(CLOCK_NETWORK_PORTS)] && $::env(CLOCK_NETWORK_PORTS) ne "" } {
  set ports $::env(CLOCK_NETWORK_PORTS)
}

read_db $::env(CLOCK_NETWORK_ODB)
set block [ord::get_db_block]

# Master rules, by name and pins:
#   buffer: BUF*, INV*, HB* (delay), CKINV* with one signal input A and one output Y
#   gate: ICG*, clock in at CLK, gated clock out at GCLK
#   register: flops DFF*, SDF*, ASYNC_DFF*, latches DHL*, DLL* (lockup latches), clock at CLK
#   macro: a block master fakeram* or fakeregfile*, clock pins named *clk
proc master_kind { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return [expr { [regexp {^(fakeram|fakeregfile)} $name] ? "macro" : "" }]
  }
  if { [regexp {^ICG[^_]*_ASAP7} $name] } {
    return [expr { [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] ne "NULL" ? "gate" : "" }]
  }
  if { [regexp {^(BUF|INV|HB|CKINV)[^_]*_ASAP7} $name] } {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in { POWER GROUND } } { continue }
      if { [$mterm getIoType] eq "INPUT" } { incr inputs }
      if { [$mterm getIoType] eq "OUTPUT" } { incr outputs }
    }
    set single [expr { $inputs == 1 && $outputs == 1 }]
    return [expr { $single && [$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL" ? "buffer" : "" }]
  }
  if { [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)[^_]*_ASAP7} $name] } {
    return [expr { [$master findMTerm CLK] ne "NULL" ? "register" : "" }]
  }
  return ""
}

proc clock_pin { kind pin } {
  switch $kind {
    buffer { return [expr { $pin eq "A" }] }
    gate - register { return [expr { $pin eq "CLK" }] }
    macro { return [regexp {clk$} $pin] }
  }
  return 0
}

proc plain_name { inst } {
  return [string map { \\ {} } [$inst getName]]
}

# Unit by name: the first component, a correlator lane apart; spare cells and lockup latches by prefix
proc name_unit { name } {
  if { [string match spare_* $name] } { return spare }
  if { [string match scan_lockup* $name] } { return scan_lockup }
  if { [regexp {^([^.]+\.g_lane\[[0-9]+\])\.} $name -> lane] } { return $lane }
  if { [regexp {^([^.]+)\.} $name -> unit] } { return $unit }
  return top
}

proc top_unit { unit } {
  return [lindex [split $unit .] 0]
}

# Served unit of a set of sink units: the one lane or unit, else the one top unit, else shared. Spare flops and
# lockup latches, idle in functional mode, count only where nothing else is below.
proc served_unit { units } {
  set working [lsearch -all -inline -not -regexp $units {^(spare|scan_lockup)$}]
  if { ![llength $working] } { set working $units }
  set working [lsort -unique $working]
  if { ![llength $working] } { return none }
  if { [llength $working] == 1 } { return [lindex $working 0] }
  set tops [lsort -unique [lmap unit $working { top_unit $unit }]]
  if { [llength $tops] == 1 } { return [lindex $tops 0] }
  return shared
}

proc fail { message } {
  puts "FAIL clock network: $message"
  exit 1
}

# Walk from each port, breadth first: instances in the order reached, with kind, master, clocks, the gates above
# (outermost first) and the children. A macro with clock pins on two clocks is reached twice and keeps the gates of
# its first pin.
set order {}
set kinds [dict create]
set masters [dict create]
set clocks [dict create]
set above [dict create]
set children [dict create]
foreach port $ports {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } { fail "no clock port $port" }
  set root [$bterm getNet]
  if { $root eq "NULL" } { fail "clock port $port has no net" }
  set queue [list [list $root {} ""]]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net gates parent
    if { [dict exists $seen [$net getName]] } { fail "$port: net [$net getName] reached twice" }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set kind [master_kind $master]
      if { $kind eq "" } {
        fail "$port reaches [plain_name $inst] (master [$master getName], pin $pin), which no rule classifies"
      }
      if { ![clock_pin $kind $pin] } {
        fail "$port reaches [plain_name $inst] (master [$master getName]) at pin $pin, not its clock pin"
      }
      set name [plain_name $inst]
      if { [dict exists $kinds $name] } {
        if { $kind ne "macro" } { fail "$port reaches [plain_name $inst] a second time, at pin $pin" }
        if { $port ni [dict get $clocks $name] } { dict lappend clocks $name $port }
        if { $parent ne "" } { dict lappend children $parent $name }
        continue
      }
      lappend order $name
      dict set kinds $name $kind
      dict set clocks $name [list $port]
      dict set above $name $gates
      dict set masters $name [$master getName]
      if { $parent ne "" } { dict lappend children $parent $name }
      if { $kind eq "buffer" } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } { lappend queue [list $next $gates $name] }
      } elseif { $kind eq "gate" } {
        set next [[$inst findITerm GCLK] getNet]
        if { $next ne "NULL" } { lappend queue [list $next [concat $gates [list $name]] $name] }
      }
    }
  }
}

# Sinks below each buffer and gate, from the leaves up: units, and whether all of them are macros
set below [dict create]
set macros_only [dict create]
foreach name $order {
  set kind [dict get $kinds $name]
  if { $kind in { register macro } } {
    dict set below $name [list [name_unit $name]]
    dict set macros_only $name [list [expr { $kind eq "macro" }] 1]
  }
}
foreach name [lreverse $order] {
  set kind [dict get $kinds $name]
  if { $kind in { register macro } } { continue }
  set units [expr { $kind eq "gate" ? [list [name_unit $name]] : {} }]
  set only 1
  set any 0
  foreach child [expr { [dict exists $children $name] ? [dict get $children $name] : {} }] {
    set units [lsort -unique [concat $units [dict get $below $child]]]
    lassign [dict get $macros_only $child] child_only child_any
    set only [expr { $only && $child_only }]
    set any [expr { $any || $child_any }]
  }
  dict set below $name $units
  dict set macros_only $name [list $only $any]
}

# Classes:
#   tree_above: a buffer before any gate; unit the one it serves
#   tree_sram: a buffer whose sinks are all macro clock pins, through gates or not; unit the one it serves
#   gate: a clock gate; unit by name
#   tree_below: a buffer behind a gate; unit its innermost gate's
#   register_free, register_gated: a register with no gate above, or one at least; unit by name
#   sram: a macro; unit by name
# Gates above: inner_gate the nearest, outer_gate the one nearest the port, depth their count (a gate's own not
# counted)
set out [open $::env(CLOCK_NETWORK_OUT) w]
puts $out [join { instance master clock class unit inner_gate outer_gate depth } \t]
set counts [dict create]
foreach name $order {
  set kind [dict get $kinds $name]
  set gates [dict get $above $name]
  set inner [lindex $gates end]
  set outer [lindex $gates 0]
  lassign [dict get $macros_only $name] only any
  switch $kind {
    buffer {
      if { $only && $any } {
        set class tree_sram
        set unit [served_unit [dict get $below $name]]
      } elseif { [llength $gates] } {
        set class tree_below
        set unit [name_unit $inner]
      } else {
        set class tree_above
        set unit [served_unit [dict get $below $name]]
      }
    }
    gate {
      set class gate
      set unit [name_unit $name]
    }
    register {
      set class [expr { [llength $gates] ? "register_gated" : "register_free" }]
      set unit [name_unit $name]
    }
    macro {
      set class sram
      set unit [name_unit $name]
    }
  }
  set clock [join [dict get $clocks $name] ,]
  puts $out [join [list $name [dict get $masters $name] $clock $class $unit $inner $outer [llength $gates]] \t]
  dict incr counts "$clock $class"
}
close $out

# Tree cells by name that no clock reaches
set loose 0
foreach inst [$block getInsts] {
  if { [regexp {^(clkbuf|clkload|clk_)} [$inst getName]] && ![dict exists $kinds [plain_name $inst]] } { incr loose }
}

set classes { tree_above tree_sram gate tree_below register_free register_gated sram }
puts "Clock network of $::env(CLOCK_NETWORK_ODB): [llength $order] of [llength [$block getInsts]] instances, $loose\
 tree cells by name off the networks"
puts [format "%-18s %10s %9s %5s %10s %13s %14s %5s" clock tree_above tree_sram gate tree_below register_free \
  register_gated sram]
set several [lsearch -all -inline [lsort -unique [lmap clock [dict values $clocks] { join $clock , }]] *,*]
foreach clock [concat $ports $several] {
  set line [format "%-18s" $clock]
  foreach class $classes width { 10 9 5 10 13 14 5 } {
    set count [expr { [dict exists $counts "$clock $class"] ? [dict get $counts "$clock $class"] : 0 }]
    append line [format " %${width}d" $count]
  }
  puts $line
}
puts "CLOCK NETWORK WRITTEN $::env(CLOCK_NETWORK_OUT)"
