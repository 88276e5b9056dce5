# Silkworm-ICE fast grade: before the repair after placement

# Bar the flow's cells, then read the grade's repair settings
source $::env(SILKWORM_ROOT)/flow/dont_use.tcl
source $::env(SILKWORM_REPAIR_HOOK)
