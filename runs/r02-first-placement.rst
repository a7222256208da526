r02: first placement with scan
==============================

Synthesis, floorplan, scan swap, global placement, stitching of 16 chains,
and placement repair, on eight threads in 62 s with the checks and the
equivalence proof. Core 390.6 x 86.4 um at 52.1% utilization, 48,320
instances (43,172 logic cells, 5,065 taps, 15 macros), 7,589 scan flops, 99
clock gates, 26 lockup latches.

Setup at the slow corner with 5% OCV, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core
     - clk_fab
     - clk_smp
     - clk_ring
   * - global placement and stitching
     - +7.6
     - +278.0
     - +478.5
     - +524.3
   * - slew and load repair
     - +36.2
     - +278.0
     - +435.9
     - +582.5
   * - setup repair
     - +47.0
     - +317.1
     - +511.6
     - +358.3

TNS is 0 on every clock. The worst clk_core paths end in a lane's product
register (``cos_magnitude`` to ``product_i``, +47.0 ps) and in a CORDIC
stage (``x_q[12]`` to ``y_q[13]``, +47.8 ps). Both are single pipeline
stages of the datapath with no exception, so no RTL change was needed for
the placement target (clk_core WNS no worse than -50 ps).

The floorplan and scan checks pass: utilization 52.1% (52 +- 2), aspect
4.52, no keep-out intrusion within 1 um, 15 macros with their pin edges on
5 um channels, 611 pins on their edges, signals on M2 to M7, power straps on
M8 and M9 with block pins on M9, 16 chains of 474 to 475 flops, SLVT 16.6%
of logic cells, every clock gate's SE pin on ``scan_en``.

Not run here: the clock trees, hold, routing, parasitics and the full
sign-off.
