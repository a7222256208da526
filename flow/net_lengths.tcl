# Routed wire length of the estimate broadcast and the fabric port's nets in a final DEF, for the floorplan's
# comparison of outlines

foreach lef $::env(LENGTH_LEF_FILES) { read_lef $lef }
read_def $::env(LENGTH_DEF)
set block [ord::get_db_block]

proc wire_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } { return 0.0 }
  return [ord::dbu_to_microns [$wire getLength]]
}

proc report_group { title nets } {
  set total 0.0
  set longest 0.0
  foreach net $nets {
    set length [wire_length $net]
    set total [expr { $total + $length }]
    set longest [expr { max($longest, $length) }]
  }
  puts [format "%-44s %5d nets %10.1f um %8.1f um longest" $title [llength $nets] $total $longest]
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

# Fabric port: each fab_ port's net
set fabric_nets {}
foreach bterm [$block getBTerms] {
  if { [string match "fab_*" [$bterm getName]] && [$bterm getNet] ne "NULL" } { lappend fabric_nets [$bterm getNet] }
}

report_group "estimate read, SRAM to first register" [dict values $read_nets]
report_group "estimate broadcast, group registers to lanes" [dict values $broadcast_nets]
report_group "fabric port nets" $fabric_nets
