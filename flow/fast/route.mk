# Silkworm-ICE fast grade: routing settings

# Global route, with the grade's repair settings
export PRE_GLOBAL_ROUTE_TCL = $(SILKWORM_REPAIR_HOOK)

# Detailed route, then repair on extracted wires with the flow's barred cells
export POST_DETAIL_ROUTE_TCL = $(SILKWORM_ROOT)/tools/fast_route_repair.tcl
