r26: the corner outline, first placement and first full pass
============================================================

Release 1.4's netlist (44,317 cells synthesized) was laid out in the corner
outline, 266.76 x 133.38 um, from its own footprint
(``flow/footprint_corner.def``) with the strip's macro rows, grid and flow
settings, at 8 threads. The shared scripts took the outline from
``flow/outline_corner.mk``. Sign-off ran in both corner configurations on
the final layout, and the own checks after it.

Floorplan and placement
-----------------------

The same cells and macros give 53.4% at the floorplan (window 50 to 55%).
The macro rows of the strip fit the corner: the south row from the west
corner ends at x 199.5 um and the north row from the east corner starts at
x 108.1 um, so the rows overlap in x by 91 um with a band of 40 um between
them. Placement took 42 s. The placer put the lanes in one block above the
estimate SRAMs (x 19 to 110, y 67 to 112 um), the ring node in the middle,
the Kalman unit and peer context below the north row, and the first-path
detector in the east.

.. code-block:: text

   after global placement and scan stitching   clk_core WNS -183.2 ps  (9 endpoints)
   after placement repair of setup             clk_core WNS   +8.0 ps, clk_fab +108.8, clk_smp +449.5, clk_ring +485.9

Paths with less than 40 ps after the first clock tree, by family
(``flow/path_report.tcl``, ``scripts/path_families.py``), against release
1.4's families at placement (r22):

.. code-block:: text

   corner, after the tree                                      ends  worst  SRAM
   Kalman reseed_q -> state SRAM 1                                4   +7.9  fakeram7_64x256
   Kalman reseed_q -> state SRAM 0                                4  +18.5  fakeram7_64x256
   Kalman state_q -> state SRAM 0                                12  +20.0  fakeram7_64x256
   group_est_q -> lane acc_q_sum (estimate broadcast)            23  +23.6
   lane sin_word -> acc_i_sum                                     2  +25.2
   first_path det_rx_time -> Kalman rtt_q                         1  +28.2

   strip (r22), at placement
   Kalman reseed_q -> state SRAM write data                       2  +15.2  fakeram7_64x256
   CORDIC y_q -> y_q                                              3  +44.6
   lane cos_word -> acc_i_sum                                     4  +47.0

The same family leads in both outlines: the Kalman unit's write data into
the state SRAMs, whose clock pins are set 35 ps ahead of their registers for
hold (skew -67 ps on these paths). The broadcast family comes next at
+23.6 ps.

Clock tree and global route
---------------------------

.. code-block:: text

   clock      scene    pins  min (ps)   mean    max   skew
   clk_core   slow     7268     226.7   244.6  250.7   24.0
   clk_core   fast     7268     139.7   152.4  163.6   23.9
   clk_fab    slow      313     226.3   230.6  237.2   10.9

The global route's congestion report (the router's map of gcell edges):

.. code-block:: text

   Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
   M2       583005   69245     11.88   0 / 0 / 0
   M3       847037  182641     21.56   0 / 0 / 0
   M4       634011  136558     21.54   0 / 0 / 0
   M5       817205  103307     12.64   0 / 1 / 1
   M6       725056  180258     24.86   0 / 0 / 0
   M7       670574   61849      9.22   0 / 0 / 0
   Tightest area (169.9, 127.7) (172.1, 130.0) um: 119% of what detailed routing can fill; 4.2% of the die is above 100%.
   2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The tightest area is the mouth of the channel between the two state SRAMs
under the fabric pins. No edge lacks real tracks, so detailed routing
started, with setup at +8.0 ps after the global route's repair. It ended
with 0 violations, and the final report read clk_core setup +27.9 ps and
hold +6.5 ps.

The first ECO stage stopped in its clock round: it looked up the latest
register arrival only for clocks with an insertion aim, and the corner has
none. It now takes every balanced clock (``MOONBOW_BALANCED_CLOCKS``); the
strip's final DEF stayed byte for byte the same.

Sign-off and own checks
-----------------------

Both corner configurations passed 28 checks and failed only ``record``
(runs/signoff.csv had no row for them yet):

.. code-block:: text

   setup/func/SS   +36.3 ps  lane 6 cos_word[0] -> acc_i_sum[13]  (moonbow_slr-corner, 0.832 ns)
   setup/func/SS  +204.3 ps                                          (moonbow_slr-corner-1g, 1.0 ns)
   hold FF         +5.1 ps   both modes
   drop/VDD  1.1271 % (at most 3), 7.89 mV at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   drop/VSS  1.3886 % (at most 3), 9.72 mV at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   power 68.5 mW at 0.832 ns, 65.2 mW at 1.0 ns (TT, workload)

That IR figure is the first estimate for the corner, from the bump array
proposed in the integration notes. The own checks passed 6 of 7. The clock
trees failed one item:

.. code-block:: text

   clk_core  registers    7279    231.0    258.9    252.6     27.8
   FAIL clk_core register spread 27.8 ps from the earliest to the latest register at SS (at most 20)

The earliest registers sat on three leaves: the ring node's descriptor
handshake (231.0 to 231.7 ps, leaf 38), its status and configuration
handshakes (239.6 to 241.5 ps, leaf 40) and the FIFO pointers' synchronizers
(242.0 to 242.9 ps, leaf 19), each at the smallest buffer size whose input
capacitance the balancing allows. Only clock gates could take a delay buffer
ahead. Run r27 gives tree buffers the same step in the corner outline.
