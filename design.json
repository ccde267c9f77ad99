{
 "top": "vaa_top",
 "files": [
  "rtl/vaa_apb_regs.sv",
  "rtl/vaa_bank_port.sv",
  "rtl/vaa_cal_lane.sv",
  "rtl/vaa_cdc_handshake.sv",
  "rtl/vaa_clock_gate.sv",
  "rtl/vaa_coef_store.sv",
  "rtl/vaa_core_regs.sv",
  "rtl/vaa_counter.sv",
  "rtl/vaa_cube_writer.sv",
  "rtl/vaa_gather.sv",
  "rtl/vaa_out_stage.sv",
  "rtl/vaa_phase_table.sv",
  "rtl/vaa_reset_sync.sv",
  "rtl/vaa_rotator.sv",
  "rtl/vaa_sample_buffer.sv",
  "rtl/vaa_snapshot_pipe.sv",
  "rtl/vaa_sram_512x64.sv",
  "rtl/vaa_sram_64x64.sv",
  "rtl/vaa_staging.sv",
  "rtl/vaa_sync.sv",
  "rtl/vaa_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vaa_tb",
  "files": [
   "tb/vaa_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=backpressure_bursts +seed=3",
   "+test=core_reset +seed=1",
   "+test=apb_reset +seed=1",
   "+test=coef +seed=1",
   "+test=overrun +seed=1",
   "+test=phases +seed=1",
   "+test=registers +seed=1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/vaa_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/vaa_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_snapshot_interval_cycles",
  "claimed": 64
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}