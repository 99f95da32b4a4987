{
 "top": "carrier_group",
 "files": [
  "rtl/lib/sfb_coef_pkg.sv",
  "rtl/lib/sfb_clock_gate.sv",
  "rtl/lib/sfb_clock_mux.sv",
  "rtl/lib/sfb_fifo_clear.sv",
  "rtl/lib/sfb_reset_sync.sv",
  "rtl/lib/sfb_sram_1p_256x48.sv",
  "rtl/lib/sfb_sram_1p_256x64.sv",
  "rtl/lib/sfb_sram_2p_256x32.sv",
  "rtl/lib/sfb_sync.sv",
  "rtl/lib/sfb_sync_bus.sv",
  "rtl/group/carrier_group.sv",
  "rtl/group/carrier_mixer.sv",
  "rtl/group/carrier_sequencer.sv",
  "rtl/group/first_stage.sv",
  "rtl/group/group_buffer.sv",
  "rtl/group/group_coefficient_port.sv",
  "rtl/group/group_frame_counter.sv",
  "rtl/group/group_product_halves.sv",
  "rtl/group/group_registers.sv",
  "rtl/group/group_resampler.sv",
  "rtl/group/group_write_port.sv",
  "rtl/group/sub_band_rotator.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "clk_mod",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_mod_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sfb_tb",
  "files": [
   "rtl/top/sfb_timing_pkg.sv",
   "rtl/top/sfb_clock_reset.sv",
   "rtl/top/sfb_config_decoder.sv",
   "rtl/top/sfb_config_fifo.sv",
   "rtl/top/sfb_frame_timer.sv",
   "rtl/top/sfb_input_port.sv",
   "rtl/top/sfb_output_stage.sv",
   "rtl/top/sfb_packet_parser.sv",
   "rtl/top/sfb_predictor.sv",
   "rtl/top/sfb_scheduler.sv",
   "rtl/top/sfb_second_stage.sv",
   "rtl/top/sfb_time_counter.sv",
   "rtl/top/sfb_time_receiver.sv",
   "rtl/top/sfb_top.sv",
   "tb/sfb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 8,
  "instance": "dut.u_group0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=config",
   "+test=errors",
   "+test=plan_reset",
   "+test=preload",
   "+test=reset_core",
   "+test=reset_mod",
   "+test=reset_ncr",
   "+test=test_mode",
   "+test=reset_mod_release",
   "+test=reset_mod_decision"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sfb_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/carrier_group_func.sdc",
   "constraints/carrier_group.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Harris, Multirate Signal Processing for Communication Systems, sections 7.2.1 and 7.5.2, and chapter 4"
  ]
 }
}
