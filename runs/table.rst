Runs
====

One row per run that decided something. Slacks are at the slow corner with
5% OCV unless the row says otherwise; hold is at the fast corner. Each run has
a record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 9 9 9 7 12 10

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
   * - `r01 <r01-trial-synthesis.rst>`_
     - synthesis
     - +32 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 5,667
     - 40,554
   * - `r02 <r02-first-placement.rst>`_
     - placement
     - +47.0
     - 0
     - not timed
     - not routed
     - not routed
     - see record
     - 48,320
