r22: the grade's RTL changes, judged at placement
===================================================

r21 put the placed worst slack at -93.5 ps, against the grade's entry bar of
-42 ps for clock trees and routing. The failing families lay in four units,
and each was retimed in its own RTL, with the placed path report of r21's
families before and after. The SRAMs got clock gates of their own for the
static drop. Each change was first placed alone on the tree of that time
(3 threads), then all were placed together (this record's figures, 6
threads). Synthesis moves the same path by 40 ps or more between netlists
that differ anywhere, so each unit took depth out of its logic rather than
resting on one run's slack.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Unit
     - Change
     - Family that asked for it (r21 placed slack)
   * - correlator lanes
     - carry-save multiply-accumulate in one stage (sum and carry words), the
       estimate as seven radix-4 digits in -1 to 2, the sign applied at the
       table stage; the two words added in three 12-bit parts on the way into
       the result chain, a second chain-head stage
     - ``group_est_*``, ``cos_*``, ``sin_*`` -> ``product_*``, -93.5 (-226
       in the first placement); ``acc_*`` -> ``acc_*``, -90
   * - correlator lanes
     - phase and step accumulators in two 10-bit halves with a registered
       carry; start phase added in parts of 10, 5 and 5 bits
     - ``phase`` -> ``phase``, -119; ``step`` -> ``phase``, -91
   * - correlator
     - profile write data from the chain's second head stage
     - ``write_shift_q`` -> ``prof_wr_data``, -54
   * - first-path detector
     - word power in carry-save form at stage 4, squares merged at stage 5,
       summed at stage 6; clamp from the larger neighbour, D in two steps,
       non-restoring divide; floor sum by prefix adder
     - ``entry_word_q`` -> ``power_q``, -50 (-123); ``w_before_q`` ->
       ``fraction_clamp_q``, -52 (-153)
   * - CORDIC
     - a fold stage of its own, carries by parallel prefix, z carried through
       the stages
     - ``x_q``, ``y_q`` -> ``y_q``, ``x_q``, -94 in the first placement
   * - Kalman unit
     - carry-save digit-serial multiplier (the 4-bit digit kept), phase and
       rate as a seventh row, prefix adders for the 32-bit sums, the
       innovation from the low half of the difference, measured phase
       registered
     - ``antenna_q`` -> ``operand_q``, -131; ``phase0_q`` -> ``phase_q``,
       -123; ``acc_low_q`` -> ``rate_q``, -123; ``digits_q`` ->
       ``acc_high_q``, -6
   * - descrambler
     - the estimate in two register stages, sum and difference first
     - ``x2_q`` -> ``est_wr_data``, -67 in the first placement
   * - SRAM wrappers, RE FIFO
     - a clock gate in every SRAM wrapper and on the register file's read
       clock, open in the cycles of an access and during reset
     - static IR, 2.98% on VSS at the register file (r21)

The Kalman unit's write-back stays 27 cycles after the context read and its
resolution 2 cycles after ``pred``. Its assertions now name the literal 32
and 2, and were seen to fail on a copy whose schedule wrote back at 33 cycles
and resolved at 3. The specification's "Main budgets" lists every unit latency that
moved; none is seen at a port beyond the time of a result record.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r21 (release 1.3's RTL)
     - r22 (the grade's RTL)
   * - synthesized cells
     - 41,733
     - 44,332
   * - standard cells at the floorplan (um2)
     - 6,590
     - 7,147 (+8.5%, budget +12%)
   * - utilization at the floorplan
     - 52.3%
     - 54.1% (window 50% to 55%)
   * - placed worst slack, clk_core at SS (ps)
     - -93.5
     - +15.2
   * - failing endpoints after placement
     - 219
     - 0

The first placement of the integrated RTL read a worst slack of +103.4 ps on
the registers, while placement repair reported -381 ps: the flow's placement
steps still read the constraints as the floorplan wrote them, before the
lockup latches existed, and repair spent itself on their hops. The
constraints are now read again before the resize and repair steps, and the
second placement (the one in the table) repaired only what the bound left.

Its worst families at placement:

.. code-block:: text

   family                                                ends  worst  depth  SRAM
   Kalman reseed_q -> state SRAM write data                 2  +15.2    20   fakeram7_64x256
   CORDIC y_q -> y_q                                        3  +44.6    18
   lane cos_word -> acc_i_sum                               4  +47.0    17
   Kalman peer_q -> state SRAM                              1  +48.2    15   fakeram7_64x256
   lane cos_word -> acc_q_sum                               6  +48.5    17
   Kalman range_q -> distance_q                             2  +53.8    20

The state SRAM's write data path ends in a 70 ps hold buffer that placement's
hold repair put at the macro pin, against the SRAM's 50 ps hold time.

Tests on the integrated RTL
---------------------------

* sign-off's bench check: 18 of 18 items, ``occasion_cycles`` 26,112;
* unit benches: 10 of 10;
* coverage: 100% of lines and branches by the design's own runs;
* mutants: 29 of 30 and 18 of 20 caught with the activity runs. The design's
  own runs caught 23 of 30, under the release bar of 26. Six of the seven
  they missed change only when a clock gate opens: four invert the reset term
  of a new SRAM clock gate, one holds the work gate open, and one is release
  1.3's ``!core_rst_n`` term of the status snapshot request. No port shows
  any of them, and the locked bench may not look inside the design; the
  activity runs catch all six. Assertions of the gating rule in the SRAM
  wrappers were tried and caught none, since the mutants run on the RTL as
  synthesis reads it, without its assertions. The seventh is the long-known
  ``fraction_setup`` survivor.
