{
 "top": "lazarette_jd",
 "files": [
  "build/r8/src/rtl/lazarette_jd_pkg.sv",
  "build/r8/src/rtl/detector_pkg.sv",
  "build/r8/src/rtl/sync_2ff.sv",
  "build/r8/src/rtl/reset_sync.sv",
  "build/r8/src/rtl/clock_gate.sv",
  "build/r8/src/rtl/sram_512x64.sv",
  "build/r8/src/rtl/sample_intake.sv",
  "build/r8/src/rtl/correlation_builder.sv",
  "build/r8/src/rtl/mac_lane.sv",
  "build/r8/src/rtl/lane_array.sv",
  "build/r8/src/rtl/pivot_unit.sv",
  "build/r8/src/rtl/detect_sequencer.sv",
  "build/r8/src/rtl/bias_removal.sv",
  "build/r8/src/rtl/llr_demapper.sv",
  "build/r8/src/rtl/register_ring.sv",
  "build/r8/src/rtl/lazarette_jd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "ring_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lazarette_jd_tb",
  "files": [
   "build/r8/src/tb/lazarette_jd_tb_pkg.sv",
   "build/r8/src/tb/lazarette_jd_tb.sv"
  ],
  "inc": [
   "build/r8/src/tb"
  ],
  "data": [
   "tests/cases",
   "eco/r8/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +revision=r8",
   "+test=codes +revision=r8",
   "+test=mixed +revision=r8",
   "+test=modulation +revision=r8",
   "+test=numerics +revision=r8",
   "+test=stalls +revision=r8 +seed=1",
   "+test=framing +revision=r8",
   "+test=ring +revision=r8",
   "+test=reset_core +revision=r8 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=reset_ring +revision=r8 +verilator+rand+reset+2 +verilator+seed+4",
   "+test=reset_sweep +revision=r8 +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_core +revision=r8 +verilator+rand+reset+2 +verilator+seed+6 +seed=6"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/r8/src/model/detector.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow.mk",
  "sdc": [
   "constraints/lazarette_jd_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_detect_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
