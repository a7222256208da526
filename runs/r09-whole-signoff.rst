r09: whole sign-off on the dense top straps
===========================================

``make signoff`` rebuilt r08 from a clean flow folder and ran the whole
sign-off: 20 min 17 s, 28 checks passed, and only ``record`` failed, since
runs/signoff.csv had no row yet. The bench test that failed in r07 passes now,
on the synthesized and the final netlist alike.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  ERROR record       runs/signoff.csv has no row for moonbow_slr: run once with --record, and commit it
  figures: setup_slack_ns=0.044175 hold_slack_ns=0.003819 power_mw=99.214 cell_area_um2=7139
           ir_drop_pct=1.63 clock_slew_ps=41.9 port_skew_ns=0.0618 utilisation_pct=54.4

Worst slack by clock, in ps, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core
     - clk_fab
     - clk_smp
     - clk_ring
   * - func SS setup
     - +44.2
     - +381.3
     - +3594
     - +487.2
   * - func SS hold
     - +18.8
     - +29.1
     - +37.1
     - +21.6
   * - func FF hold
     - +3.8
     - +7.8
     - +12.0
     - +6.0
   * - shift (scan_clk) hold, SS / TT / FF
     - +18.6 / +10.8 / +3.8
     -
     -
     -

TNS is 0 at every corner in both modes. Mean clock arrival at SS: clk_core
234, clk_fab 250, clk_smp 168, clk_ring 189 ps. The ir figure here is fed
over all M9 pins (1.63%); from the proposed bumps it is 2.73% (r08).

Not checked by sign-off and left to the own scripts: the hold-buffer budget
per clock (flow report: clk_core 3.54%, clk_fab 0.73%, clk_ring 0.39% of
cell area, SRAM inputs 0.60%), and per-clock skew against the 80 ps limit
(clk_core 48.0 ps, clk_fab 10.8 ps at SS).
