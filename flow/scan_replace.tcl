# Scan flops: every functional flop becomes its SDFH twin, with SE on scan_en and SI left for the stitching
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if { $scan_en eq "NULL" } { utl::error FLW 921 "no scan_en port" }
set scan_en_net [$scan_en getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# Reset synchronizers stay out of the chains.
set excluded [dict create]
foreach inst [reset_sync_flops $block] { dict set excluded [$inst getName] 1 }

# The flow's scan_replace fails on this kit, so the swap is done on the database. The twin has two more pins,
# which swapMaster refuses, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin_name [[$inst getMaster] getName]]
  if { $twin eq "" || [dict exists $excluded [$inst getName]] } { continue }
  set twin_master [$db findMaster $twin]
  if { $twin_master eq "NULL" } { utl::error FLW 922 "no master $twin" }

  set name [$inst getName]
  set nets {}
  foreach pin { D CLK QN } { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin_master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en_net
  incr swapped
}

# Clock gates open in shift: their SE pins belong on scan_en too.
set gates_moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^ICGx} [[$inst getMaster] getName]] } { continue }
  set se [$inst findITerm SE]
  if { [$se getNet] eq "NULL" || [[$se getNet] getId] != [$scan_en_net getId] } {
    $se disconnect
    $se connect $scan_en_net
    incr gates_moved
  }
}

utl::info FLW 923 "scan flops: $swapped swapped, [dict size $excluded] reset synchronizer flops kept, $gates_moved clock gate SE pins moved to scan_en"

# The exceptions on the rebuilt flops' pins went with the old instances: read the constraints again.
read_sdc $::env(MOONBOW_SDC)
