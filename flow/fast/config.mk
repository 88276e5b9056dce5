# Silkworm-ICE fast grade: layout settings

# Release 1.2's settings, then the grade's own
include $(SILKWORM_ROOT)/flow/config.mk

# Constraints at 904.22 ps
export SDC_FILE = $(SILKWORM_ROOT)/constraints/fast/silkworm_ice_fast.layout.sdc
export SILKWORM_SDC = $(SDC_FILE)

# Budget of each stage of the factor engine's diagonal path, from placement on
export SILKWORM_STAGE_BUDGET = 520

# Pins of release 1.2, from its committed abstract
export IO_CONSTRAINTS = $(SILKWORM_ROOT)/flow/fast/pins.tcl
export SILKWORM_PIN_SOURCE = $(SILKWORM_ROOT)/handoff/silkworm_ice.lef

# Router settings of the grade
include $(SILKWORM_ROOT)/tools/fast_layout.mk

# Placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SILKWORM_ROOT)/flow/fast/place_repair.tcl

# Later stages
include $(SILKWORM_ROOT)/flow/fast/clock.mk
include $(SILKWORM_ROOT)/flow/fast/route.mk
