{
 "top": "moonbow_slr",
 "files": [
  "rtl/sync_bits.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_64x256.sv",
  "rtl/sram_128x64.sv",
  "rtl/regfile_64x64.sv",
  "rtl/reset_domain.sv",
  "rtl/reset_ctrl.sv",
  "rtl/re_fifo.sv",
  "rtl/gold_advance.sv",
  "rtl/descrambler.sv",
  "rtl/est_buffer.sv",
  "rtl/sine_table.sv",
  "rtl/corr_lane.sv",
  "rtl/correlator.sv",
  "rtl/delay_profile.sv",
  "rtl/cordic.sv",
  "rtl/first_path.sv",
  "rtl/kalman_unwrap.sv",
  "rtl/peer_context.sv",
  "rtl/result_queue.sv",
  "rtl/handshake_tx.sv",
  "rtl/handshake_rx.sv",
  "rtl/desc_queue.sv",
  "rtl/ring_regs.sv",
  "rtl/status_counters.sv",
  "rtl/ring_node.sv",
  "rtl/moonbow_slr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.832,
   "target_ns": 0.832
  },
  {
   "port": "clk_fab",
   "period_ns": 1.664,
   "target_ns": 1.664
  },
  {
   "port": "clk_smp",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "clk_ring",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_smp_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "moonbow_slr_tb",
  "files": [
   "models/fakeram_256x64.sv",
   "models/fakeram7_256x32.sv",
   "models/fakeram7_64x256.sv",
   "models/fakeram7_128x64.sv",
   "models/fakeregfile_64x64.sv",
   "models/ICGx1_ASAP7_75t_L.sv",
   "tb/moonbow_model_pkg.sv",
   "tb/moonbow_activity_pkg.sv",
   "tb/moonbow_slr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_fab",
   "+test=reset_smp",
   "+test=reset_ring",
   "+test=backpressure",
   "+test=hyps",
   "+test=pairing",
   "+test=context",
   "+test=registers",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/moonbow_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x256",
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/moonbow_slr_func.sdc"
  ]
 },
 "goal": {
  "figure": "occasion_lane_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
