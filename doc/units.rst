Moonbow-SLR units
=================

This page fixes the ports between the units of ``moonbow_slr``, so that each
unit can be written and tested on its own. The behaviour behind the ports is
in the specification and the interface specification.

Conventions
-----------

* One module per file, ``rtl/NAME.sv``; SystemVerilog, ``always_ff`` and
  ``always_comb``; no initial blocks, delays or system tasks in RTL
  (assertions aside).
* Resets are active-low, synchronous, and come from ``reset_ctrl``. A unit's
  port ``rst_n`` is its domain's internal reset. Crossing logic takes the
  crossing reset named below.
* A valid/ready pair follows AXI rules. A pulse (``*_pulse``, ``ev_*``) is one
  clock cycle high.
* Macros, clock gates and synchronizers are only instantiated through their
  wrappers. Every unit with clock gates has an input ``scan_en`` that goes to
  the gates' ``test_enable``.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Ports and behaviour
   * - ``sync_bits``
     - parameter ``WIDTH`` (1); ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``.
       Two flops per bit, ``stage1_q`` then ``stage2_q``, no reset.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``. One
       ``ICGx1_ASAP7_75t_L`` (pins CLK, ENA, SE, GCLK) named ``u_icg``.
   * - ``sram_256x64``
     - ``clk``, ``rst_n``, ``scan_en``, ``clock_enable``, ``ce``, ``we``,
       ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``; ``fakeram_256x64``
       named ``u_macro``, clocked through a ``clock_gate`` named
       ``u_clock_gate`` that is open on ``clock_enable`` or ``!rst_n``
       (``scan_en`` its test enable). ``clock_enable`` must be high in every
       cycle with ``ce`` high (an assertion checks it); it may be ``ce``
       itself. A read (``ce`` 1, ``we`` 0) gives ``rdata`` after the next
       rising edge; ``rdata`` holds otherwise.
   * - ``sram_256x32``
     - the same with 32-bit data; ``fakeram7_256x32``.
   * - ``sram_64x256``
     - the same with ``addr[5:0]``, 256-bit data; ``fakeram7_64x256``.
   * - ``sram_128x64``
     - the same with ``addr[6:0]``, 64-bit data; ``fakeram7_128x64``.
   * - ``regfile_64x64``
     - ``wclk``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``, ``rclk``,
       ``rst_n``, ``scan_en``, ``read_clock_enable``, ``re``, ``raddr[5:0]``,
       ``rdata[63:0]``; ``fakeregfile_64x64`` with the write mask all ones.
       Its ``rclk`` passes through ``u_clock_gate``, open on
       ``read_clock_enable`` or ``!rst_n``, which must be high in every cycle
       with ``re`` high; ``wclk`` is ungated. A read gives ``rdata`` after the
       next ``rclk`` edge.

The simulation models of the macros are in ``models/``: a read registers
the addressed word, a write changes only the addressed word, and ``rdata``
holds during a write.

Reset controller
----------------

``reset_ctrl`` takes the four clocks, the four reset pins and ``scan_mode``
and gives, each synchronous to the clock named first:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Low while
   * - ``core_rst_n``, ``fab_rst_n``, ``smp_rst_n``, ``ring_rst_n``
     - the domain's internal reset is on
   * - ``core_smp_rst_n``, ``core_fab_rst_n``, ``core_ring_rst_n``
     - core is in reset, or the other domain is busy (core side of that
       crossing)
   * - ``smp_core_rst_n``, ``fab_core_rst_n``, ``ring_core_rst_n``
     - that domain is in reset, or core is busy (its side of the crossing
       with core)

With ``scan_mode`` 1 every output is 1.

Unit ports
----------

Core-domain units have ``clk`` (clk_core), ``rst_n`` (``core_rst_n``) and
``scan_en`` unless stated.

``re_fifo``
  Write side on ``clk_smp`` with ``wr_rst_n`` (``smp_core_rst_n``):
  ``re_valid``, ``re_ready``, ``re_data[47:0]``, ``re_index[15:0]``.
  ``re_ready`` is registered and 0 while ``wr_rst_n`` is low or the FIFO is
  full. Read side on ``clk_core`` with ``rd_rst_n`` (``core_smp_rst_n``):
  ``out_valid``, ``out_ready``, ``out_data[63:0]`` = {index, data}.

``descrambler``
  ``smp_rst_n`` (``core_smp_rst_n``, to see an smp reset); input
  ``in_valid``, ``in_ready``, ``in_data[63:0]``; ``cfg_enable``; descriptor
  staging ``desc_valid``, ``desc_pop`` (pulse), ``desc_peer[6:0]``,
  ``desc_tag[3:0]``, ``desc_hyps[7:0]`` (1 to 128, already mapped),
  ``desc_seed[30:0]``, ``desc_rx_time[31:0]``, ``desc_tx_time[31:0]``,
  ``desc_turnaround[31:0]``; estimate writes ``est_wr_en``,
  ``est_wr_bank``, ``est_wr_addr[9:0]``, ``est_wr_data[63:0]``; occasion
  handoff ``occ_valid``, ``occ_ready``, ``occ_bank``, ``occ_peer``,
  ``occ_tag``, ``occ_hyps``, ``occ_rx_time``, ``occ_tx_time``,
  ``occ_turnaround``; ``bank_release_pulse``, ``bank_release_id`` (from the
  correlator); events ``ev_occ_no_desc``, ``ev_occ_tag_mismatch``,
  ``ev_occ_truncated``, ``ev_occ_reset``, ``ev_desc_dropped``,
  ``ev_re_dropped``. The descrambler keeps the two banks' states. A bank is
  busy from its handoff to its release and is not filled meanwhile.

``est_buffer``
  Write port as above. Read port ``rd_en``, ``rd_bank``, ``rd_addr[9:0]``;
  ``rd_data[63:0]`` two cycles later (SRAM, then the bank's output
  register).

``correlator``
  Parameter ``LANES``. Occasion handoff and bank release as above; est read
  port; ``cfg_shift[4:0]``, ``cfg_hyp_step[19:0]``, ``cfg_hyp_base[19:0]``
  taken at each occasion start; profile writes ``prof_wr_en``,
  ``prof_wr_addr[7:0]``, ``prof_wr_data[31:0]``; profile handoff
  ``prof_done_pulse`` with ``prof_peer``, ``prof_tag``, ``prof_hyps``,
  ``prof_rx_time``, ``prof_tx_time``, ``prof_turnaround`` (held until the
  next pulse), and ``prof_release_pulse`` from the detector; event
  ``ev_profile_wait``. The first profile write of an occasion waits until the
  previous occasion's profile is released.

``delay_profile``
  Write port from the correlator, read port ``rd_en``, ``rd_addr[7:0]``,
  ``rd_data[31:0]`` two cycles later. A write and a read never meet by
  construction; an assertion checks it.

``first_path``
  ``prof_done_pulse`` and the descriptor fields in; profile read port;
  ``cfg_factor[7:0]``; ``prof_release_pulse`` out; detection out:
  ``det_valid``, ``det_ready``, ``det_peer``, ``det_tag``,
  ``det_rx_time``, ``det_tx_time``, ``det_turnaround``, ``det_found``,
  ``det_delay[15:0]``, ``det_phase0[15:0]``, ``det_phase1[15:0]``,
  ``det_antenna``. The detector may start the next occasion only after
  ``det_ready`` took the previous one.

``kalman_unwrap``
  Detection in; context port to ``peer_context``: ``ctx_rd_valid``,
  ``ctx_rd_ready`` (granted, peer not locked), ``ctx_rd_peer[6:0]``;
  ``ctx_state[255:0]`` and ``ctx_param[63:0]`` valid with
  ``ctx_data_valid``; ``ctx_wr_valid``, ``ctx_wr_state[255:0]`` (always to
  the peer of the last read); result out ``res_valid``, ``res_ready``,
  ``res_data[127:0]``; event ``ev_occ_done`` (one per record handed over).

``peer_context``
  ``clk_core``, ``clk_fab``, ``rst_n`` (``core_rst_n``), ``core_fab_rst_n``,
  ``fab_core_rst_n``; the Kalman context port; the ``fab_ctx_*`` ports;
  event ``ev_ctx_error`` (core domain).

``result_queue``
  ``clk_core``, ``clk_fab``, ``core_fab_rst_n`` (core side),
  ``fab_rst_n``, ``fab_core_rst_n``; ``res_valid``, ``res_ready``,
  ``res_data`` on clk_core; the ``fab_res_*`` ports.

``ring_node``
  Parameter ``LANES``. ``clk_ring``, ``clk_core``, ``ring_rst_n``,
  ``ring_core_rst_n``, ``core_ring_rst_n``, ``core_rst_n``; the ``ring_in_*``
  and ``ring_out_*`` ports; core side: the ``cfg_*`` outputs and the
  descriptor staging toward the descrambler, and every ``ev_*`` input, which
  it counts in the status counters.
