r01: trial synthesis at full size
=================================

The first synthesis of the whole RTL at eight lanes, at the slow corner with
LVT and SLVT cells, every register kept under its RTL name, and the clock
gates of the RTL kept as instantiated.

.. code-block:: text

   40554 cells, 7597 of them registers, area 16747.5; the clock of 1000 ps is
   met with 32 ps to spare, by an estimate of the layout

Standard cells take 5,667 um2 of the 16,748 um2 (macros 11,081 um2). The
correlator is the largest unit by far:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - correlator (8 lanes, about 2,450 cells each)
     - 23,497
     - 2,913
   * - first_path with CORDIC
     - 6,070
     - 1,257
   * - ring_node
     - 3,775
     - 1,551
   * - kalman_unwrap
     - 2,608
     - 514
   * - peer_context
     - 2,437
     - 619
   * - descrambler
     - 1,388
     - 383
   * - others
     - about 1,200
     - about 350

The per-unit counts come from a run that kept unit boundaries.

Lane count
----------

The locked throughput limit is occasion cycles times lanes of at most
208,896. With the pass schedule of the specification an occasion takes
2 x 816 x ceil(128 / LANES) cycles, so 6, 7, 9 and 10 lanes give 215,424,
217,056, 220,320 and 212,160, and only 8 lanes meet the limit. Eight lanes
also come nearest the planned 50,000 placed instances (48,320 in r02; a
lane adds about 2,450 cells). ``LANES`` is therefore 8.
