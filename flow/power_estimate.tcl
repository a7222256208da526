# Idle logic power of a saved stage at TT, to compare two layouts of one stage

# Idle: every clock gate is closed and no data toggles. The clocks run on the free tree from each port down to the
# gates' CLK pins and the registers there; below a gate's GCLK nothing toggles.
proc fail { message } {
  puts "FAIL power estimate: $message"
  exit 1
}

proc milliwatts { watts } {
  return [format %.4f [expr { 1000.0 * $watts }]]
}

# Clock network role of a cell that a clock net reaches at iterm
proc sink_kind { inst iterm } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [regexp {^ICG} $name] } {
    return gate
  }
  set outputs 0
  foreach other [$inst getITerms] {
    incr outputs [$other isOutputSignal]
  }
  if { [regexp {^(BUF|INV|HB)} $name] && $outputs == 1 } {
    return buffer
  }
  if { [[$iterm getMTerm] getName] eq "CLK" } {
    return register
  }
  return other
}

# Inputs
foreach name { POWER_ESTIMATE_ODB POWER_ESTIMATE_OUT PLATFORM_DIR } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set odb $::env(POWER_ESTIMATE_ODB)
set out $::env(POWER_ESTIMATE_OUT)
set spef ""
if { [info exists ::env(POWER_ESTIMATE_SPEF)] } {
  set spef $::env(POWER_ESTIMATE_SPEF)
}
set period_ns 0.832
if { [info exists ::env(POWER_ESTIMATE_PERIOD_NS)] && $::env(POWER_ESTIMATE_PERIOD_NS) ne "" } {
  set period_ns $::env(POWER_ESTIMATE_PERIOD_NS)
}
if { ![string is double -strict $period_ns] || $period_ns <= 0 } {
  fail "POWER_ESTIMATE_PERIOD_NS is no period: $period_ns"
}
set root [file dirname [file dirname [file normalize [info script]]]]
if { [info exists ::env(MOONBOW_ROOT)] && $::env(MOONBOW_ROOT) ne "" } {
  set root $::env(MOONBOW_ROOT)
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set sdc $root/constraints/moonbow_slr_func.sdc
set clocks { clk_core clk_fab clk_smp clk_ring }

# Typical Liberty, LVT ahead of SLVT, macros last
set libs {}
foreach vt { LVT SLVT } {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach name { fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 } {
  lappend libs $lib_dir/$name.lib
}
set files [concat $libs [list $odb $sdc $platform/setRC.tcl]]
if { $spef ne "" } {
  lappend files $spef
}
foreach file $files {
  if { ![file exists $file] } {
    fail "no file $file"
  }
}

# Design
suppress_message STA 1212
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    fail "read_liberty $lib: $message"
  }
}
if { [catch { read_db $odb } message] } {
  fail "read_db $odb: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "no block in $odb"
}

# Functional constraints, clk_core at the chosen period
set ::env(SIGNOFF_MODE) func
set ::env(MOONBOW_CORE_PERIOD) [expr { 1000.0 * $period_ns }]
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  fail "read_sdc $sdc: $message"
}
foreach clock $clocks {
  set sources {}
  foreach found [get_clocks -quiet $clock] {
    lappend sources {*}[lmap source [get_property $found sources] { get_full_name $source }]
  }
  if { $clock ni $sources || [$block findBTerm $clock] eq "NULL" } {
    fail "no clock $clock at its port"
  }
}
set core_ps [get_property [get_clocks clk_core] period]
set fab_ps [get_property [get_clocks clk_fab] period]
if { abs($core_ps - 1000.0 * $period_ns) > 0.01 || abs($fab_ps - 2.0 * $core_ps) > 0.01 } {
  fail "clk_core runs at $core_ps ps and clk_fab at $fab_ps ps, not at [expr { 1000.0 * $period_ns }] ps and twice it"
}
set_propagated_clock [all_clocks]

# Parasitics
set guided 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] } {
    set guided 1
    break
  }
}
if { $spef ne "" } {
  set parasitics spef
  set command [list read_spef $spef]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set parasitics [expr { $guided ? "global_routing" : "placement" }]
  set command [list estimate_parasitics -$parasitics]
}
if { [catch $command message] } {
  fail "$command: $message"
}
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated} $annotation - bare
regexp {Found (\d+) partially} $annotation - partial
puts "Parasitics: $command; none on $bare drivers (unloaded outputs), in part on $partial"
if { $spef ne "" && $partial } {
  fail "the SPEF does not fit the layout: $partial drivers have parasitics in part"
}

# Clock network, walked from each port
# Classes: tree_above (buffers of the free tree), gates, tree_below (buffers behind a gate), registers_free,
# registers_gated, other (any other cell that a clock reaches; the walk ends there). Macros end it too.
set class {}
set clock_of {}
set nested {}
set free_iterms {}
set quiet_iterms {}
set enable_iterms {}
set visited {}
foreach clock $clocks {
  set queue [list [list [[$block findBTerm $clock] getNet] free]]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net domain
    if { $net eq "NULL" || [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if { $domain eq "free" } {
        lappend free_iterms $iterm
      } else {
        lappend quiet_iterms $iterm
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set kind [sink_kind $inst $iterm]
      if { $kind eq "macro" } {
        continue
      }
      if { [dict exists $class $name] } {
        puts "Note: $name is reached by [dict get $clock_of $name] and $clock"
        continue
      }
      dict set clock_of $name $clock
      switch $kind {
        gate {
          dict set class $name gates
          if { $domain eq "gated" } {
            dict set nested $name 1
          }
          lappend enable_iterms [$inst findITerm ENA]
          lappend queue [list [[$inst findITerm GCLK] getNet] gated]
        }
        buffer {
          dict set class $name [expr { $domain eq "free" ? "tree_above" : "tree_below" }]
          foreach other [$inst getITerms] {
            if { [$other isOutputSignal] } {
              lappend queue [list [$other getNet] $domain]
            }
          }
        }
        register {
          dict set class $name [expr { $domain eq "free" ? "registers_free" : "registers_gated" }]
        }
        default {
          dict set class $name other
          puts "Note: $clock reaches [[$inst getMaster] getName] $name at [[$iterm getMTerm] getName]"
        }
      }
    }
  }
}

# Idle activity
# No -global setting: it would hide the pins' own settings, and every pin of the clock network, below the gates too,
# would keep its clock's rate. The inputs' 0 reaches all data pins, and each pin below a gate gets a 0 of its own,
# since the timer would carry the clock through a gate by its enable's activity. Inputs held low leave the registers
# at their reset values; a duty of 0 or 1 also keeps leakage whole, where 0.5 would halve the part that depends on
# the state (the timer takes a cell's pins as independent).
set_power_activity -input -activity 0 -duty 0
set quiet_pins [lsort -unique [lmap iterm $quiet_iterms { sta::db_to_sta_pin $iterm }]]
set enable_pins [lmap iterm $enable_iterms { sta::db_to_sta_pin $iterm }]
set gate_count [llength $enable_pins]
if { $gate_count } {
  set_power_activity -pins [concat $quiet_pins $enable_pins] -activity 0 -duty 0
}

# Activity check
set free_pins {}
foreach iterm $free_iterms {
  dict set free_pins [sta::db_to_sta_pin $iterm] 1
}
if { $gate_count && ![llength $quiet_pins] } {
  fail "no activity set below the $gate_count clock gates"
}
foreach pin [concat $quiet_pins $enable_pins] {
  set activity [get_property $pin activity]
  if { [lindex $activity 2] ne "user" || [lindex $activity 0] != 0 } {
    fail "[get_full_name $pin] has the activity $activity, not the 0 set on it"
  }
}
set toggling {}
foreach pin [get_pins -hierarchical *] {
  set activity [get_property $pin activity]
  if { [lindex $activity 0] > 0 && ([lindex $activity 2] ne "clock" || ![dict exists $free_pins $pin]) } {
    lappend toggling "[get_full_name $pin] ($activity)"
  }
}
if { [llength $toggling] } {
  fail "[llength $toggling] pins off the free clock trees toggle, such as [join [lrange $toggling 0 2] {, }]"
}
puts "Activity: 0 at the inputs, 0 on $gate_count gate enables and on [llength $quiet_pins] pins below the gates"

# Power by group
report_power
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
set total [lindex $power 3]
set sequential [lindex $power 7]
set combinational [lindex $power 11]
set clock_network [lindex $power 15]
set macro [lindex $power 19]
set summary {}
foreach { name watts } [list total $total clock_network $clock_network register $sequential \
  combinational $combinational macro $macro logic [expr { $total - $macro }]] {
  dict set summary ${name}_mw [milliwatts $watts]
}

# Clock network by class and clock
set classes { tree_above gates tree_below registers_free registers_gated other }
set sums {}
set counts {}
set parts { spare_registers "spare registers" nested_gates "gates behind a gate" }
foreach clock [concat $clocks all] {
  foreach kind [concat $classes [dict keys $parts]] {
    dict set sums $clock/$kind 0.0
    dict set counts $clock/$kind 0
  }
}
dict for { name kind } $class {
  set watts [lindex [sta::instance_power [sta::db_to_sta_inst [$block findInst $name]] $scene] 3]
  set keys [list [dict get $clock_of $name]/$kind all/$kind]
  if { $kind eq "registers_free" && [string match spare_* $name] } {
    lappend keys all/spare_registers
  }
  if { [dict exists $nested $name] } {
    lappend keys all/nested_gates
  }
  foreach key $keys {
    dict incr counts $key
    dict set sums $key [expr { [dict get $sums $key] + $watts }]
  }
}

# Report
puts ""
puts "Idle power, $parasitics parasitics, clk_core $period_ns ns, TT (mW):"
foreach name { total clock_network register combinational macro logic } {
  puts [format "  %-16s %9s" $name [dict get $summary ${name}_mw]]
}
puts ""
puts [format "  %-10s %-16s %7s %9s" clock class cells mW]
foreach clock [concat $clocks all] {
  foreach kind $classes {
    set key $clock/$kind
    if { $kind eq "other" && ![dict get $counts $key] } {
      continue
    }
    puts [format "  %-10s %-16s %7d %9s" $clock $kind [dict get $counts $key] [milliwatts [dict get $sums $key]]]
    dict set summary $clock.${kind}_cells [dict get $counts $key]
    dict set summary $clock.${kind}_mw [milliwatts [dict get $sums $key]]
  }
}
puts "  of which:"
dict for { kind label } $parts {
  puts [format "  %-27s %7d %9s" $label [dict get $counts all/$kind] [milliwatts [dict get $sums all/$kind]]]
  dict set summary all.${kind}_cells [dict get $counts all/$kind]
  dict set summary all.${kind}_mw [milliwatts [dict get $sums all/$kind]]
}

# Summary
file mkdir [file dirname $out]
set file [open $out w]
puts $file "name\tvalue"
puts $file "odb\t$odb"
puts $file "parasitics\t$parasitics"
puts $file "clk_core_period_ns\t$period_ns"
dict for { name value } $summary {
  puts $file "$name\t$value"
}
close $file
puts "Summary: $out"
