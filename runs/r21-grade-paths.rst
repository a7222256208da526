r21: release 1.3's RTL at the speed grade's clocks, the paths first
=====================================================================

Before any RTL change for the speed grade, the tree with release 1.3's RTL
folded in and the grade's clocks (clk_core 0.832 ns, clk_fab 1.664 ns in
``design.json`` and the functional SDC) was synthesized, placed and built to
the final views with the flow as it stood (4 threads, scan flops, clock gates,
OCV and uncertainty in). The paths were read after placement and after the
first clock tree with ``flow/path_report.tcl`` and grouped by
``scripts/path_families.py``. Sign-off then ran its slack, clocks, electrical,
power and IR checks on the final layout. Nothing else of sign-off ran, and the
run is not signed off.

On the RTL alone, the locked bench passed at 0.832 ns with
``FIGURE occasion_cycles 26112`` (sign-off's bench check, 18 of 18 items).

Constraints first
-----------------

The first placement reported 931 failing endpoints and a worst slack of
-364 ps. 366 of them ran from clk_ring into clk_core and 144 from clk_core
into clk_ring: the ring handshake data (``config_hold_*``, the descriptor
queue and ``status_hold``), held stable from request to acknowledge. At
1.0 ns the SDC bounded them by accident, since 10 ns is a multiple of the
clk_core period and the nearest edges were 1 ns apart. At 0.832 ns they are
16 ps apart. The SDC now bounds those data like the request lines, one clk_core
period without clock latency and no hold check, into the other clock only. The
scan inputs' flow bound now covers the clock gates' enables too. A second
placement gave 219 failing endpoints, all inside clk_core. The hops from
lockup latches still read -398 ps inside placement repair, because the
constraints were read before the stitch made the latches; the flow now reads
them again after the stitch.

Path families after placement
-----------------------------

Ideal clocks, so no part is lost to skew yet. No SRAM is in any failing path
(the SRAM views' clock-to-output is 218 ps, 240 ps derated, and every SRAM
output is registered before logic). Cell delay is 94 to 99% of each path,
wire at most 17 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 9 8 10 8

   * - unit
     - start -> end
     - ends
     - worst (ps)
     - depth
     - cell / wire (ps)
     - SRAM
   * - correlator lanes
     - ``group_est_i`` -> ``product_i`` (complex multiplier)
     - 46
     - -93.5
     - 23
     - 861 / 5
     - none
   * - correlator lanes
     - ``cos_magnitude``, ``sin_magnitude``, ``cos_negative``,
       ``sin_negative`` -> ``product_i``, ``product_q``
     - 127
     - -89.9
     - 21 to 28
     - 861 / 2
     - none
   * - correlator lanes
     - ``group_est_q`` -> ``product_i``, ``product_q``
     - 6
     - -36.8
     - 19 to 22
     - 788 / 17
     - none
   * - first-path detector
     - ``w_before_q`` -> ``fraction_clamp_q`` (interpolation set-up)
     - 1
     - -52.2
     - 38
     - 825 / 3
     - none
   * - first-path detector
     - ``entry_word_q`` -> ``power_q`` (I^2 + Q^2 of a profile word)
     - 8
     - -49.9
     - 23
     - 818 / 2
     - none
   * - Kalman unit
     - ``digits_q`` -> ``acc_high_q`` (digit-serial multiplier)
     - 2
     - -6.2
     - 23
     - 780 / 6
     - none
   * - correlator
     - ``param_step_q`` -> ``param_start``, lane ``step`` -> ``phase``,
       detector ``w_after_q`` -> ``w_after_q``
     - 3
     - -2.8
     - 22 to 27
     - 778 / 2
     - none

The first placement, whose synthesis had been run with the crossing paths
still failing, showed the same families deeper (the multiplier at -226 ps)
and also the lane phase accumulator (-119), the lane accumulators (-90), the
Kalman unit's operand, phase, rate and distance steps (-131 to -98), the
CORDIC (-94), the descrambler's estimate (-67) and the profile write's
scaling adder (-54). Synthesis moves these paths by 40 ps or more between
runs, so every RTL change is judged on more than one family.

Endpoint slack after placement, by unit (ps):

.. code-block:: text

   unit                   <-50      <0     <50    <100   >=100
   correlator lanes        126      81      88     137    6888
   correlator                0       0      32       2    1605
   first-path detector       1       9      26      66    3731
   Kalman unit               0       2      23      25    1529
   descrambler               0       0       6      15    1238
   peer context              0       0       0       1    2504
   RE FIFO                   0       0       0       9     275
   every other unit          0       0       0       0    8015

After the first clock tree
--------------------------

Timing repair after the tree closed every path on its estimates (clk_core
+3.9 ps setup, +5.3 ps hold at the flow's corners), with 1,730 hold buffers
on clk_core and 1,007 on SRAM inputs (1.66% and 1.20% of 7,155 um2). The
register spread of clk_core was 20.4 ps at SS by the flow's estimate. The
families within 20 ps, with the part that the clocks cost them (capture minus
launch arrival with derates and the pessimism credit):

.. code-block:: text

   family                                      ends  worst  depth  clock part
   lane phase -> phase                           4    +3.9    27     -2.8
   detector w_after_q -> w_after_q               1    +6.9    26    -11.5
   lane cos_magnitude -> product_i              28    +8.2    21     -7.1
   group_est_i -> product_i                     18    +9.9    26    -33.1
   group_est_q -> product_q                     40   +13.0    22    -22.3
   lane step -> phase                           15   +14.7    26    -21.2
   write_shift_q -> prof_wr_data                30   +15.8    31    -18.3

The estimate broadcast (``group_est_*``) and the profile write lose 18 to
33 ps to the clocks, behind their clock gates.

Final layout
------------

Global routing left an overflow of 3 tracks, and detailed routing ended
clean. Sign-off on the final layout (slack, clocks, electrical, power and IR
only):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.3's RTL at 0.832 ns (this run)
   * - setup WNS, func SS / TT / FF (ps)
     - +21.8 / +208.2 / +253.5
   * - hold WNS, func SS / TT / FF (ps)
     - +11.3 / +8.0 / +6.1
   * - setup WNS, shift SS (ps)
     - +4,029
   * - hold WNS, shift SS / TT / FF (ps)
     - +11.3 / +6.2 / +4.4
   * - power on the workload at TT (mW)
     - 110.9 (99.2 in release 1.3 at 1.0 ns)
   * - static IR, VDD / VSS (%)
     - 2.40 / 2.98 (2.21 / 2.73 in release 1.3), both worst at the RE FIFO's
       register file, (5.2, 16.1) um
   * - clock-pin slew at TT (ps)
     - 47.7

The first estimate of static IR is therefore 2.98% on VSS, 0.02% from the
limit. The drop is worst at the register file in the south-west corner: its
own pin reads 20.9 mV, the cells beside it 12.6 mV, and the rest of the south
half 7 to 9 mV. The macro counts 3 mW plus 3.7 mW from its view's clock pin,
and the core's M5 straps cross its 8.4 um width at only two points a net. The
SRAM figures rest on typical-only views and are estimates.

What follows
------------

* The placed worst slack (-93.5 ps) is outside the grade's entry bar of
  -42 ps for clock trees and routing, so the RTL is retimed in the correlator
  lanes, the first-path detector, the Kalman unit and the descrambler, each in
  its own unit.
* Each SRAM gets a clock gate of its own, and the M5 straps over the macros a
  finer pitch, at the cause of the drop.
* The gated branches of clk_core are balanced again: the estimate broadcast
  and the profile write lose up to 33 ps to them.
