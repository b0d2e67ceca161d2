{
 "top": "ptk",
 "files": [
  "rtl/ptk_clock_gate.sv",
  "rtl/ptk_sync.sv",
  "rtl/ptk_reset_sync.sv",
  "rtl/ptk_sram_1p_512x64.sv",
  "rtl/ptk_sram_1p_256x48.sv",
  "rtl/ptk_sram_2p_256x16.sv",
  "rtl/ptk_sram_1p_512x32.sv",
  "rtl/ptk_ahb_bridge.sv",
  "rtl/ptk_background.sv",
  "rtl/ptk_history.sv",
  "rtl/ptk_labeler.sv",
  "rtl/ptk_pixel_in.sv",
  "rtl/ptk_registration.sv",
  "rtl/ptk_regs.sv",
  "rtl/ptk_track_out.sv",
  "rtl/ptk_tracker.sv",
  "rtl/ptk_tracker_slot.sv",
  "rtl/ptk.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.5,
   "target_ns": 8.5
  },
  {
   "port": "clk_fabric",
   "period_ns": 16.666,
   "target_ns": 16.666
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fabric_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ptk_tb",
  "files": [
   "tb/ptk_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=registration",
   "+test=labels",
   "+test=crossing",
   "+test=malformed",
   "+test=overflow",
   "+test=stall",
   "+test=backpressure",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=history"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ptk_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}