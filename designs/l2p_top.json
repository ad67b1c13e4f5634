{
 "top": "l2p_top",
 "files": [
  "rtl/l2p_pkg.sv",
  "rtl/l2p_icg.sv",
  "rtl/l2p_sram.sv",
  "rtl/l2p_sync.sv",
  "rtl/l2p_rst_sync.sv",
  "rtl/l2p_bank_engine.sv",
  "rtl/l2p_bank_lookup.sv",
  "rtl/l2p_bank_slots.sv",
  "rtl/l2p_bank_storage.sv",
  "rtl/l2p_bank.sv",
  "rtl/l2p_update_back.sv",
  "rtl/l2p_update_buffer.sv",
  "rtl/l2p_update_engine.sv",
  "rtl/l2p_update_front.sv",
  "rtl/l2p_update_repack.sv",
  "rtl/l2p_update_respond.sv",
  "rtl/l2p_update_search.sv",
  "rtl/l2p_update.sv",
  "rtl/l2p_ring_cdc.sv",
  "rtl/l2p_ring_frame.sv",
  "rtl/l2p_ring_regs.sv",
  "rtl/l2p_ring_node.sv",
  "rtl/l2p_top_engine_arbiter.sv",
  "rtl/l2p_top_fill.sv",
  "rtl/l2p_top_flush.sv",
  "rtl/l2p_top_lookup_port.sv",
  "rtl/l2p_top_md_router.sv",
  "rtl/l2p_top_meta_arbiter.sv",
  "rtl/l2p_top_request_xbar.sv",
  "rtl/l2p_top_response_queue.sv",
  "rtl/l2p_top_slot_command.sv",
  "rtl/l2p_top_update_port.sv",
  "rtl/l2p_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "l2p_tb",
  "files": [
   "tb/l2p_ref_pkg.sv",
   "tb/l2p_tb_types_pkg.sv",
   "tb/l2p_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=update_interval",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=fill_edges",
   "+test=conflicts",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
   "+test=ring",
   "+test=ring_resets",
   "+test=ordering"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/l2p_ref_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "l2p_bank",
  "l2p_update"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/l2p_top/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ]
}
