{
 "top": "silkworm_ice",
 "files": [
  "build/metal/source/rtl/ice_pkg.sv",
  "build/metal/source/rtl/ice_sine_table.sv",
  "build/metal/source/rtl/ice_rsqrt_table.sv",
  "build/metal/source/rtl/ice_cholesky.sv",
  "build/metal/source/rtl/ice_clock_gate.sv",
  "build/metal/source/rtl/ice_cov_engine.sv",
  "build/metal/source/rtl/ice_cov_lane.sv",
  "build/metal/source/rtl/ice_cov_ram.sv",
  "build/metal/source/rtl/ice_cov_store.sv",
  "build/metal/source/rtl/ice_ctrl.sv",
  "build/metal/source/rtl/ice_despread.sv",
  "build/metal/source/rtl/ice_est_rx.sv",
  "build/metal/source/rtl/ice_factor.sv",
  "build/metal/source/rtl/ice_factor_lane.sv",
  "build/metal/source/rtl/ice_reg_bridge.sv",
  "build/metal/source/rtl/ice_regs.sv",
  "build/metal/source/rtl/ice_res_ram.sv",
  "build/metal/source/rtl/ice_res_store.sv",
  "build/metal/source/rtl/ice_reset_sync.sv",
  "build/metal/source/rtl/ice_rsqrt.sv",
  "build/metal/source/rtl/ice_srs_rx.sv",
  "build/metal/source/rtl/ice_sync.sv",
  "build/metal/source/rtl/ice_whiten.sv",
  "build/metal/source/rtl/ice_whiten_schedule.sv",
  "build/metal/source/rtl/ice_wht_tx.sv",
  "build/metal/source/rtl/ice_zc_gen.sv",
  "build/metal/source/rtl/silkworm_ice.sv"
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
   "build/metal/source/model/ice_model.sv",
   "build/metal/source/tb/ice_tb_pkg.sv",
   "build/metal/source/tb/silkworm_ice_tb.sv"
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
 "model": "build/metal/source/model/ice_model.sv",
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
