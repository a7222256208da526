r15: the flow from scratch at release 1.1's footprint
=====================================================

Release 1.2 builds the block from scratch, with the outline, rows and pins of
release 1.1 read from ``flow/footprint.def``. This record follows the runs
that brought the flow to closure there, at 8 threads, each from the placed
design on. The last one is the layout that the release run r17 builds again.

Attempt A: release 1.1's flow on the footprint
----------------------------------------------

The floorplan read the footprint (51.9% utilization, 611 fixed pins) and
placement and the CI checks passed after one fix: the floorplan's tie repair
put seven tie cells beside the scan outputs at the east edge, under the
result-queue SRAM, so the pin script now hands tie cells in a keep-out back
to the placer. The tree step then stopped on its SRAM lead check:

::

  [INFO FLW-0942] u_est_buffer.g_bank\[0\].g_part\[0\].u_ram.u_macro/clk: 0 delay buffers,
    BUFx12f_ASAP7_75t_L driver, 209.4 ps against an aim of 190.1 (88 launching registers, mean 225.1)
  [ERROR FLW-0947] u_est_buffer.g_bank\[0\].g_part\[0\].u_ram.u_macro/clk clocked 19.2 ps off its aim

The tree builder gave clk_core's registers a mean of 219.6 ps at SS on
placement estimates, against 243.6 ps in release 1.0, so the SRAM tree, three
stages from the port, could not come 35 ps ahead of them. This is r13's
failure again: the flow had been closed on one tree builder result. Its
clk_fab delay loop aimed at clk_core's mean, so clk_fab would have moved with
it, which is what moved clk_fab's latest arrival by 43 ps in r13.

Attempt B: insertion aims, skew floor and a clock round after routing
---------------------------------------------------------------------

The fixes, all in the clock-tree scripts (specification, "Clock trees"):

* a delay chain at the root of clk_core's and clk_fab's register trees sets
  their mean late arrival on release 1.1's figures (254.9 and 271.9 ps at SS,
  155.0 and 170.0 ps at FF), at the tree step, the first global route and
  after routing;
* each SRAM pin aims at 35 ps ahead of its launching registers' mean, but no
  earlier than 70 ps before the latest register of its clock;
* a clock round after routing sets both again on parasitics extracted from
  the routed DEF as sign-off extracts them, and stops the flow on a miss.

The flow reached GDS, and the tree step's estimates proved about 25 ps late
against the extraction (clk_core mean 250.3 ps at the tree step, 224.7 ps on
the routed wires before the clock round), which the clock round took back.
With only the last chain stage sized, the means landed 5.2 and 7.6 ps late on
clk_core and 9.3 and 3.8 ps late on clk_fab (SS and FF). Sizing the last two
stages and trying the chain one stage shorter as well brought them to -2.2
and +3.3 ps, and +1.3 and -1.5 ps. Sign-off on that layout:

::

  SIGNOFF FAIL moonbow_slr (not signed off): 28 passed; failed: clocks, record
  fail slew/func/TT: 62.925 ps (at most 60), u_peer_context.slot_data_q[97]$_DFF_P_/CLK; 1 of 7626 pins over
  pass hold/shift/FF 0.000144 ns (at least 0), fab_ctx_req_data[103] to u_peer_context.slot_data_q[103]$_DFF_P_/D

The tree builder had put ``slot_data_q[97]`` on a leaf net whose other 33
sinks lie 37 um away, and its clock slew was 72.3 ps at SS, the only pin
above 63.5 ps. Shift-mode hold at FF kept 0.14 ps, because the repair rounds
timed with the layout tool's own extraction, about 8% more capacitance than
sign-off's, and hold repair stopped at what read as 5 ps of margin. The
record check failed only because the figures differ from release 1.1's
record, which the release run writes again.

Attempt C: clock pins far from their leaf, rounds on sign-off's extraction
---------------------------------------------------------------------------

* The clock round moves a register whose clock slew exceeds 65 ps at SS to
  the nearest leaf net below the same clock gate or port (sign-off's 60 ps at
  TT reads 1.15 times more at SS here).
* The SRAM branches try one delay buffer more or fewer after sizing, so a
  pin lands within about 6 ps of its aim, not anywhere within the tolerance.
* Each repair round reads the previous round's DEF extracted as sign-off
  extracts it.

Sign-off on that layout passed every check but record (29 passed), with
setup +43.5 ps at SS, hold +5.7 ps (func) and +5.2 ps (shift) at FF, and at
most 46.1 ps of clock slew at TT. The own checks passed: clk_core's mean at
252.8 and 158.5 ps, clk_fab's at 271.2 and 167.8 ps, skew over all sinks
74.0 and 55.1 ps on clk_core and 54.8 and 33.7 ps on clk_fab, shift hold
+5.5 ps on the worst chain.

Attempt D: spare cells, and the review's fixes
----------------------------------------------

The spare cells went in after the scan stitch (specification, "Spare cells"),
and the review of the changed sections (design review F1 to F14) led to
these flow changes: the clock round stops on a mean insertion more than
10 ps off its aim; every round locks the cells that it does not add or
resize around detailed placement, so the trees keep their places after the
clock round; the clock round skips an SRAM pin that no register of its clock
launches into; the utilization window is judged after the scan swap; the
flow's hold report books the register file's write pins to wclk; and the
SLVT share leaves out the spares. The first global route of this attempt
stopped on a delay buffer that the SRAM tuning had destroyed while the
macro list still held it (``dbInst_getMaster: the object was destroyed``);
the tuning now collects the macros first.

The flow on release 1.0's RTL (r16) then stopped at the scan stitch, which
led to the chain-end rule's last change: clk_core and clk_fab count as one
domain, and any clock may end a chain where none of the last clock's flops
qualifies. With that, ``make signoff`` from a clean flow folder gave SIGNOFF
PASS (29 passed, record written) with every own check passing, and the
release run r17 built the same DEF byte for byte; its record gives the
figures.

The flow's own stops were each made to stop once on purpose:

::

  make floorplan MOONBOW_UTILIZATION_WINDOW="0.53 0.54"
  [ERROR FLW-0903] utilization 51.9% lies outside 53% to 54%: the netlist does not fit the footprint as planned

  make eco MOONBOW_INSERTION_AIMS="clk_core {slow 214.9 fast 115.0} clk_fab {slow 271.9 fast 170.0}"
  [WARNING FLW-0957] clk_core: mean arrival off its aim by slow +42.7 ps, fast +43.9 ps, beyond 10 ps   (tree step)
  [ERROR FLW-0957] clk_core: mean arrival off its aim by slow +32.7 ps, fast +36.8 ps, beyond 10 ps     (routed stage)

What was not checked: the development runs before attempt D were not taken
through the hand-off, and the idle power was measured only on the final
layout.
