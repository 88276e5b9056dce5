# Silkworm-ICE fast grade: constraints for placement and routing

# Functional timing with the scan controls left free, so that repair also sees
# the shift paths between flops. The scan ports get zero budgets, which hold
# repair needs, because shift mode has ten times the period for their setup.
set silkworm_mode layout
source constraints/fast/silkworm_ice_fast.common.sdc

# Scan ports
set_input_delay {*}$core_edge 0 $core_scan_inputs
set_output_delay {*}$core_edge 0 $core_scan_outputs
set_input_delay {*}$config_edge 0 $config_scan_input
set_output_delay {*}$config_edge 0 $config_scan_output

# Factor engine diagonal path
# Build every stage between the store read and the store write to one shorter
# budget, because the worst slacks of these stages must lie within 100 ps of
# each other at sign-off.
# Sign-off times these paths against the clock alone.
# At 904.22 ps the normalize and table-seed stages keep about 470 ps against the
# clock, and the others met 550 ps with only 358 to 377 ps, a spread of 112 ps.
# The layout settings therefore give 520 ps (SILKWORM_STAGE_BUDGET). Synthesis
# reads no settings and keeps 550 ps, because at 520 ps its cells raised the
# floorplan's density after growth from 0.593 to 0.603, over the 0.60 limit.
if {[info exists ::env(SILKWORM_STAGE_BUDGET)]} {
  set factor_stage_budget $::env(SILKWORM_STAGE_BUDGET)
} else {
  set factor_stage_budget 550
}
set factor_stage_cells [get_cells {
  u_factor.u_cholesky.rd_en* u_factor.u_cholesky.rd_addr*
  u_cov_store.rd_en_q* u_cov_store.rd_macro_q* u_cov_store.rd_low_q*
  u_cov_store.rd_en_out_q* u_cov_store.rd_macro_out_q* u_cov_store.rd_word_q*
  u_factor.u_cholesky.diag_s* u_factor.u_rsqrt.diag_s*
  u_factor.u_cholesky.wr_en* u_factor.u_cholesky.wr_addr* u_factor.u_cholesky.wr_data* u_factor.u_cholesky.wr_mask*
}]
set factor_stage_pins [get_pins {u_cov_store.u_ram_*.u_macro/raddr_in* u_cov_store.u_ram_*.u_macro/ren_in}]
set_max_delay $factor_stage_budget -to $factor_stage_cells
set_max_delay $factor_stage_budget -to $factor_stage_pins
