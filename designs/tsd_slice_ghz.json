{
 "top": "tsd_slice",
 "files": [
  "rtl/lib/tsd_clock_gate.v",
  "rtl/lib/tsd_sram_256x64.v",
  "rtl/slice/tsd_slice_clear.v",
  "rtl/slice/tsd_slice_input_queue.v",
  "rtl/slice/tsd_slice_pending_entry.v",
  "rtl/slice/tsd_slice_pending_table.v",
  "rtl/slice/tsd_slice_accept.v",
  "rtl/slice/tsd_slice_plru.v",
  "rtl/slice/tsd_slice_lookup.v",
  "rtl/slice/tsd_slice_multicast.v",
  "rtl/slice/tsd_slice_completion.v",
  "rtl/slice/tsd_slice_ring_node.v",
  "rtl/slice/tsd_slice.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tsd_tb",
  "files": [
   "rtl/lib/tsd_sync.v",
   "rtl/lib/tsd_reset_sync.v",
   "rtl/top/tsd_credit_counter.v",
   "rtl/top/tsd_credit_return.v",
   "rtl/top/tsd_pick_two.v",
   "rtl/top/tsd_round_robin_two.v",
   "rtl/top/tsd_pair_fifo.v",
   "rtl/top/tsd_request_hash.v",
   "rtl/top/tsd_request_buffer.v",
   "rtl/top/tsd_request_router.v",
   "rtl/top/tsd_dispatch_queue.v",
   "rtl/top/tsd_staging_buffer.v",
   "rtl/top/tsd_slice_link.v",
   "rtl/top/tsd_output_arbiter.v",
   "rtl/top/tsd_ack_router.v",
   "rtl/top/tsd_completion_merge.v",
   "rtl/top/tsd_tracker.v",
   "rtl/top/tsd_link_control.v",
   "rtl/top/tsd_reset_control.v",
   "rtl/top/tsd_crossing.v",
   "rtl/top/tsd_ahb_slave.v",
   "rtl/top/tsd_config_master.v",
   "rtl/top/tsd_register_block.v",
   "rtl/top/tsd_top.v",
   "tb/tsd_tb_if.sv",
   "tb/tsd_tb_pkg.sv",
   "tb/tsd_core_model.sv",
   "tb/tsd_ref_model.sv",
   "tb/tsd_scoreboard.sv",
   "tb/tsd_traffic.sv",
   "tb/tsd_mesh_stop.sv",
   "tb/tsd_ahb_master.sv",
   "tb/tsd_runs.sv",
   "tb/tsd_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload +period_ns=1.0",
   "+test=latency +period_ns=1.0",
   "+test=fill_full +period_ns=1.0",
   "+test=inv_only +period_ns=1.0",
   "+test=core_reset +period_ns=1.0",
   "+test=fab_reset +period_ns=1.0",
   "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7 +period_ns=1.0",
   "+test=mesh_reset +period_ns=1.0",
   "+test=ordering +period_ns=1.0",
   "+test=set_spread +period_ns=1.0",
   "+test=parity +period_ns=1.0",
   "+test=random +seed=3 +period_ns=1.0"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/tsd_ref_model.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slice/config.mk",
  "sdc": [
   "constraints/tsd_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_requests_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "The Readout Bus of the ATLAS Level-1 Calorimeter Trigger Pre-Processor"
  ]
 }
}
