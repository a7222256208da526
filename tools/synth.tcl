# Synthesis of moonbow_slr with gatesyn, run as: gatesyn tools/synth.tcl
# Inputs come from the environment (tools/tools.mk sets them).

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } { error "synth.tcl: $name is not set" }
  return [string trim $::env($name)]
}

set out_dir [need SYNTH_OUT_DIR]
file mkdir $out_dir $out_dir/stages
set_thread_count [need NUM_CORES]

# Libraries: slow corner, LVT before SLVT so that flops and clock buffers take LVT, macros last
read_liberty -dont_use [need DONT_USE_CELLS] {*}[need SYNTH_LIB_FILES]
foreach lef [need SYNTH_LEF_FILES] { read_lef $lef }
source [need SET_RC_TCL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# The layout puts its own buffers on the ports.
set_port_buffer -none

# Design
set includes {}
if { [info exists ::env(SYNTH_RTL_INCLUDES)] } {
  foreach folder $::env(SYNTH_RTL_INCLUDES) { lappend includes -include $folder }
}
read_rtl -top [need DESIGN_NAME] -parameter LANES=[need LANES] -ignore_assertions {*}$includes {*}[need SYNTH_RTL_FILES]

# Registers keep their names and polarity, so that equivalence and sign-off's RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# The RTL instantiates its clock gates; none are inferred.
set_clock_gating -off

read_sdc -read_dir /opt/signoff [need SDC_FILE]

# An always-enabled gate would be removed without this.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort [need SYNTH_EFFORT] -stages $out_dir/stages

write_netlist $out_dir/moonbow_slr.v
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
