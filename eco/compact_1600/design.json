{
 "top": "rmm",
 "files": [
  "build/rmm_compact_1600_eco/src/rtl/rmm.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_booth_encoder.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_clock_gate.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_compressor.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_fifo.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_gate.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_ingress.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_lane.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_reduce.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_regs.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_rotator.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_scorer.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_sram.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_stall.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_window_axis.sv",
  "build/rmm_compact_1600_eco/src/rtl/rmm_window_select.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.625,
   "target_ns": 0.625
  },
  {
   "port": "axil_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "rmm_tb",
  "files": [
   "build/rmm_compact_1600_eco/src/tb/rmm_model_pkg.sv",
   "build/rmm_compact_1600_eco/src/tb/rmm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=stall +seed=3",
   "+test=apply",
   "+test=params +seed=5",
   "+test=tiles",
   "+test=edges +seed=7",
   "+test=queue",
   "+test=pause +seed=11",
   "+test=random +seed=13",
   "+test=reset_core +seed=17",
   "+test=reset_axil +seed=19",
   "+test=reset_both +seed=23"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/rmm_compact_1600_eco/src/tb/rmm_model_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rmm_1600/func.sdc",
   "constraints/rmm_1600/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
