r03: first clock trees and route
================================

The first run through the clock trees, routing and the final views
(``make cts grt route final``), on eight threads: trees and repair 25 s,
global route 10 s, detailed route 11 s, final report and GDS 17 s.

Clock trees
-----------

The tree builder took LVT buffers (BUFx4 to BUFx16f, a BUFx24 at each root)
with the clock wires estimated on M5. The SRAM clock pins were taken off
before the tree. In the first try each pin went straight onto the tree net
that the arrival of its launching registers suggested. Eight estimate SRAMs
on one gated net slowed that net so much that clk_core spread over 158 ps
and hold repair needed 4,000 buffers. Worse, the walk had passed through the
estimate bank's clock gate, which would have gated the SRAMs' own clock.

The fix gives every SRAM clock pin a BUFx8 of its own beside the pin, fed
from a net of the ungated buffer tree (upright, never behind a clock gate).
Nets near the pin are tried first, each try is timed, and the next try allows
for the delay that the last one measured. clk_fab came out 45 ps ahead of
clk_core (175 against 225 ps); three BUFx12f at its root now bring its mean
within 4 ps of clk_core's.

::

  clk_fab: 3 buffers at the root, mean arrival 221.4 ps against 225.0 ps on clk_core
  u_delay_profile.u_ram.u_macro/clk ... at 190 ps, 50 launching registers at 224 to 227 ps, mean 225
  u_peer_context.u_state_ram_0.u_macro/clk ... at 189 ps, 532 launching registers at 220 to 233 ps, mean 225

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs straight on the tree
     - own buffer per SRAM, clk_fab delayed
   * - clk_core insertion, skew (slow)
     - 369, 158 ps
     - 248, 38 ps
   * - clk_fab insertion, skew (slow)
     - 286, 116 ps
     - 226, 13 ps
   * - hold buffers after the tree
     - 4,044
     - 2,512
   * - setup WNS after repair, clk_core
     - +1.5 ps
     - +4.4 ps

After routing, the flow's own report on the extracted wires (both corners
read from the SPEF) gave setup +22.7 ps on clk_core, hold +1.9 ps, no
detailed-routing violation, 7,098 um2 of cells and 4,685 hold buffers
(308.8 um2, 4.4% of cell area, mostly HB1xp67).

Global routing ended with 426 gcell edges over the adjusted capacity, 376 of
them on M6 over the north SRAMs (x 260 to 300 um), where the SRAMs' M1 to M4
obstructions leave M6 as the only horizontal layer. Detailed routing still
finished clean in six iterations.

Sign-off timing (``--only slack,electrical,clocks``) failed:

::

  fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
  fail setup/func/SS: -0.44384 ns, scan_lockup_11_18/Q to u_reset_ctrl.u_core_busy_smp_sync.stage1_q$_DFF_P_/SI
  fail hold/func/FF: -0.039751 ns, scan_lockup_4_4/Q to u_first_path.det_phase0[6]$_DFFE_PP_/SI
  fail hold/shift/FF: -0.060358 ns, scan_in[0] to u_descrambler.input_data_q[3]$_DFF_P_/SI

The functional misses are chain hops between asynchronous clocks. The scan
flops keep some of their SI checks whatever SE is, so sign-off times these
hops in the functional mode too, where the constraints had bounded them only
for the flow. The shift misses are the paths from ``scan_in`` to each chain's
first flop, which the flow never repaired for hold. Both are taken up in r04.
