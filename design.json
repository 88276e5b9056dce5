{
 "top": "silkworm_ice",
 "files": [
  "rtl/ice_pkg.sv",
  "rtl/ice_sine_table.sv",
  "rtl/ice_rsqrt_table.sv",
  "rtl/ice_cholesky.sv",
  "rtl/ice_clock_gate.sv",
  "rtl/ice_cov_engine.sv",
  "rtl/ice_cov_lane.sv",
  "rtl/ice_cov_ram.sv",
  "rtl/ice_cov_store.sv",
  "rtl/ice_ctrl.sv",
  "rtl/ice_despread.sv",
  "rtl/ice_est_rx.sv",
  "rtl/ice_factor.sv",
  "rtl/ice_factor_lane.sv",
  "rtl/ice_reg_bridge.sv",
  "rtl/ice_regs.sv",
  "rtl/ice_res_ram.sv",
  "rtl/ice_res_store.sv",
  "rtl/ice_reset_sync.sv",
  "rtl/ice_rsqrt.sv",
  "rtl/ice_srs_rx.sv",
  "rtl/ice_sync.sv",
  "rtl/ice_whiten.sv",
  "rtl/ice_whiten_schedule.sv",
  "rtl/ice_wht_tx.sv",
  "rtl/ice_zc_gen.sv",
  "rtl/silkworm_ice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  },
  {
   "port": "cfg_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "silkworm_ice_tb",
  "files": [
   "model/ice_model.sv",
   "tb/ice_tb_pkg.sv",
   "tb/silkworm_ice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=exponent",
   "+test=framing",
   "+test=resets",
   "+test=backpressure",
   "+test=saturation",
   "+test=settings",
   "+test=handover",
   "+test=counters"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/ice_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/silkworm_ice.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}