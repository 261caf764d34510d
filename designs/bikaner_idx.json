{
 "top": "bikaner_idx",
 "files": [
  "rtl/idx_pkg.sv",
  "rtl/bikaner_idx.sv",
  "rtl/idx_query_in.sv",
  "rtl/idx_cfg.sv",
  "rtl/idx_park.sv",
  "rtl/idx_fetch.sv",
  "rtl/idx_resolve.sv",
  "rtl/idx_reorder.sv",
  "rtl/idx_sram_64x256.sv",
  "rtl/idx_sram_128x64.sv",
  "rtl/idx_reset_sync.sv",
  "rtl/idx_lane.sv",
  "rtl/idx_lane_entry.sv",
  "rtl/idx_node_read.sv",
  "rtl/idx_node_decode.sv",
  "rtl/idx_compare.sv",
  "rtl/idx_child_select.sv",
  "rtl/idx_lane_exit.sv",
  "rtl/idx_sram_256x128.sv",
  "rtl/idx_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_reg",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bikaner_idx_tb",
  "files": [
   "sim/fakeram_256x128.v",
   "sim/fakeram7_64x256.v",
   "sim/fakeregfile_128x64.v",
   "sim/ICGx1_ASAP7_75t_R.v",
   "tb/fetch_memory.sv",
   "tb/cfg_monitor.sv",
   "tb/bikaner_idx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": {
   "workload": "+test=workload",
   "latency": "+test=latency +then=seven,hashed_latency",
   "directed": "+test=directed",
   "flood": "+test=flood +then=grant_order,park_full,held_refetch",
   "update": "+test=update",
   "core_reset": "+test=core_reset",
   "reg_reset": "+test=reg_reset",
   "backpressure": "+test=backpressure",
   "slow_fetch": "+test=slow_fetch",
   "protocol": "+test=protocol",
   "test_mode": "+test=test_mode",
   "window": "+test=window"
  }
 },
 "spec": "doc/spec.rst",
 "model": "model/idx_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeregfile_128x64",
  "idx_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/bikaner_idx.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
