# Silkworm-ICE compact derivative: layout settings

# Release 1.2's settings, then the derivative's own
include $(SILKWORM_ROOT)/flow/config.mk

# Outline
# Fixed at 478 rows by 3,378 sites, not sized from the netlist, since 479 rows would exceed 25,000 um2.
# On 1.x's frozen cell area this is 61.9% utilization, the derivative's own outline target.
export SILKWORM_DIE = 186.732 133.380
export SILKWORM_UTILIZATION = 61.9
export SILKWORM_OUTLINE_TARGET = 61.9

# Macros and power grid
# The bands follow 1.x's placed cell area by unit: the front (21%) fills a 29.4 um west band at the
# derivative's density, the lanes and read registers (11%) a 30 um channel that still spreads the
# 384-bit read word, and the factor engine (60%) takes the rest. Row and column stand high, so that
# the corridor below them, which carries the lanes' traffic to the column, is as tall as in 1.x.
export MACRO_PLACEMENT_TCL = $(SILKWORM_ROOT)/flow/compact/macros.tcl
export PDN_TCL = $(SILKWORM_ROOT)/flow/compact/power.tcl
export SILKWORM_WEST_BAND = 29.4
export SILKWORM_LANE_CHANNEL = 30.0
export SILKWORM_ROW_RISE = 3.24
export SILKWORM_COLUMN_RISE = 11.88

# Pin strip
# The first global routes overflowed at the column's pin edge, so its wires get a wider strip than 1.x's.
export SILKWORM_PIN_STRIP = 6.48

# Placeable density
# The macros, halos and blockages keep 1.x's area in a core 12.5% smaller, so the cells after 15% growth
# fill about 0.71 of what is left, against 0.589 in 1.x. The limit rises with it. The placer's target
# stays low, because at 0.76 the lanes and store path crowded the macros' read pins.
export SILKWORM_MAX_DENSITY = 0.72
export PLACE_DENSITY = 0.70

# Repairs bar the flow's cells in every step, and the spare array takes the grade's richer mix
export SILKWORM_REPAIR_HOOK = $(SILKWORM_ROOT)/flow/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SILKWORM_ROOT)/flow/fast/place_repair.tcl
include $(SILKWORM_ROOT)/flow/fast/clock.mk
include $(SILKWORM_ROOT)/flow/fast/route.mk
