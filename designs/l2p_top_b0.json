{
 "top": "l2p_top",
 "files": [
  "build/b0/src/rtl/l2p_pkg.sv",
  "build/b0/src/rtl/l2p_icg.sv",
  "build/b0/src/rtl/l2p_sram.sv",
  "build/b0/src/rtl/l2p_sync.sv",
  "build/b0/src/rtl/l2p_rst_sync.sv",
  "build/b0/src/rtl/l2p_bank_engine.sv",
  "build/b0/src/rtl/l2p_bank_lookup.sv",
  "build/b0/src/rtl/l2p_bank_slots.sv",
  "build/b0/src/rtl/l2p_bank_storage.sv",
  "build/b0/src/rtl/l2p_bank.sv",
  "build/b0/src/rtl/l2p_update_back.sv",
  "build/b0/src/rtl/l2p_update_buffer.sv",
  "build/b0/src/rtl/l2p_update_engine.sv",
  "build/b0/src/rtl/l2p_update_front.sv",
  "build/b0/src/rtl/l2p_update_repack.sv",
  "build/b0/src/rtl/l2p_update_respond.sv",
  "build/b0/src/rtl/l2p_update_search.sv",
  "build/b0/src/rtl/l2p_update.sv",
  "build/b0/src/rtl/l2p_ring_cdc.sv",
  "build/b0/src/rtl/l2p_ring_frame.sv",
  "build/b0/src/rtl/l2p_ring_regs.sv",
  "build/b0/src/rtl/l2p_ring_node.sv",
  "build/b0/src/rtl/l2p_top_engine_arbiter.sv",
  "build/b0/src/rtl/l2p_top_fill.sv",
  "build/b0/src/rtl/l2p_top_flush.sv",
  "build/b0/src/rtl/l2p_top_lookup_port.sv",
  "build/b0/src/rtl/l2p_top_md_router.sv",
  "build/b0/src/rtl/l2p_top_meta_arbiter.sv",
  "build/b0/src/rtl/l2p_top_request_xbar.sv",
  "build/b0/src/rtl/l2p_top_response_queue.sv",
  "build/b0/src/rtl/l2p_top_slot_command.sv",
  "build/b0/src/rtl/l2p_top_update_port.sv",
  "build/b0/src/rtl/l2p_top.sv"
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
   "build/b0/src/tb/l2p_ref_pkg.sv",
   "build/b0/src/tb/l2p_tb_types_pkg.sv",
   "build/b0/src/tb/l2p_tb.sv"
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
   "+test=ordering",
   "+test=superblock",
   "+test=host_wait"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/b0/src/tb/l2p_ref_pkg.sv",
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
