# Routed wire length of the estimate read and broadcast and of the fabric paths in a final DEF, for the floorplan's
# comparison of outlines

foreach lef $::env(LENGTH_LEF_FILES) { read_lef $lef }
read_def $::env(LENGTH_DEF)
set block [ord::get_db_block]

# Routed length of each net of a group with two pins or more, from the router's report, summed
proc report_group { title nets } {
  set names {}
  foreach net $nets {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { lappend names [$net getName] }
  }
  set names [lsort -unique $names]
  set file [file join $::env(LENGTH_DIR) lengths.csv]
  report_wire_length -net $names -detailed_route -file $file
  set handle [open $file]
  set total 0.0
  set longest 0.0
  set count 0
  foreach line [split [read $handle] "\n"] {
    if { ![regexp {^drt: \S+ ([0-9.]+) } $line -> length] } { continue }
    set total [expr { $total + $length }]
    set longest [expr { max($longest, $length) }]
    incr count
  }
  close $handle
  if { $count != [llength $names] } { utl::error FLW 971 "$title: [llength $names] nets, $count lengths reported" }
  puts [format "%-48s %5d nets %10.1f um %8.1f um longest" $title $count $total $longest]
}

# Estimate read: the estimate SRAMs' read data, from each macro to the first register
set read_nets [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match "u_est_buffer.*" [$inst getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    dict set read_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}

# Broadcast: every net that a group register of the correlator drives, with the buffers that repair put on it
proc driven_nets { net seen } {
  upvar $seen found
  if { [dict exists $found [$net getName]] } { return }
  dict set found [$net getName] $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } { continue }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { driven_nets [$output getNet] found }
    }
  }
}
set broadcast_nets [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^u_correlator\.group_est_[iq]} [$inst getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { driven_nets [$iterm getNet] broadcast_nets }
  }
}

# Fabric port: each fab_ port's net, and every net on the pins of the SRAMs that the fabric port reaches
set fabric_nets {}
foreach bterm [$block getBTerms] {
  if { [string match "fab_*" [$bterm getName]] && [$bterm getNet] ne "NULL" } { lappend fabric_nets [$bterm getNet] }
}
set fabric_sram_nets [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp {^u_(peer_context|result_queue)\.} [$inst getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } { continue }
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      dict set fabric_sram_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

report_group "estimate read, SRAM outputs" [dict values $read_nets]
report_group "estimate broadcast, group registers to lanes" [dict values $broadcast_nets]
report_group "fabric port nets" $fabric_nets
report_group "peer-state, parameter and result SRAM pins" [dict values $fabric_sram_nets]
