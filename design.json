{
 "top": "lazarette_jd",
 "files": [
  "rtl/lazarette_jd_pkg.sv",
  "rtl/detector_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_512x64.sv",
  "rtl/sample_intake.sv",
  "rtl/correlation_builder.sv",
  "rtl/mac_lane.sv",
  "rtl/lane_array.sv",
  "rtl/pivot_unit.sv",
  "rtl/detect_sequencer.sv",
  "rtl/bias_removal.sv",
  "rtl/llr_demapper.sv",
  "rtl/register_ring.sv",
  "rtl/lazarette_jd.sv"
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
   "tb/lazarette_jd_tb_pkg.sv",
   "tb/lazarette_jd_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=codes",
   "+test=modulation",
   "+test=numerics",
   "+test=stalls +seed=1",
   "+test=framing",
   "+test=back_to_back",
   "+test=ring",
   "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
   "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+4",
   "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_core +verilator+rand+reset+2 +verilator+seed+6 +seed=6"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/detector.py",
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