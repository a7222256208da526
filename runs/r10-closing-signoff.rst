r10: closing sign-off with IR fed from bumps
============================================

The r09 layout, rebuilt by ``make eco`` from a clean flow folder, was signed
off in full with ``--record`` after the configuration took the proposed bump
array as the static-IR feed. The verdict was SIGNOFF PASS: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(record wrote runs/signoff.csv).

::

  PASS  ir           2 of 2 items passed
        drop/VDD 2.2033 % (at most 3), 15.4 mV at u_re_fifo.u_storage.u_macro
        drop/VSS 2.7277 % (at most 3), 19.1 mV at u_re_fifo.u_storage.u_macro
  figures: setup_slack_ns=0.044175 hold_slack_ns=0.003819 power_mw=99.214
           cell_area_um2=7139 die_area_um2=35639 occasion_lane_cycles=208896
  SIGNOFF PASS moonbow_slr: 28 passed

Timing, routing, DRC and LVS figures equal r09's. The own clock-tree check
still reads 98.0 ps of clk_core skew at SS with the SRAM early sinks counted
(50.5 ps between registers), which stays listed in signoff/pending. Power
and IR rest on the SRAMs' stated 3 mW and typical-only views, so they are
estimates.
