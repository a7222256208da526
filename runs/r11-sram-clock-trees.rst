r11: SRAM clock trees of their own, whole sign-off
==================================================

r09 and r10 passed sign-off but missed the specification's clock skew: the
own clock-tree check read 98.0 ps on clk_core at SS over all sinks, against
80 ps. This run rebuilt the layout with SRAM clock trees of their own and ran
``make signoff`` from a clean flow folder at commit 343f172: 19 min 22 s on 8
threads, SIGNOFF PASS, every own check passed, and ``signoff/pending`` is
empty.

::

  SIGNOFF PASS moonbow_slr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: setup_slack_ns=0.04416 hold_slack_ns=0.004295 power_mw=99.4 cell_area_um2=7200.3
           die_area_um2=35639 occasion_lane_cycles=2.089e+05
  PASS  goals        die_area_um2 35639 (at most 35700)
  PASS  mutants      29 of 30 and 20 of 20 caught; 90.0% by the design's own bench alone
  own checks: 7 passed, 0 failed; clock_tree_sram_late: clock-tree fails as it must

``signoff run signoff/moonbow_slr.toml --release`` on the same layout, with
the release bars (nothing open, coverage and mutants by the design's own
runs alone), took 15 min 36 s and gave the same verdict::

  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS moonbow_slr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cause
-----

The skew came from the way the SRAM clock pins were hung on the register
tree. Each SRAM's clock buffer was connected to whichever tree net had about
the right arrival, up to 60 um away, and its wire loaded that net. In the tree
step's own report the clk_core registers spread over 20.7 ps as the tree
builder left them and over 45.5 ps once the SRAM buffers were on; the leaves
below the loaded nets moved by up to 23 ps. The search for a net also left
the SRAM leads anywhere from 9 to 60 ps.

Fix
---

Three structures were tried on the tree step, each judged on its report
before routing:

1. Register arrivals evened out by delay buffers above early branches. The
   aim rose with every round, because each buffer overshot, and the spread
   grew to 38 ps. Dropped.
2. SRAM branches tapped from the trunk nets, the nets above every register.
   The registers' spread stayed at 31 to 34 ps, because the taps' loads on
   the root net changed the slew at its far sinks unevenly.
3. A tree of its own for each clock's SRAMs, from the clock port: a root
   buffer beside the port's first buffer, a spine to one buffer for each
   group of SRAMs within 80 um, and per SRAM BUFx2 delay buffers and a sized
   driver. It adds one input to the port's net, and the register spread
   stayed at 20.7 ps. Kept.

The tree step's estimates make the long spine wires about 30 ps slower than
they route, so the SRAM pins came out 40 ps early after routing in the first
full build (skew 89.8 ps). The SRAM pins are now set a second time on the
parasitics of a first global route, before the flow's own global route and
repairs. The first sign-off of the new layout then failed to read the
netlist, because a group buffer and its net shared a name; the nets were
renamed.

Before and after
----------------

Own clock-tree check (ps), registers and SRAM clock pins together unless
the row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - r09 SS
     - r11 SS
     - r09 FF
     - r11 FF
   * - clk_core skew, all sinks
     - 98.0
     - 58.6
     - 55.9
     - 45.5
   * - clk_core skew, registers
     - 50.5
     - 31.7
     - 27.4
     - 23.9
   * - clk_core insertion (latest sink)
     - 282.5
     - 272.1
     - 167.4
     - 166.7
   * - clk_fab skew, all sinks
     - 44.8
     - 25.9
     - 30.0
     - 18.2
   * - clk_fab skew, registers
     - 12.9
     - 15.1
     - 8.7
     - 11.3
   * - clk_fab insertion (latest sink)
     - 275.5
     - 280.3
     - 171.6
     - 177.0

Hold buffers per clock at FF (own hold-buffer check), share of
standard-cell area:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - r09
     - r11
   * - clk_core
     - 3.26%
     - 3.44%
   * - clk_core, SRAM inputs
     - 0.23%
     - 0.31%
   * - clk_fab
     - 0.62%
     - 0.48%
   * - clk_fab, SRAM inputs
     - 0.23%
     - 0.30%
   * - clk_ring
     - 0.44%
     - 0.41%
   * - clk_smp, SRAM inputs
     - 0.19%
     - 0.27%
   * - total
     - 4.97% (354.9 um2)
     - 5.22% (375.6 um2)

Sign-off's worst slack (ps) and the outline goal:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r09
     - r11
   * - func setup at SS
     - +44.2
     - +44.2
   * - func hold at SS / FF
     - +18.8 / +3.8
     - +22.8 / +6.1
   * - shift hold at SS / FF
     - +18.6 / +3.8
     - +20.4 / +4.3
   * - shift hold per chain at FF (own check)
     - +5.8
     - +6.3
   * - die area (goal at most 35,700 um2)
     - 35,639 um2
     - 35,639 um2
   * - standard-cell area
     - 7,139 um2
     - 7,200 um2

The SRAM leads are 21 to 42 ps at SS and 16 to 33 ps at FF on clk_core,
and 17 and 11 ps on clk_fab, whose two result-queue SRAMs came out about 18
ps earlier than set on the global route. The SRAM input hold cells grew by
0.3% of cell area, and the register hold cells of clk_fab fell with its
smaller spread.

Figures that disagreed
----------------------

The README now takes every clock and hold-buffer figure from the own
checks, which read the final DEF, netlist and SPEF.

* clk_fab skew, 44.8 ps in the README against 10.8 ps in the r09 record:
  the record quoted the flow's tree report, which counts registers alone and
  takes the mean of the early and late arrival. The own check counts every
  sink, the two result-queue SRAMs included, at the late arrival. Both now
  appear apart in the check's output (r11: registers 15.1 ps, SRAM pins
  1.1 ps, all sinks 25.9 ps at SS).
* clk_core hold-buffer share, 3.26% against 3.54%: the r09 record quoted the
  flow's report on the database before the ECO. That report counts only
  cells named by hold repair, files each under the first clock of its
  endpoints in name order, and counts SRAM inputs a second time. The own
  check counts every delay cell, by the clock of its endpoints, with SRAM
  inputs on lines of their own.
* power, 99.2 mW with "85.0 mW of it the SRAMs at 3 mW each": 15 SRAMs at
  3 mW make 45 mW. Sign-off's power check (r11: 99.4 mW at TT on the
  workload) adds the 3 mW that the specification states for each SRAM to
  the power that the SRAMs' own views give. Its groups are SRAM macros
  84.96 mW, combinational 8.87, sequential 3.25 and clock 2.31 mW. From its
  per-instance table the macros' views give 39.96 mW (38.0 mW internal,
  1.9 mW leakage), so 45.0 mW is the stated figure. Both SRAM parts rest on
  typical-only views and are estimates, and they likely overlap.

Notes
-----

Sign-off also reports a figure ``clock_skew_ns`` of 126.5 ps, which no limit
holds. We read it as the scan-shift clock, which drives all four trees: our
own timing of shift mode at SS puts its sinks between 136.5 and 280.3 ps.
The specification's 80 ps applies to clk_core and clk_fab each, in
functional mode. ``runs/signoff.csv`` keeps r10's figures, which sign-off's
record check finds within 2% of r11's.
