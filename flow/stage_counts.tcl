# SLVT share and hold buffers at each saved stage of a layout, to trace where they come from
foreach name { STAGE_ODB } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL stage counts: $name is not set"
    exit 1
  }
}

proc master_area { master } {
  return [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
}

# A hold buffer serves an SRAM input where its output reaches a macro pin through buffers and delay cells alone
proc reaches_macro { inst } {
  set seen {}
  set work [list $inst]
  while { [llength $work] } {
    set work [lassign $work current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } { continue }
        set other [$load getInst]
        if { [[$other getMaster] isBlock] } { return 1 }
        if { [regexp {^(BUF|HB)} [[$other getMaster] getName]] && [lsearch -exact $seen $other] < 0 } {
          lappend seen $other
          lappend work $other
        }
      }
    }
  }
  return 0
}

# One database a run, since a session reads one
set odb $::env(STAGE_ODB)
if { ![file exists $odb] } {
  puts "FAIL stage counts: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set hold 0
set hold_area 0.0
set sram 0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]] } { continue }
  if { [regexp {^(TAPCELL|FILLER|DECAP|FILL)} [$master getName]] } { continue }
  incr cells
  set area [expr { $area + [master_area $master] }]
  if { [regexp {_SL$} [$master getName]] } { incr slvt }
  if { [regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} [$master getName]] } {
    incr hold
    set hold_area [expr { $hold_area + [master_area $master] }]
    if { [reaches_macro $inst] } {
      incr sram
      set sram_area [expr { $sram_area + [master_area $master] }]
    }
  }
}
puts [format "STAGE %-26s cells %6d SLVT %5d %5.2f%% hold %5d %7.2f um2 %5.2f%% SRAM inputs %5d %7.2f um2 %5.2f%%" \
  [file rootname [file tail $odb]] $cells $slvt [expr { 100.0 * $slvt / $cells }] $hold $hold_area \
  [expr { 100.0 * $hold_area / $area }] $sram $sram_area [expr { 100.0 * $sram_area / $area }]]
