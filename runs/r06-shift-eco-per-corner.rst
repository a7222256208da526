r06: shift ECO one corner at a time
===================================

The ECO's shift rounds now run in sessions of one corner each (fast, then
slow), and set the minimum input delays again once the parasitics are read,
so that hold repair counts from the reference pin's early arrival as
sign-off does (r05). The functional round keeps both corners.

::

  shift mode at fast, before the ECO:  scan_clk hold -54.7 ps, 163 ends (was -37.3 ps, 29 ends)
  Found 171 endpoints with hold violations.  Inserted 186 hold buffers.
  shift mode at slow, before the ECO:  scan_clk hold +19.8 ps
  func mode at slow fast:              no hold violations, 0 nets routed again

The whole flow, from synthesis to the ECO's GDS, takes 2 min 40 s on eight
threads; the ECO rounds and their final views 1 min 30 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - hold buffers added by the ECO
     - 55
     - 186
   * - hold buffers, all clocks
     - 4,391, 288 um2
     - 4,510, 298.8 um2 (4.2% of cell area)
   * - of which on SRAM inputs
     - 492, 36.2 um2
     - 554, 39.8 um2 (0.56%)
   * - logic cells, SLVT share
     - 47,596, 12.3%
     - 47,973, 11.2%
   * - setup WNS clk_core, hold WNS (flow, extracted)
     - +36.1, +5.3 ps
     - +33.7, +5.5 ps

Clock trees at SS after routing (register clock pins, macros aside):
clk_core 204.5 to 246.2 ps (skew 41.7 ps), clk_fab 242.4 to 255.3 ps
(13.0 ps), clk_smp 168.5 to 171.1 ps, clk_ring 156.5 to 166.2 ps. At FF:
clk_core 124.7 to 152.6 ps, clk_fab 152.3 to 160.4 ps. The SRAM clocks stand
35 to 45 ps ahead of their launching registers.

Left open: clk_fab's mean stands 28 ps after clk_core's at SS. The tree
stage balances the two on placement estimates with BUFx12f steps of about
15 ps, and routing moved them apart by another 18 ps. Each clock is within its
80 ps skew and 350 ps insertion limits, and sign-off's port-skew check
passes, but the fabric inputs then need hold buffers in shift mode.
