# Clock tree set-up: clock wire values and SRAM clock pins off the tree

# The trees are routed on M5 and above, where a clock wire has 19 ohm/um against the platform's 51 estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their registers. Their
# clock pins come off here, and cts_finish.tcl hangs them on SRAM trees of their own. An SRAM behind a clock gate
# of its own (the only load of the gate's output) keeps its pin on the gate, and the gate's clock pin comes off in
# its place: {instance clock-pin net gate}, the gate empty where there is none.
set ::sram_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]] } { continue }
    set gate ""
    foreach candidate [$net getITerms] {
      set driver [$candidate getInst]
      if { [$candidate isOutputSignal] && [regexp {^ICG} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2 } {
        set gate $driver
      }
    }
    if { $gate eq "" } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] ""]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$gate_clock getNet] getName] \
      [$gate getName]]
    $gate_clock disconnect
    incr gated
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets, $gated of them by their clock gates"
