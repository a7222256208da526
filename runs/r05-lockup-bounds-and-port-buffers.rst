r05: hops bounded at the lockup latches, port buffers kept
==========================================================

r04's bound on the chain hops named every SI pin of each clock, and sign-off's
audit of that exception list had not ended after nine minutes. Every hop
between clocks starts at one of the 26 lockup latches that the stitching puts
in, so the bound now starts from those latches: two exceptions on 26 cells.
The functional mode then passed setup and hold at SS, TT and FF, and the
audit took its usual two minutes.

The same sign-off run still found three ``scan_in`` ports and ``scan_out[12]``
with no buffer, although the tree stage had given each ``scan_in`` one:
setup repair at global routing takes out buffers that it finds useless, and
took these. The tree stage now buffers every port that meets a cell directly
(tie cells aside) and marks the buffer dont_touch. Electrical then passed,
13 of 13 items.

Shift-mode hold at TT and FF still failed on the fabric inputs:

::

  fail hold/shift/TT: -0.008225 ns, fab_ctx_req_peer[2] to u_peer_context.slot_peer_q[2]$_DFF_P_/D; 73 of 16764 endpoints miss
  fail hold/shift/FF: -0.014211 ns, fab_ctx_req_data[110] to u_peer_context.slot_data_q[110]$_DFF_P_/D; 146 of 16764 endpoints miss

In shift mode every input is timed against the mean arrival of the one scan
clock, and the fabric registers sit on the clk_fab tree, which comes 25 ps
after the mean. The ECO's shift round had seen these paths meet hold by
5.7 ps. Timing the same path in the layout tool and in sign-off showed why:
for the minimum input delay as the constraints set it, the tool counts from
the reference pin's late arrival (140.2 ps at FF), and sign-off from its early
one (121.6 ps). Setting the minimum delay again on its own, in a session of
one corner, gives the early arrival and the same -12.3 ps that sign-off
reports. With both corners loaded the tool still differs, so r06 runs the
shift rounds one corner at a time.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - r04
     - r05
   * - electrical, port buffers
     - 10 ports bare
     - pass
   * - setup, functional (SS)
     - -444 ps (r03), met in r04's reports
     - met
   * - hold, functional (FF)
     - met, +5.1 ps
     - met
   * - hold, shift (FF)
     - met, +0.5 ps (scan_in only)
     - -14.2 ps, 146 ends (fabric inputs)

The flow's own figures for r05: setup +36.1 ps on clk_core, hold +5.3 ps,
7,082 um2 of cells, 47,596 logic cells (12.3% SLVT), 4,391 hold buffers
(288 um2, 4.1%), detailed routing clean. clk_fab came out 25 ps after clk_core
(248.6 against 223.0 ps mean at SS): five delay buffers at its root, where the
tree stage's estimate had put it 7 ps late and routing added the rest.
