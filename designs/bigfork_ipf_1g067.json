{
 "top": "bigfork_ipf",
 "files": [
  "rtl/ipf_pkg.sv",
  "rtl/bigfork_ipf.sv",
  "rtl/ipf_candidate.sv",
  "rtl/ipf_clock_gate.sv",
  "rtl/ipf_config.sv",
  "rtl/ipf_filter.sv",
  "rtl/ipf_front.sv",
  "rtl/ipf_l2_interface.sv",
  "rtl/ipf_lookup.sv",
  "rtl/ipf_prefetch_queue.sv",
  "rtl/ipf_record_sram.sv",
  "rtl/ipf_reset_sync.sv",
  "rtl/ipf_sequential.sv",
  "rtl/ipf_table_bank.sv",
  "rtl/ipf_table_sram.sv",
  "rtl/ipf_training.sv",
  "rtl/ipf_usefulness.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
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
   "tb/ipf_model.sv",
   "tb/ipf_workload.sv",
   "tb/ipf_icache.sv",
   "tb/bigfork_ipf_tb.sv"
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
   "+test=filter",
   "+test=line_top",
   "+test=random +seed=1",
   "+test=random +seed=2 +reset_sync_late=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/ipf_model.sv",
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
