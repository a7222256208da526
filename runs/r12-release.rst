r12: release run from a clean clone
===================================

The release run took a clean clone of commit 84b7120 and ran, one after
another, the CI script with an empty HOME, ``make signoff``, the sign-off
with the release bars and ``make handoff`` compared against that sign-off's
report. Every step passed, in 45 minutes on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Time
     - Verdict
   * - ``.ci/run`` (``make check-tools``, ``make test``)
     - 7 min 23 s
     - 6 passed, 0 failed
   * - ``make signoff``
     - 19 min 17 s
     - SIGNOFF PASS, 29 passed; own checks 7 passed; routed bad case fails
       as it must
   * - ``signoff run signoff/moonbow_slr.toml --release``
     - 14 min 36 s
     - SIGNOFF PASS, 29 passed
   * - ``make handoff HANDOFF_SIGNOFF_REPORT=build/signoff/moonbow_slr/report.json``
     - 3 min 36 s
     - HANDOFF PASSED

::

  SIGNOFF PASS moonbow_slr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: setup_slack_ns=0.04416 hold_slack_ns=0.004295 power_mw=99.4 cell_area_um2=7200.3
           die_area_um2=35639 occasion_lane_cycles=2.089e+05

  Netlist and SPEF read back in OpenSTA: worst slack, ps
    mode   corner      setup  sign-off      hold  sign-off  verdict
    func   slow        44.16     44.16     22.81     22.81  PASS 0.00 ps apart
    func   fast       374.95    374.95      6.14      6.14  PASS 0.00 ps apart
    shift  slow      4270.29   4270.29     20.41     20.41  PASS 0.00 ps apart
    shift  fast      4523.43   4523.43      4.30      4.29  PASS 0.00 ps apart

  Hold buffers, fast corner: clk_core 3.75% (SRAM inputs 22.47 um2 of it),
  clk_fab 0.78%, clk_ring 0.41%, clk_smp 0.27%; total 5.22% of 7200.35 um2
  Shift hold at FF: worst 4.30 ps (chain 0), chains of 474 to 475 flops

The layout equals r11's: every sign-off figure, the instance count and the
hold-buffer counts are the same, since the flow runs on a fixed thread
count. What differs from r11 is how the own checks time it. r11 read the
layout tool's own extraction, and r12 reads parasitics extracted from the
final DEF as sign-off extracts them, which carry about 8% less capacitance.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Own check figure
     - r11
     - r12
     - README
   * - clk_core skew, all sinks, SS / FF (ps)
     - 58.6 / 45.5
     - 61.2 / 47.7
     - r12
   * - clk_core registers' spread, SS / FF (ps)
     - 31.7 / 23.9
     - 32.9 / 25.0
     - r12
   * - clk_fab skew, all sinks, SS / FF (ps)
     - 25.9 / 18.2
     - 19.9 / 13.6
     - r12
   * - shift hold per chain at FF, worst (ps)
     - +6.3
     - +4.3
     - r12
   * - hold buffers, total
     - 5.22%
     - 5.22%
     - r12

With sign-off's extraction the own shift-hold check gives exactly sign-off's
shift-mode hold at FF (+4.30 ps at ``scan_in[0]`` into chain 0), where the
layout tool's extraction read 2 ps better. The README, the integration notes
and the release note take r12's figures. The figures on SRAM paths, power and
IR rest on typical-only SRAM views and are estimates. ``runs/signoff.csv``
keeps r10's figures, which the record check finds within 2%.
