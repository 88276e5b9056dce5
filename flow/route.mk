# Silkworm-ICE routing and finishing settings

# Global route
# Clock nets that reach no register, the trunk and the upper tree, keep to M5 and above.
export MIN_CLK_ROUTING_LAYER = M5

# Detailed route, then repair on extracted wires
export POST_DETAIL_ROUTE_TCL = $(SILKWORM_ROOT)/tools/route_repair.tcl
export SILKWORM_ROUTED_HOLD_MARGIN = 10
export SILKWORM_ROUTED_SETUP_MARGIN = 20

# Finishing
# The register files have no layout, so the merge takes them as empty cells.
export PRE_FINAL_REPORT_TCL = $(SILKWORM_ROOT)/flow/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
