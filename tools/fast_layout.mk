# Router settings of the fast grade

# Repair settings, read before each repair step
export SILKWORM_REPAIR_HOOK = $(SILKWORM_ROOT)/tools/fast_repair.tcl
