# Share of each layer's tracks that global routing leaves to detailed routing
# Over the north SRAMs, whose obstructions reach M4, M6 is the only horizontal layer and carries every net that
# crosses them. It has no cell pins to reach there, so it keeps back less than the layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Clocks on routed wires
# The tree step estimates the SRAM trees' long spine wires about 30 ps slower than they route. A first global
# route gives their real layers, and the insertion delay and the SRAM clock pins are set again on its parasitics
# before the flow routes and repairs for good. Detailed routing moves them again, so the routed stage sets them
# once more and stops there on a miss.
source $::env(MOONBOW_ROOT)/flow/clock_lib.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_sram_clocks "on the first global route"
foreach { clock aims } $::env(MOONBOW_INSERTION_AIMS) {
  lassign [tune_insertion $clock $aims {slow 0.0 fast 0.0} {estimate_parasitics -global_routing}] stages errors
  check_insertion $clock $errors $::env(MOONBOW_INSERTION_TOLERANCE) 0
}
# Gated and free branches balanced again on the global routes, where the corner's register spread is judged
if { $::env(MOONBOW_BALANCE_ON_GLOBAL_ROUTE) } {
  foreach clock $::env(MOONBOW_BALANCED_CLOCKS) {
    lassign [balance_clock_units $clock $::env(MOONBOW_CLOCK_BALANCE_TOLERANCE) $::env(MOONBOW_CLOCK_BALANCE_SLEW) \
      {estimate_parasitics -global_routing}] sized delayed aims
    utl::info FLW 963 [format "%s: %d gates and buffers sized, %d delayed on the global route, against means of %.1f / %.1f ps at SS / FF" \
      $clock $sized $delayed {*}$aims]
  }
}
set results [tune_sram_clocks { clk_core clk_fab } $::env(MOONBOW_SRAM_CLOCK_LEAD) $::env(MOONBOW_CLOCK_SKEW_LIMIT) \
  $::env(MOONBOW_SRAM_CLOCK_TOLERANCE) { estimate_parasitics -global_routing }]
check_sram_clocks $results $::env(MOONBOW_SRAM_CLOCK_TOLERANCE) 0
report_tree "on the first global route"
report_sram_tree "on the first global route"

# Power recovery
# Cells on paths with slack to spare take smaller sizes, or another threshold voltage where that draws less, on the
# first global route's wires. The repair on the flow's own global route that follows takes back any miss, as the
# routed repair does for the routes.
estimate_parasitics -global_routing
report_cells "before power recovery"
repair_timing -recover_power 100 -verbose
report_cells "after power recovery"
detailed_placement
report_sram_clocks "after setting them again"
