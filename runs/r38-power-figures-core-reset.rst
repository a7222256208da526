r38: the core reset's context crossing, and release 1.6's stated power figures
==============================================================================

Two changes in one layout of both outlines. The RTL mends the context
crossing at a core reset, and the flow takes back the logic power by which
run r37's layouts exceeded three of release 1.6's stated figures (run r35:
strip idle 1.768, corner idle 1.664, strip workload 17.66 and corner
workload 17.18 mW, at TT and 0.832 ns with all SRAM power left out).

Core reset and the context crossing
-----------------------------------

At a core reset fab's side of the context crossing went into reset in the
fab cycle in which fab saw core's ``busy``, while core's side ran on until
core's internal reset began. A store's word 0 that waited for its peer's
write-back was then served after fab had cleared its request toggle, and
the context unit's assertion stopped the run:

.. code-block:: text

   [68524.620 ns] peer 68: core pin falls -7 cycles and 0.100 ns from the write-back, low 150 ns
   [68532000] %Error: peer_context.sv:392: Assertion failed in moonbow_reset_tb.dut.u_peer_context.answer_for_request

Fab now holds its side of the fabric crossings out of reset until it sees,
through a second synchronizer bit beside ``busy``, that core's internal reset
has begun; its context port still closes when it sees ``busy`` (two flops and
one gate). The status snapshot's hold register no longer reloads during a
ring reset, since the ring side can still take a request that core has
lowered. The other crossings were read for the same fault and need no
change (specification, "Resets"). The reset bench's new run
``core_store_wait`` failed as above on the RTL before the mend, and passes
after it at 0.832 and 1.0 ns and with 6 and 8 lanes.

Where the power went
--------------------

By class, r35 against r37 (sign-off's per-instance power on the runs that
the figures come from):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Corner, mW
     - idle, r37 - r35
     - workload, r37 - r35
   * - tree buffers
     - +0.047
     - +0.266
   * - repair buffers and logic
     - +0.018
     - +0.138
   * - hold buffers
     - 0.000
     - +0.025
   * - registers and gates
     - -0.006
     - -0.056

Three causes were found:

* The 66 spare clock gates hang on the tree. The builder reached their
  islands, spread over the die, with buffers of their own that serve no
  register: 26 buffers drawing 0.235 mW (corner) and 0.243 mW (strip) idle
  and on the workload (``make clock-power``, run r37).
* The tree step weighed only the free stages, so its small clusters put
  more buffers behind the gates, which the lanes' gates keep open for most
  of the workload.
* Timing repair leaves cells upsized and SLVT where the paths have slack to
  spare: 1,695 SLVT cells in r37's corner against 578 in r35's.

The mends
---------

* Power recovery (``repair_timing -recover_power 100``) at the end of the
  first global route. On r37's corner global route it took the workload's
  combinational power at SS from 8.88 to 8.23 mW with setup still met on the
  flow's estimate (worst 19.2 to 12.7 ps). The stock recovery step of the
  global route stops in the layout tool on a two-corner layout (tools/).
* Spare clock gates off the tree while it is built. Each then hangs on the
  nearest net that clocks registers of its own unit below no gate but an
  upper gate, or on the nearest free net that clocks registers where its
  unit has none within 60 um. Hung on the nearest free net alone (layout
  t4), 20 islands stretched one leaf of the corner's clk_core to 100 ps of
  slew, the routed round's far-pin move took that leaf's registers onto an
  SRAM branch and the register spread came to 84 ps. The far-pin move now
  takes only nets that clock registers. Hung on nets at any level (t6), the
  top nets' wires grew and clk_core came out 102 ps late, so that layout was
  stopped.
* Tree builds judged on both runs: each build's free-stage power counts
  for the idle run and again for the workload, with the stages behind the
  gates weighted by their gate's open share on r37's workload runs
  (``flow/gate_open_shares.tsv``). A late build's root is sized in its trial
  as the global route sizes it, and the settings grew from 20 to 32.
* SRAM clock gates: the strip's RE FIFO read gate stood 177 um from its
  SRAM, and its pin missed its lead at the routed round (t1,
  ``u_re_fifo.u_storage.u_macro/rclk clocked 21.9 ps off its aim``). The
  strip now places every SRAM gate beside its pin. In the corner that cost
  0.034 mW of idle power in longer free SRAM trunks (t2), so there only a
  gate beyond the group span moves, and none does.
* Routed round: a tree late beyond the tolerance with an insertion chain
  whose last buffer overshoots is now sized toward the aims, as a tree with
  no chain was (t2's strip had stopped at +10.4 ps).

Layouts on the way, at the tree step's free-stage power (SS) and the
power figures where they were measured:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Layout
     - Change
     - strip
     - corner
   * - t1
     - recovery, builds judged on both runs
     - stopped at the routed round (RE FIFO pin)
     - idle 1.735, workload 16.63 mW
   * - t2
     - every SRAM gate at its pin
     - stopped (insertion +10.4 ps)
     - idle 1.773, workload 16.73 mW
   * - t4
     - spare gates off the tree, on the nearest free leaf
     - stopped (SRAM pins in the trim)
     - idle 1.660, workload 16.70 mW, spread 84 ps
   * - t7
     - spare gates by unit, far-pin move on register nets
     - release run below
     - release run below

Release run
-----------

Clean clones of commit 3e2833b at 7 threads (layout t7). Each outline was
laid out with ``make eco extracted-spef`` (``OUTLINE=corner`` for the
corner), release 1.3's layout was rebuilt at its commit for the strip's
``[frozen]`` check, and the sign-off steps then ran as ``make signoff`` and
``make signoff-corner`` run them, with ``--record``. The clones first had no
sibling lock folder, so the corner's two configurations reported ``lock``
as N/A; ``--only lock`` runs of both passed once it was linked, before the
strip's sign-off, which compared it. The corner's 1.0 ns run was killed for
memory when the strip's two sign-off runs started beside it, a second
attempt stopped when the disk filled with earlier trial layouts, and the
third ran beside nothing but CI. The corner's hand-off ran again once that
run's report existed, since the first had left the 1.0 ns comparison
unchecked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Verdict
   * - strip, ``moonbow_slr`` and ``moonbow_slr-1g``
     - SIGNOFF PASS, 29 passed each, ``frozen`` 0 changes
   * - corner, ``moonbow_slr-corner`` and ``moonbow_slr-corner-1g``
     - SIGNOFF PASS, 27 passed and ``lock`` N/A (grade), 28 passed (1.0 ns, run
       again alone); ``--only lock`` passed for both
   * - own checks
     - 6 of 7 in each outline; the clock-tree check fails (below)
   * - footprint, equivalence
     - strip footprint equal to release 1.3's, corner's to its script's;
       both final netlists EQUIVALENT
   * - hand-offs
     - HANDOFF PASSED, 8 of 8 in each outline (the corner's second run,
       with the 1.0 ns report)
   * - ``make power-held`` (idle runs of both layouts, workload from the
       grade's sign-off)
     - POWER HELD

.. code-block:: text

   strip, 0.832 ns (1.0 ns: setup 0.171 ns)
   setup/func/SS  0.002523 ns, u_kalman_unwrap.reseed_q -> u_peer_context.u_state_ram_1.u_macro/wd_in[191]
   hold/func/FF   0.00509 ns; hold/shift/FF 0.0032 ns
   drop/VDD 1.251 %, drop/VSS 1.5053 % at clkbuf_leaf_3_clk_core (123.066, 2.16)
   total 68.37 mW on the run test=workload, mode func, corner TT

   corner, 0.832 ns (1.0 ns: setup 0.176 ns)
   setup/func/SS  0.008345 ns, u_kalman_unwrap.updates_q[0] -> u_peer_context.u_state_ram_1.u_macro/wd_in[174]
   hold/func/FF   0.005192 ns; hold/shift/FF 0.003359 ns
   drop/VDD 1.1271 %, drop/VSS 1.387 % at u_re_fifo.u_storage.u_macro (5.206, 16.08)
   total 68.27 mW on the run test=workload, mode func, corner TT

   run                       logic (mW)  held (mW)    margin
   strip idle                     1.637      1.768    +0.131
   corner idle                    1.641      1.664    +0.023
   strip workload                16.800      17.66    +0.860
   corner workload               16.700      17.18    +0.480
   POWER HELD

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - strip r37
     - strip r38
     - corner r37
     - corner r38
   * - idle logic power (mW)
     - 1.760
     - 1.637
     - 1.723
     - 1.641
   * - workload logic power (mW)
     - 17.67
     - 16.80
     - 17.55
     - 16.70
   * - setup at SS, 0.832 ns (ps)
     - +39.0
     - +2.5
     - +30.3
     - +8.3
   * - SLVT share
     - 2.1%
     - 1.8%
     - 3.1%
     - 2.2%
   * - hold buffers
     - 5.34%
     - 5.49%
     - 5.03%
     - 5.63%
   * - clk_core register spread at SS (ps)
     - 17.1
     - 18.5
     - 14.5
     - 23.0
   * - clk_core mean off its aim, SS / FF (ps)
     - -3.9 / +2.0
     - +6.1 / +10.7
     - +3.8 / +3.0
     - +4.3 / +2.9
   * - clk_fab mean off its aim, SS / FF (ps)
     - +1.7 / -2.0
     - +1.1 / -3.1
     - +2.2 / +3.0
     - +13.5 / +9.8

The recovery gives the paths' spare slack to power, so setup at SS is now a
few picoseconds in both outlines; the routed repair and the ECO rounds held
it at or above zero.

The clock-tree misses
---------------------

.. code-block:: text

   strip   FAIL clk_core mean insertion  165.7 ps mean at the registers at FF, +10.7 ps from release 1.1's 155.0 (at most 10 apart)
   corner  FAIL clk_core register spread 23.0 ps from the earliest to the latest register at SS (at most 20)
   corner  FAIL clk_fab mean insertion   208.2 ps mean at the registers at SS, +13.5 ps from release 1.5's 194.7 (at most 10 apart)

The routed clock round judges its edits on the placement estimate with the
difference to the extraction held as an offset. In the corner it added two
insertion delay buffers to clk_fab, which it read as bringing the mean to
+1.7 ps; on the layout tool's own extraction after the round clk_fab's mean
had moved 24 ps, and the final extraction gives +13.5 ps. The trim after the
round sizes gates on that extraction but does not tune the insertion again,
and it left the descrambler's input registers 7 ps early in the corner. In
the strip the round read clk_core at -0.0 / +5.3 ps at SS / FF and the final
extraction gives +6.1 / +10.7 ps. These stay open (rows
``clock_tree_strip`` and ``clock_tree_corner``); the next step is to tune
the insertion chain and the early gates once more, sizes only, on the
extraction that the ECO rounds read.

Not run
-------

* The four configurations with ``--release``: run r36 saw them fail on the
  mutant check alone (the ``tool:`` row).
* ``make clock-power`` on the final layouts, and ``make idle-power`` against
  release 1.3.
* Layouts t5a and t5b (the strip with every SRAM gate moved, or those beyond
  40 um) were stopped before their routed rounds ended, once t4's corner
  showed the spare-gate slew.
