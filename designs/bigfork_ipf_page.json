{
 "top": "bigfork_ipf",
 "files": [
  "build/page_src/rtl/ipf_pkg.sv",
  "build/page_src/rtl/bigfork_ipf.sv",
  "build/page_src/rtl/ipf_candidate.sv",
  "build/page_src/rtl/ipf_clock_gate.sv",
  "build/page_src/rtl/ipf_config.sv",
  "build/page_src/rtl/ipf_filter.sv",
  "build/page_src/rtl/ipf_front.sv",
  "build/page_src/rtl/ipf_l2_interface.sv",
  "build/page_src/rtl/ipf_lookup.sv",
  "build/page_src/rtl/ipf_prefetch_queue.sv",
  "build/page_src/rtl/ipf_record_sram.sv",
  "build/page_src/rtl/ipf_reset_sync.sv",
  "build/page_src/rtl/ipf_sequential.sv",
  "build/page_src/rtl/ipf_table_bank.sv",
  "build/page_src/rtl/ipf_table_sram.sv",
  "build/page_src/rtl/ipf_training.sv",
  "build/page_src/rtl/ipf_usefulness.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0417,
   "target_ns": 1.0417
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "bigfork_ipf_tb",
  "files": [
   "build/page_src/tb/ipf_model.sv",
   "build/page_src/tb/ipf_workload.sv",
   "build/page_src/tb/ipf_icache.sv",
   "build/page_src/tb/bigfork_ipf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=hit_latency,tags,config",
   "+test=reset",
   "+test=reset +reset_sync_late=1",
   "+test=training",
   "+test=priority,refill",
   "+test=bank_loop",
   "+test=events,records",
   "+test=filter,line_top",
   "+test=page,page_refusal",
   "+test=random +seed=1",
   "+test=random +seed=2 +reset_sync_late=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/page_src/tb/ipf_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/bigfork_ipf_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
