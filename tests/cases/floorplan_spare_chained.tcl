# check_floorplan placed -- a spare flop of the chain's clock spliced into chain 3 ahead of its first flop
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
while { ![info exists first_si] } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { [[$iterm getMTerm] getName] eq "SI" } { set first_si $iterm; break }
    if { [is_buffer_or_inverter [$iterm getInst]] } { set net [[output_iterm [$iterm getInst]] getNet]; break }
  }
}
set clock [clock_root [[$first_si getInst] findITerm CLK]]
foreach inst [$block getInsts] {
  if { [is_spare $inst] && [is_scan_flop $inst] && [clock_root [$inst findITerm CLK]] eq $clock } { set spare $inst; break }
}
# The island's tie net is dont_touch, as an ECO finds it.
[[$spare findITerm SI] getNet] setDoNotTouch 0
set spliced [odb::dbNet_create $block case_spare_spliced]
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $net
[$spare findITerm QN] connect $spliced
$first_si disconnect
$first_si connect $spliced
