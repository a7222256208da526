# Clock tree set-up: clock wire values and SRAM clock pins off the tree

# The trees are routed on M5 and above, where a clock wire has 19 ohm/um against the platform's 51 estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their registers. Their
# clock pins come off here, and cts_finish.tcl hangs them on the register tree as early sinks.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]] } { continue }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
