r08: denser M8 and M9 straps for static IR from bumps
=====================================================

Sign-off's ir check feeds each rail over all its M9 block pins unless
``[power] sources`` name feed points, and r07 passed it at 1.68% that way.
Fed from bumps instead, in a staggered array every 51 um per rail in two rows
(y 22 and 66 um, three points along the strap under each bump), r07's grid
dropped 4.4% on VDD and 4.8% on VSS:

::

  fail drop/VDD: 4.3734 % (at most 3), 30.6 mV at u_re_fifo.u_storage.u_macro (5.206, 16.08)
  fail drop/VSS: 4.7769 % (at most 3), 33.4 mV at u_re_fifo.u_storage.u_macro (5.206, 16.08)

The SRAMs take 85 of the 99 mW at 3 mW each, and M9 has 0.4 ohm a square,
so the drop lies mostly in the lateral run along M8 and M9 between bumps.
The M8 and M9 straps went from 1.6 um on a 16.2 um pitch to 2 um (the deck's
widest) on 6.4 um, with the 1 um wide-metal spacing and margin. M7 straps
run under every second M9 pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - static IR from bumps, VDD / VSS
     - 4.37% / 4.78%
     - 2.73% (19.1 mV), pass
   * - sign-off drc
     - pass
     - pass (80 of 400 windows)
   * - global-route overflow at the end
     - 0
     - 2 edges over the adjusted capacity, free tracks
   * - setup WNS clk_core, hold WNS (flow, extracted)
     - +11.3, +6.1 ps
     - +33.7, +6.0 ps
   * - clk_core skew, insertion (SS)
     - 32.2, 229.7 ps
     - 48.0, 262.8 ps
   * - clk_fab mean against clk_core (SS)
     - +9.0 ps
     - +16.7 ps
   * - hold buffers (ECO's share), all clocks
     - 4,960 (131), 320.0 um2
     - 5,018 (174), 332.6 um2 (4.7%)
   * - logic cells, SLVT share
     - 48,251, 8.8%
     - 48,336, 15.3%

The grid change moved the placement, and the SRAM clocks came out less
even: 9 to 60 ps ahead of their launching registers at SS (median 30),
against 35 to 52 for most in r07. The bump array is this block's proposal to
the chip; a top level with other bump places would need its own check.
