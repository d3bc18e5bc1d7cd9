{
 "inc": [],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "spec": "doc/interface.rst",
 "model": "build/lp/src/tb/pdc_model.sv",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "pdc_quad"
 ],
 "platform": "ihp-sg13g2",
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "top": "pdc_top",
 "files": [
  "build/lp/src/rtl/common/pdc_pkg.sv",
  "build/lp/src/rtl/common/pdc_clock_gate.sv",
  "build/lp/src/rtl/common/pdc_clock_mux.sv",
  "build/lp/src/rtl/common/pdc_reset_sync.sv",
  "build/lp/src/rtl/common/pdc_sram_2p.sv",
  "build/lp/src/rtl/common/pdc_sync.sv",
  "build/lp/src/rtl/quad/pdc_quad.sv",
  "build/lp/src/rtl/quad/quad_adc_capture.sv",
  "build/lp/src/rtl/quad/quad_channel_arbiter.sv",
  "build/lp/src/rtl/quad/quad_clock.sv",
  "build/lp/src/rtl/quad/quad_coder_lane.sv",
  "build/lp/src/rtl/quad/quad_packer.sv",
  "build/lp/src/rtl/quad/quad_pointer_sync.sv",
  "build/lp/src/rtl/quad/quad_reset.sv",
  "build/lp/src/rtl/quad/quad_ring.sv",
  "build/lp/src/rtl/top/pdc_top.sv",
  "build/lp/src/rtl/top/top_apb_handshake.sv",
  "build/lp/src/rtl/top/top_apb_regs.sv",
  "build/lp/src/rtl/top/top_clock.sv",
  "build/lp/src/rtl/top/top_frame_builder.sv",
  "build/lp/src/rtl/top/top_link_port.sv",
  "build/lp/src/rtl/top/top_quad_control.sv",
  "build/lp/src/rtl/top/top_reset.sv",
  "build/lp/src/rtl/top/top_vc_arbiter.sv",
  "build/lp/src/rtl/top/top_vc_buffer.sv",
  "build/lp/src/rtl/top/top_vc_fetch.sv"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "adc_clk0",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "adc_clk1",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "adc_clk2",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "adc_clk3",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "pclk",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 40.0
  }
 ],
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pdc_tb",
  "files": [
   "build/lp/src/tb/pdc_model.sv",
   "build/lp/src/tb/pdc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=restart +seed=2",
   "+test=disable +seed=3",
   "+test=reset_chip +seed=4",
   "+test=reset_apb +seed=5",
   "+test=reset_quad +seed=6",
   "+test=overflow +seed=7",
   "+test=latency +seed=8",
   "+test=stalls +seed=9",
   "+test=apb +seed=10",
   "+test=six_words +seed=11",
   "+test=slow_channel_link +seed=13"
  ],
  "timescale": "1ns/1ps"
 },
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/pdc_top.func.sdc"
  ]
 }
}
