# Macro placement: two rows along the long edges, ordered by data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# The SRAM pins sit on one side of each macro, west in R0 and east in MY. Every pin side faces a channel, and
# sides without pins stand a small gap apart (microns).
set channel 7.0
set gap 2.0

# Macros of one master under one unit, ordered by the indexes in their names (bank, part, half)
proc find_macros_of { master_name path_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } { continue }
    if { ![regexp $path_pattern [$inst getName]] } { continue }
    set key [lmap index [regexp -all -inline {\d+} [$inst getName]] { format %06d $index }]
    lappend found [list [join $key .] $inst]
  }
  if { ![llength $found] } { utl::error FLW 901 "no $master_name macro matches $path_pattern" }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

proc macro_width { inst } { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc macro_height { inst } { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

# place_macro snaps the location to the macro's pin grid, which can put a macro flush with the north core edge a few
# nanometres beyond it (the corner outline's core top, 131.22 um, is off that grid): such a macro steps down a
# track (48 nm) at a time
proc put_macro { inst x y orientation } {
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  for { set step 0 } { $step < 4 } { incr step } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr { $y - 0.048 * $step }]] -orientation $orientation
    if { [[$inst getBBox] yMax] <= $core_top } { break }
  }
  if { [[$inst getBBox] yMax] > $core_top } { utl::error FLW 904 "[$inst getName] reaches beyond the north core edge" }
  $inst setPlacementStatus FIRM
}

set fifo_ram      [find_macros_of fakeregfile_64x64 {^u_re_fifo\.}]
set estimate_rams [find_macros_of fakeram_256x64 {^u_est_buffer\.}]
set profile_ram   [find_macros_of fakeram7_256x32 {^u_delay_profile\.}]
set state_rams    [find_macros_of fakeram7_64x256 {^u_peer_context\.}]
set param_ram     [find_macros_of fakeram7_128x64 {^u_peer_context\.}]
set result_rams   [find_macros_of fakeram_256x64 {^u_result_queue\.}]

if { [llength $estimate_rams] != 8 || [llength $state_rams] != 2 || [llength $result_rams] != 2 } {
  utl::error FLW 902 "expected 8 estimate, 2 state and 2 result SRAMs"
}

# South row, from the west corner: FIFO register file (pins east), four mirrored estimate pairs around their
# channels, then the profile SRAM (pins west) at the east end.
set x $core_x0
set y $core_y0
put_macro $fifo_ram $x $y MY
set x [expr { $x + [macro_width $fifo_ram] + $channel }]
foreach { left right } $estimate_rams {
  put_macro $left $x $y MY
  set x [expr { $x + [macro_width $left] + $channel }]
  put_macro $right $x $y R0
  set x [expr { $x + [macro_width $right] + $gap }]
}
set x [expr { $x - $gap + $channel }]
put_macro $profile_ram $x $y R0
set south_row_end [expr { $x + [macro_width $profile_ram] }]

# North row, flush with the east corner and built westwards: the result-queue pair around its channel, then the
# two state SRAMs and the parameter SRAM, each with its own channel on its west side.
set x $core_x1
lassign $result_rams west_half east_half
set x [expr { $x - [macro_width $east_half] }]
put_macro $east_half $x [expr { $core_y1 - [macro_height $east_half] }] R0
set x [expr { $x - $channel - [macro_width $west_half] }]
put_macro $west_half $x [expr { $core_y1 - [macro_height $west_half] }] MY
foreach ram [concat [lreverse $state_rams] $param_ram] {
  set x [expr { $x - $gap - $channel - [macro_width $ram] }]
  put_macro $ram $x [expr { $core_y1 - [macro_height $ram] }] R0
}
set north_row_start [expr { $x - $channel }]

if { $south_row_end > $north_row_start + 0.5 * ($core_x1 - $core_x0) } {
  utl::warn FLW 903 "macro rows overlap by more than half the core width"
}
puts [format "Macros: south row ends at x %.1f, north row starts at x %.1f, core %.1f x %.1f" \
  $south_row_end $north_row_start [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }]]
