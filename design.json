{
 "top": "sogamoso_dfe",
 "files": [
  "rtl/sync_bit.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/table_ram.sv",
  "rtl/snap_ram.sv",
  "rtl/conv_rx.sv",
  "rtl/stream_align.sv",
  "rtl/prefix_adder.sv",
  "rtl/corr_lane.sv",
  "rtl/deriv.sv",
  "rtl/skew_corr.sv",
  "rtl/gain_track.sv",
  "rtl/fusion.sv",
  "rtl/lms_est.sv",
  "rtl/snapshot.sv",
  "rtl/reg_port.sv",
  "rtl/reg_file.sv",
  "rtl/sogamoso_dfe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "adc_a_clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "adc_b_clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "cfg_clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "adc_a_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc_b_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sogamoso_dfe_tb",
  "files": [
   "tb/sogamoso_dfe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=collisions",
   "+test=resets_core",
   "+test=resets_converter",
   "+test=clipping",
   "+test=frame_errors",
   "+test=register_port",
   "+test=align",
   "+test=fusion",
   "+test=estimator",
   "+test=snapshot",
   "+test=register_port +core_period_ns=25"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/sogamoso_model.py",
 "macros": [
  "fakeram7_64x28",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "TI-ADC multi-channel mismatch estimation and calibration in ultra-high-speed optical signal acquisition system"
  ]
 }
}