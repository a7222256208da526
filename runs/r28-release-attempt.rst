r28: release run of release 1.5, the strip signed off and the corner stopped
=============================================================================

The release run took a clean clone of commit a1d0542 with an empty HOME and
ran ``.ci/run`` in a clone of its own beside ``make signoff`` (the strip) and
``make signoff-corner`` (the corner, with ``--record``), at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Time
     - Verdict
   * - ``.ci/run`` on a1d0542
     - 23 min 30 s (under the run's load)
     - 13 passed, 0 failed
   * - ``make signoff`` on a1d0542
     - 42 min 11 s
     - SIGNOFF PASS moonbow_slr, 30 passed; SIGNOFF PASS moonbow_slr-1g, 30
       passed; own checks 7 of 7; routed bad cases fail as they must;
       footprint equal; EQUIVALENT
   * - ``make signoff-corner`` on a1d0542
     - 36 min 37 s
     - SIGNOFF FAIL in both corner configurations, 22 passed; failed:
       gatesim, equiv, rtl, crossings, power, ir; own checks 6 of 7 (scan
       shift failed)

The strip's final DEF has sha256 ``5020a884...``, the same as release 1.4's
commit rebuilt at 8 threads, so the strip's sign-off is release 1.4's once
more.

The corner's scan enable
------------------------

.. code-block:: text

   fail registers: 8594 of 8602 registers' next states differ from the synthesised netlist
   fail final/test=workload: BENCH FAIL fab_res_tvalid high during a fab reset, after: [23 ns]

Every functional register of the corner's final netlist took its scan input.
With the north macros a track lower (after r27), the timing-driven global
placement had made ``scan_en``'s port buffer an inverter and undone the
inversion further down. The stitch took the net behind the port cell as
``scan_en``, so its parity check flagged the correctly driven SE pins, and
the rule added at a1d0542, which let an SE pin read "inverted" rejoin the
new tree, then drove every SE pin from the inverted net. The crossing, power
and IR failures followed from registers that never left shift. The stitch
now counts the port cell's inversion, makes that cell a buffer and stops on
any pin that still reads ``scan_en`` inverted; the corner's placed netlist
is EQUIVALENT again, and CI runs that equivalence for the corner too.

The corner's clock round
------------------------

The second release clone (commit eeea7c4) built the corner again and the
ECO's clock round stopped:

.. code-block:: text

   clk_core   slow     7268     215.1     227.4     239.4    24.3      (routed, before the clock round)
   clk_fab    slow      313     174.2     181.9     188.6    14.3
   u_est_buffer.g_bank[0].g_part[0].u_ram.u_macro/clk: +0 delay buffers, 234.3 ps against an aim of 211.9 (launch mean 246.9)
   u_re_fifo.u_storage.u_macro/rclk:                   +0 delay buffers, 238.6 ps against an aim of 212.8 (launch mean 247.8)
   [ERROR FLW-0947] u_est_buffer.g_bank[0].g_part[0].u_ram.u_macro/clk clocked 22.4 ps off its aim (tolerance 10)

The register trees came out 18 ps (clk_core) and 49 ps (clk_fab) shorter at
SS than r27's, and the SRAM tree from the clock pins on the north edge to the
estimate banks and the register file in the south-west corner needs about
235 ps there, so no delay buffer was left to take out. A try that held the
register trees to r27's means with the strip's insertion chain
(``MOONBOW_INSERTION_AIMS`` for the corner) brought the means within 6 ps of
them, and the clock round stopped again, on the profile SRAM's pin 12 ps off
its aim, after warnings of the estimate banks up to 100 ps off on the global
route; it was not kept. The corner's configurations, their ``--release``
runs and the corner's hand-off were therefore not run at the release's
commit, and release 1.5 is not released. The SRAM tree of the corner, whose
groups are formed along x as in the strip, is the next thing to read: the
estimate banks, the register file and the profile SRAM lie 85 to 130 um
from the clock pins.

The strip's hand-off (``make handoff`` with both strip sign-off reports) ran
on the a1d0542 clone afterwards: 8 passed, 0 failed, HANDOFF PASSED, with
the LEF pins and the pin order equal to the footprint. At eeea7c4 the strip
was built again (``make eco``, 8 threads) to the same final DEF (sha256
``5020a884...``), and ``.ci/run`` passed 13 of 13 in about 20 min under the
load of the other runs.
