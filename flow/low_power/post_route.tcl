# Silkworm-ICE low-power revision: after detailed route

# Repair on extracted wires as the fast grade does, then balance the diagonal path's read-data stage
source $::env(SILKWORM_ROOT)/tools/fast_route_repair.tcl
source $::env(SILKWORM_ROOT)/flow/low_power/stage_balance.tcl
