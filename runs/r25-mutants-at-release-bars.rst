r25: the mutant check at the release bars, and the macro pin probe
=================================================================

Release 1.4 (r24) fails ``--release`` on mutants alone. This run repeats
what sign-off does with the survivors and judges the four SRAM gate
survivors by what reaches their macros. It ran on release 1.4's sources
without a layout, at 4 threads beside other work.

Sign-off with the release bars
------------------------------

``signoff run signoff/moonbow_slr.toml --release`` (8 min 21 s, of which the
mutant check took 500 s; ``--only`` cannot be combined with ``--release``):

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   set aside by rule, without proof, and redrawn: 92

Every survivor's proof command is ``prlimit --cpu=20 --core=0`` around the
equivalence engine, and each of the nine proof logs (0, 14, 19, 20, 24, 25,
26, 93, 100) is empty. The configuration sets ``patience = 4``, which
multiplies every tool's time-out, and the proofs' CPU limit stayed at 20 s. The survivors'
lines of ``mutants.csv``:

.. code-block:: text

   0,all,survived,,"rtl/first_path.sv:479: 'state_q == INTERPOLATE' stuck at 1, in the logic of u_first_path.fraction_setup"
   14,all,survived,,"rtl/ring_node.sv:316: '!core_rst_n' stuck at 1, in the logic of u_ring_node.status_changed"
   19,all,survived,,rtl/clock_gate.sv:9: u_first_path.u_work_gate.enable stuck at 1 at pin ENA of u_first_path.u_work_gate.u_icg
   20,all,survived,,"rtl/sram_256x64.sv:18: '!rst_n' inverted, in the logic of u_est_buffer.g_bank[0].g_part[0].u_ram.gate_enable"
   24,all,survived,,"rtl/regfile_64x64.sv:20: u_re_fifo.u_storage.rst_n inverted in '!rst_n', in the logic of u_re_fifo.u_storage.gate_enable"
   25,all,survived,,"rtl/sram_128x64.sv:18: '!rst_n' inverted, in the logic of u_peer_context.u_param_ram.gate_enable"
   26,all,survived,,"rtl/sram_256x32.sv:18: u_est_buffer.g_bank[0].g_part[0].u_ram.rst_n inverted in '!rst_n', in the logic of u_delay_profile.u_ram.gate_enable"
   93,control,survived,,"rtl/first_path.sv:615: bit 5 of the value after 'step_q <= step_q - 6'd1;' stuck at 0 in 'if (reads_done) begin', in the logic of u_first_path.step_q (Yosys's $mux, pin A, bit 5 of 6)"
   100,control,survived,,"rtl/first_path.sv:79: 'group_generate[position] | (group_propagate[position] & group_generate[low])' stuck at 1, in the logic of u_first_path.above"

Sign-off mutates one net of the flattened netlist, so mutant 20 hits one estimate bank
(``g_bank[0].g_part[0]``), not all ten 256x64 instances, and mutant 26 names
the shared core reset net by the estimate bank's alias while the cell it
changes feeds the profile SRAM's gate.

Macro pin probe
---------------

``make mutant-pin-probe`` (387 s, 4 threads) ran all twelve runs of the
design's bench on the RTL and on one copy for each of the four mutants and
for all ten 256x64 wrappers at once, and compared the pins of every macro
instance behind the mutated wrapper cycle by cycle. All runs passed their own
checks, patched or not.

.. code-block:: text

   case                               runs  instance-cycles  differing  while enabled  in reset windows
   20  est bank [0][0] (10 instances)   12       19,313,876  1,918,691              0    12,140 / 117,864
   24  register file                    12        2,593,157  1,680,955              0    13,086 / 16,472
   25  parameter SRAM                   12        2,145,985  2,037,495              0    12,877 / 12,880
   26  profile SRAM                     12        2,145,985  2,125,621              0    12,804 / 12,880
   all ten 256x64 instances             12       19,313,876 18,064,247              0   115,574 / 117,864
   PIN PROBE PASSED

The differences are of two kinds: edges only in the mutant (idle cycles
outside reset) and edges only on the RTL (during a reset, where the mutated
gate stays shut). No pin differs at an edge that both have. The four reset
runs show 3 to 8 reset windows each. The bad case
``pin_probe/sram_gate_stuck_0`` (the 256x64 gates held shut) failed with
749,691 differing cycles while enabled, and the target requires that.

Outcome
-------

The four SRAM gate survivors change only an idle macro's clock pin, which
sign-off's help sets aside and its run did not, and the other proofs stop at
its CPU limit. ``signoff/pending`` now holds ``moonbow_slr:mutants:all`` with
a reason that starts with ``tool:``. The activity runs of the extra bench and
``make gate-mutants`` stand in for the six mutants that act only when a
clock gate opens.

Control survivors 93 and 100 came with release 1.4's retimed detector. A
second extra bench, ``moonbow_first_path_tb``, which drives only the block's
ports, catches 100 (a power one above the threshold is reported at the later
tap); the control draw then reads 19 of 20. Mutant 93 is equivalent:
``make first-path-proof`` proves ``step_q`` at 0 in every state without a
count, and its bad case is not proved. At a release only the design's own
runs count, so both stay survivors there.
