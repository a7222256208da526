r18: the metal-only change of release 1.3
=========================================

Release 1.3 makes the eight drop and error counters saturate and sets the
``ID`` version to 2, as a metal-only change on release 1.2's routed layout
(``make metal-eco``, 4 threads). This record covers the stage's development
runs on the layout that the tree rebuilds, the first sign-off of the change,
the review of the changed sections and the fixes that followed. The release
run (r20) repeats all of it from a clean clone.

Base and endpoints
------------------

The tree's ``make eco`` rebuilt release 1.2's final DEF byte for byte (SHA-256
``f6ede13b...``, the figure that ``eco/metal_eco.mk`` holds). The endpoints
that the RTL change alters were listed by hand and confirmed on the two
synthesized netlists:

::

  random patterns only (2,048):  0 changed endpoints of 15658
  directed (524,288 patterns: ring address, valid, write and ack swept; counters at all ones in half):
  0 new cells, 0 dropped, 11 changed endpoints, 0 changed outputs, of 15658 endpoints
    changed u_ring_node.status_dirty$_DFFE_PP_/D
    changed u_ring_node.u_counters.g_counter[1].u_gate.u_icg/ENA   (and [2] to [8])
    changed u_ring_node.u_regs.ring_out_data[16]$_DFF_P_/D
    changed u_ring_node.u_regs.ring_out_data[17]$_DFF_P_/D
  PASS the 11 changed endpoints are the 11 expected in eco/release_1_3_endpoints.txt

A list without ``ring_out_data[17]`` fails (``FAIL changed, but not
expected``). Before that, an equivalence run of the patched RTL against
release 1.2's netlist ended NOT-EQUIVALENT at ``ring_out_data[16]`` and listed
591 differing points, most of them downstream of the first difference, so it
served as a cross-check only.

The edits
---------

Each counter's gate enable was a NAND2 of the event flop's inverted output and
the reset; the same inverted output also fed the AND tree of the snapshot
flag. Both loads now take "event absent or counter full", built by an AOI21
or AOI22 of the carry into bit 15, bit 15 and the event, and an inverter
(counter 5: an inverter and an OAI21 of the carry's and bit 15's inverted
nets, where the island's AOIs were taken). Read data bit 16 loses the ``ID``
select at one OA211 input, tied to 1 by a NOR2 spare whose inputs stay on the
tie net; bit 17 gains it by ANDing one AO32 input with the same select (a
NAND2 and an inverter). The planner found each from the netlist's function
and checked the result on the directed patterns before anything was written.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Edit
     - Spares (island)
     - Pins rewired
   * - counters 1 and 2
     - AOI21, AOI22, two INVx1 (``spare_delay_profile_0``, 7.8 and 7.1 um
       from their cells)
     - ``_47455_/A``, ``_77816_/E``; ``_47456_/A``, ``_77816_/B``
   * - counters 3, 4 and 5
     - AOI21, AOI22, two INVx1, INVx4, OAI21 (``spare_ring_node_1``)
     - ``_47457_/A``, ``_77816_/C``; ``_47458_/A``, ``_77816_/D``;
       ``_47459_/A``, ``_77815_/A``
   * - counter 6
     - AOI21, INVx1 (``spare_correlator_1``)
     - ``_47460_/A``, ``_77815_/B``
   * - counter 7
     - AOI21, INVx1 (``spare_descrambler_1``, 12.0 um)
     - ``_47461_/A``, ``_77815_/C``
   * - counter 8
     - AOI21, INVx1 (``spare_ring_node_0``)
     - ``_47462_/A``, ``_77815_/D``
   * - read data bits 16 and 17
     - NOR2 as a constant 1; NAND2 and INVx1 (``spare_ring_node_3``)
     - ``_47848_/C`` (was ``_10860_``), ``_47857_/A1`` (was ``_10990_``)

19 spares in 6 islands, 74 pin edits, 19 new nets, 51 nets to route. The full
list, with each spare's new nets and the net each pin replaces, is
``runs/release_1_3_edits.tsv``, written by ``eco/metal_edits.py``. No gate lost
its last load, and no spare flop was needed.

Routing and checks
------------------

With every other net held as special wiring, the 51 nets routed in 4 s with
no violation, 642.3 um of wire against 296.4 um before (+345.9 um), on M2 to
M6 and V1 to V5, none on M1 or M7. Every cell kept its master, place and
orientation, and the grid and pins were unchanged. The final netlists changed
at exactly the 11 endpoints, and the final netlist is equivalent to the
patched RTL (28 s). The stage took 3 min 19 s on 4 threads from the rebuilt
base. Its timing on the extracted wires, one session per mode and corner:

::

  func  SS: setup  28.0 ps, hold 14.9 ps     shift SS: setup 4193.0 ps, hold 9.2 ps
  func  TT: setup 290.3 ps, hold 11.5 ps     shift TT: setup 4416.4 ps, hold 8.3 ps
  func  FF: setup 372.5 ps, hold  6.0 ps     shift FF: setup 4492.8 ps, hold 5.1 ps
  worst setup through the new nets (SS): +164.6 ps, g_counter[6].value[0] to status_dirty
  worst hold through the new nets (FF):  +56.0 ps, ev_occ_no_desc to g_counter[1]'s gate enable

The first sign-off of the change (``signoff run
signoff/moonbow_slr_release_1_3.toml``) gave SIGNOFF PASS, 30 passed, with
``frozen`` 9 of 9 (``cells_added``, ``cells_removed``, ``cells_resized``,
``cells_moved`` all 0, ``nets_rerouted`` 51) and the goals met. The GDS
comparison found M2, V1, V2, M3, V3, M4, V4, M5, V5 and M6 changed, and M1,
M7, the layers of the cells and the grid's layers above M7 unchanged.

Review and fixes
----------------

A review of the changed sections (H1 to H7 in the design review) found that
the stage piped its planner and its DEF comparison into ``tee``, so that
their failures did not stop it; that the grid below V7 was held by no failing
check; that the patterns try each address once; that the database built from
the DEF had lost the spares' dont_touch marks; and three faults of the
documents. The stage now keeps every step's status, writes the edits only
when the plan passes, proves the final netlist equivalent before timing, sets
774 dont_touch cells and 51 nets again from the base database, and tells a
free spare by its connections. The rerun gave the same edits and figures.
``make metal-cases`` then showed each of the stage's checks failing on a bad
input, and ``make metal-layers-case`` the GDS comparison failing on a moved
cell.

Not run here: the hand-off and the release bars, which r20 runs.
