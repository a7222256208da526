r29: the corner's SRAM clock trees by row
==========================================

Run r28's corner layout stopped in the routed clock round with
``u_est_buffer.g_bank[0].g_part[0].u_ram.u_macro/clk`` 22.4 ps late on its
aim of 211.9 ps. This run read the SRAM tree that the scripts built, rebuilt
it for the corner's shape, and judged the result at the tree step, at the
first global route and in the routed round, at 8 threads from the same
placement (the floorplan and placement are unchanged by this work).

What the scripts built
----------------------

``make OUTLINE=corner sram-tree-report`` on the tree step's database of the
old scripts (placement estimates, SS) shows the cause. The drivers were
grouped along x only, so the FIFO and estimate bank 0 formed one group with
its buffer at (59, 45) um, and the second group took the peer-state and
parameter SRAMs of the north row together with bank 1 and the profile SRAM
of the south row, with its buffer at (147, 76) um, in the middle of the die.
Every pin that came late through its group's buffer was then moved onto the
spine, one pin at a time. Each move hung another long branch on the spine,
a single unbuffered net from the root near the north pins, and made the pins
moved before it later again. At the end of the tree step all thirteen clk_core
branches hung on the spine, and the group buffers drove nothing:

.. code-block:: text

   u_est_buffer.g_bank\[0\].g_part\[0\].u_ram.u_macro/clk: 431.7 ps, 163.7 um from the port
     clk_core
     clk_core_sram_root BUFx24 49.6
     u_est_buffer_g_bank_0_g_part_0_u_ram_u_macro_clk_clock_buffer BUFx6f 359.8
     u_est_buffer.g_bank\[0\].g_part\[0\].u_ram.u_clock_gate.u_icg ICGx8DC 383.7

The first global route set the pins again with the branches as they stood,
and the FIFO's read clock stayed 41.0 ps and four bank 0 pins 12.7 to
23.5 ps late with no delay buffer left; after detailed routing the round
stopped (r28).

The tree built for the corner
-----------------------------

The drivers are split into the south and north rows at the core's
mid-height and grouped along x within 80 um in each row, so no group takes
both rows. The root drives one trunk to each group, upright to the row and
then along it, with a BUFx12f repeater every 100 um (the spacing is derived
in the specification, "Clock trees"), placed on the trunk's path and moved
clear of the macros. Groups whose drivers lie within 20 um (the north
group's clock gates, and the result queue) hang on their trunk without a
group buffer. The late-pin move onto the spine is off for this grouping.

.. code-block:: text

   [INFO FLW-0952] clk_core_sram: trunk 0, 133.6 um to 5 SRAM clock pins, 1 repeaters
   [INFO FLW-0952] clk_core_sram: trunk 1, 129.4 um to 5 SRAM clock pins, 1 repeaters
   [INFO FLW-0952] clk_core_sram: trunk 2, 33.9 um to 3 SRAM clock pins, 0 repeaters
   [INFO FLW-0952] clk_fab_sram: trunk 0, 152.0 um to 2 SRAM clock pins, 1 repeaters

A branch to the farthest estimate bank now reads, on the routed and
extracted wires after the clock round:

.. code-block:: text

   u_est_buffer.g_bank\[0\].g_part\[0\].u_ram.u_macro/clk: 213.1 ps, 165.3 um from the port
     clk_core_sram_root BUFx24, clk_core_sram_trunk_0_1 BUFx12f, clk_core_sram_group_0 BUFx16f,
     one BUFx2 delay buffer, BUFx4 driver, ICGx8DC

Its fastest arrival, with the delay buffer out and the fastest driver and
gate (``make sram-clock-margin`` on the release layout), is 179.0 ps against
its aim of 212.9 ps, so the trunk straight from the root leaves 34 ps in
hand there.

The first global route judged the register spread too: clk_core's registers
spread over 26.9 ps at SS on the global-route wires, against 20 ps, because
the branches had been balanced only on placement estimates. The corner now
balances its gated and free branches once more on the first global route
(``MOONBOW_BALANCE_ON_GLOBAL_ROUTE``), which brought it to 17.0 ps there and
15.3 ps after the routed round (17.8 ps without it).

Before and after
----------------

Arrival at SS against the aim, in ps. "Old" is the old scripts on this
placement; "new" is the tree by row with the balancing on the global route,
the layout of the release run. The aim is the launch mean less 35 ps
throughout (no pin reached the skew floor).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - SRAM clock pin
     - Tree step, old
     - Global route, old
     - Tree step, new
     - Global route, new
     - Routed round, new (launch mean)
   * - profile
     - 362.2 / 220.5
     - 228.8 / 227.2
     - 222.2 / 220.4
     - 232.7 / 231.6
     - 212.3 / 209.7 (244.7)
   * - bank 0, parts 0 to 3
     - 405.1 to 431.7 / 223.9
     - 252.2 to 263.0 / 239.4
     - 223.1 to 226.3 / 223.9
     - 233.4 to 236.6 / 234.6
     - 212.6 to 213.3 / 212.7 (247.7)
   * - bank 1, parts 0 to 3
     - 352.6 to 377.8 / 223.9
     - 239.0 to 240.8 / 239.4
     - 223.6 to 226.6 / 223.9
     - 235.8 to 237.4 / 234.6
     - 212.2 to 213.7 / 212.7 (247.7)
   * - parameter
     - 230.2 / 222.8
     - 236.7 / 235.5
     - 224.4 / 222.7
     - 236.7 / 233.2
     - 212.5 / 211.0 (246.0)
   * - peer state 0 and 1
     - 234.8, 239.8 / 224.1
     - 238.6, 236.0 / 238.1
     - 225.3, 223.3 / 224.0
     - 235.0, 231.8 / 233.8
     - 211.9, 211.4 / 213.0 (248.0)
   * - FIFO read clock
     - 458.4 / 225.2
     - 277.8 / 236.9
     - 253.2 / 225.0
     - 235.2 / 234.3
     - 212.7 / 212.2 (247.2)
   * - result queue high and low (clk_fab)
     - 197.7, 198.1 / 166.7
     - 176.2, 176.5 / 175.2
     - 179.6, 183.9 / 166.5
     - 185.0, 182.7 / 182.1
     - 163.6, 160.0 / 160.7 (195.7)

On the old scripts five pins missed their aim by more than T = 10 ps at
global route and the routed round stopped. On the new tree the tree step
warns only on the FIFO's read clock (28.2 ps, on placement estimates) and on
the result queue, which it reports on its fastest branch (FLW-0948); at the
first global route every pin lies within T of its aim, with one to two delay
buffers in hand, and the routed round passes with every pin within 3 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - clk_core at SS
     - r28, routed, before the round
     - new, first global route
     - new, after the routed round
   * - register spread (ps)
     - 24.3
     - 17.0
     - 15.3
   * - register mean (ps)
     - 227.4
     - 246.7
     - 227.7

The SRAM-input hold delay, the skew over all sinks and the register spread
of the final layout are those of the release run r30 (own clock-tree and
hold-buffer checks). The shortfall rule of the specification ("Skew
budget") was not needed there: no pin stood on its fastest branch.

How far the register trees can move
-----------------------------------

``make sram-clock-margin`` removes, for each SRAM pin of the final layout,
every delay buffer and sizes its driver and gate for speed, on the
extracted wires, and gives the pin's fastest arrival. Register trees that
come D ps earlier move the aim and the launch mean by D, and the round then
stops once a pin stays more than T late with a lead under the 15 ps floor,
that is at D = launch mean - fastest - 15 (without the floor, at
D = launch mean - 35 + 10 - fastest). Later register trees only need more
delay buffers (up to 16 a branch, about 17 ps each at SS), so the insertion
limit binds long before the round does.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Outline
     - Tightest pin
     - Earlier by, with the floor (ps)
     - Earlier by, without it (ps)
   * - strip (release 1.4's layout)
     - FIFO read clock (fastest 204.9)
     - 37.8 (clk_core), 92.2 (clk_fab)
     - 27.8 (clk_core), 82.2 (clk_fab)
   * - corner, tree by row (release layout)
     - result queue (fastest 147.0); FIFO read clock (190.2) on clk_core
     - 43.0 (clk_core), 33.0 (clk_fab)
     - 33.0 (clk_core), 23.0 (clk_fab)

r28's register trees moved 18 ps from r27's, inside every margin above.
Before this change the corner had no margin at all: the routed round stopped
at that move.

Trials
------

The first sign-off of the new tree failed at once in both corner
configurations: ``yosys exited with 1 ... Cannot add cell
`\clk_core_sram_trunk_0_1' because a signal with the same name was already
created``. A repeater and its output net had the same name; the trunk nets
now end in ``_clock``. The layout built then, still without the balancing
on the global route, passed every check of both corner configurations but
``record`` (28 passed), which compares with the corner rows of
``runs/signoff.csv`` that r27 wrote:

.. code-block:: text

   fail excepted_endpoints: 840, recorded as 836 (within 0.02)
   SIGNOFF FAIL moonbow_slr-corner-1g (not signed off): 28 passed; failed: record

The release run signs off with ``--record``, which writes those rows
again.

The strip's final DEF, rebuilt at 8 threads after each change, stayed
byte-equal to release 1.4's (sha256 ``5020a884...``): it keeps the grouping
along x, and the balancing on the global route is off for it.
