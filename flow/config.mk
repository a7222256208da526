# Moonbow-SLR layout settings for OpenROAD-flow-scripts
# MOONBOW_ROOT, SYNTH_NETLIST_FILES and DONT_USE_CELLS come from the Makefile.

export DESIGN_NAME     = moonbow_slr
export DESIGN_NICKNAME = moonbow_slr
export PLATFORM        = asap7

# Design inputs
export SDC_FILE     = $(MOONBOW_ROOT)/constraints/moonbow_slr_func.sdc
export MOONBOW_SDC  = $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Libraries: LVT first, so flops and clock buffers are LVT; slow and fast corners for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_NAMES = fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Outline: the strip of releases 1.0 to 1.4, or the corner slot of the next modem. Its settings file gives the
# footprint (outline, rows and pins) and what the scripts take from the outline.
export MOONBOW_OUTLINE ?= strip
include $(MOONBOW_ROOT)/flow/outline_$(MOONBOW_OUTLINE).mk

# Floorplan: the utilization window of the specification, whose top is the speed grade's budget for retiming
export MOONBOW_UTILIZATION_WINDOW = 0.50 0.55
export PRE_FLOORPLAN_TCL    = $(MOONBOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(MOONBOW_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(MOONBOW_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(MOONBOW_ROOT)/flow/pin_place.tcl
export PDN_TCL              = $(MOONBOW_ROOT)/flow/pdn.tcl

# Keep-out around macros: rows are cut this far from each macro edge
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# The same keep-out for the spare cells, under a name that the placement steps keep
export MOONBOW_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# Routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan: 16 chains stitched by location after global placement. Spare cells follow the stitch, 1.5% of the
# standard-cell area in islands over every unit (specification, Floorplan, Spare cells).
export MOONBOW_SCAN_CHAINS = 16
# Clocks timed together, between which a path is no crossing (the sign-off configuration's related_clocks)
export MOONBOW_RELATED_CLOCKS = clk_core clk_fab
export MOONBOW_SPARE_SHARE = 0.015
export POST_GLOBAL_PLACE_TCL = $(MOONBOW_ROOT)/flow/post_global_place.tcl

# Placement
export PLACE_DENSITY     = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT   = 100
export PRE_RESIZE_TCL    = $(MOONBOW_ROOT)/flow/read_constraints.tcl
export POST_RESIZE_TCL   = $(MOONBOW_ROOT)/flow/report_clocks.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MOONBOW_ROOT)/flow/read_constraints.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(MOONBOW_ROOT)/flow/report_clocks.tcl


# Clock trees: LVT buffers on M5 wire values for the registers; the SRAM clock pins get trees of their own from
# each clock port, set 35 +/- 10 ps ahead of the registers that drive them and within the skew limit (specification,
# "Skew budget"). Sign-off holds clock pins to 60 ps of slew at the typical corner.
export PRE_CTS_TCL  = $(MOONBOW_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(MOONBOW_ROOT)/flow/cts_finish.tcl
# Leaf cluster settings of the tree builds that cts.tcl compares before the flow's own build takes one of them, and
# the gates' open shares on the workload that weigh the stages behind them (written by make gate-open-shares)
export MOONBOW_GATE_SHARES = $(MOONBOW_ROOT)/flow/gate_open_shares.tsv
export MOONBOW_CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_skew 50 -max_slew 70
export MOONBOW_CTS_CLUSTERS = {} {-sink_clustering_max_diameter 60} {-sink_clustering_max_diameter 40} \
  {-sink_clustering_max_diameter 25} \
  $(foreach size,48 40 32 24 20 16 12,{-sink_clustering_size $(size)} $(foreach span,60 40 25,\
  {-sink_clustering_size $(size) -sink_clustering_max_diameter $(span)}))
export CTS_ARGS     = $(MOONBOW_CTS_ARGS)
export MOONBOW_SRAM_CLOCK_LEAD = 35
# SRAM drivers within this span (um) share a group buffer of the SRAM tree
export MOONBOW_SRAM_GROUP_SPAN = 80
export MOONBOW_SRAM_CLOCK_TOLERANCE = 10
# A pin that stays late on its fastest branch stands while it leads its launching registers by this much: the share
# of the lead that the 5% OCV takes at FF (specification, "Skew budget")
export MOONBOW_SRAM_CLOCK_LEAD_FLOOR = 15
export MOONBOW_CLOCK_SKEW_LIMIT = 80
# Clock pin slew at SS above which a register moves to a nearer leaf: sign-off's 60 ps at TT reads about 1.15 times
# more at SS here, so 65 ps at SS keeps about 3 ps of margin at TT
export MOONBOW_CLOCK_PIN_SLEW = 65
# Gated and free branches: a clock gate or tree buffer whose registers' mean lies further than this from the clock's
# mean at SS or FF is sized again, up to a clock slew at its registers 5 ps inside the limit above; an SRAM's own
# clock gate is held to the same slew at the SRAM pin
export MOONBOW_CLOCK_BALANCE_TOLERANCE = 3
export MOONBOW_CLOCK_BALANCE_SLEW = 60

# Clocks whose trees are balanced and whose SRAM clock pins are set ahead of their registers. The outline's settings
# give the mean arrivals, if any, that the chip balances its tree against.
export MOONBOW_BALANCED_CLOCKS = clk_core clk_fab
export MOONBOW_INSERTION_TOLERANCE = 10

# Port delays follow the built tree, so the constraints are read again before repair (cts_finish.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 5


# Routing: signals on M2 to M7 (set above), clocks from M4; repair again on the global routes
export PRE_GLOBAL_ROUTE_TCL    = $(MOONBOW_ROOT)/flow/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# Final report: supply straps' resistance, and timing at each corner from the extracted wires
export PRE_FINAL_REPORT_TCL  = $(MOONBOW_ROOT)/flow/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(MOONBOW_ROOT)/flow/final_report.tcl

export SKIP_REPORT_METRICS = 1
