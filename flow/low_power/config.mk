# Silkworm-ICE low-power revision: layout settings

# The compact derivative's settings, then the revision's own
include $(SILKWORM_ROOT)/flow/compact/config.mk

# Outline
# 3.0's die, whose abstract the revision keeps. Its netlist fills about 61.3% of the core (61.1% in
# release 4.2), its own outline target, against 3.0's 61.9%: the gated banks drop their enable muxes, and
# the port energy sums add cells.
export SILKWORM_UTILIZATION = 61.3
export SILKWORM_OUTLINE_TARGET = 61.3

# Pins
# The revision drops into 3.0's slot, so every pin takes its shape from 3.0's committed abstract.
export IO_CONSTRAINTS = $(SILKWORM_ROOT)/flow/fast/pins.tcl
export SILKWORM_PIN_SOURCE = $(SILKWORM_ROOT)/handoff/compact/silkworm_ice.lef

# Covariance engine
# Its nets weigh twice as much in placement. At three the engine packed tighter, but the global route
# overflowed on 98 gcell edges against 20.
export POST_MACRO_PLACE_TCL = $(SILKWORM_ROOT)/flow/low_power/engine_guide.tcl
export SILKWORM_ENGINE_PREFIX = u_cov_engine.
export SILKWORM_ENGINE_WEIGHT = 2

# Clock tree
# Each macro clock pin has a gate of its own, which takes the place of 3.0's macro clock buffer. The gates
# stay off the tree while it is built. Each macro's gates then hang on a copy of a tree buffer above the
# macro's nearest leaf, fed from that buffer's input, so that they load none of the tree's nets. The buffer
# is the one, up to four levels above the leaf, whose arrival at SS plus the gate's delay (about 44 ps)
# would bring the macro's pins closest to 20 ps ahead of the registers' mean, as 3.0's were. Fed three levels
# above the leaf, as planned, the pins came 46 to 88 ps ahead, because the strong gate is about as fast
# as 3.0's buffer.
export PRE_CTS_TCL = $(SILKWORM_ROOT)/flow/low_power/pre_cts.tcl
export POST_CTS_TCL = $(SILKWORM_ROOT)/flow/low_power/post_cts.tcl
export SILKWORM_MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
export SILKWORM_MACRO_GATE_LEVELS = 4
export SILKWORM_MACRO_GATE_DELAY = 44
export SILKWORM_MACRO_CLOCK_LEAD = 20
export SILKWORM_MACRO_GATE_DRIVER = BUFx16f_ASAP7_75t_L

# Detailed route
# The fast grade's repair on extracted wires, then the read-data stage's flavor balance (run 019)
export POST_DETAIL_ROUTE_TCL = $(SILKWORM_ROOT)/flow/low_power/post_route.tcl
