# Silkworm-ICE layout settings

# Design
export DESIGN_NAME = silkworm_ice
export DESIGN_NICKNAME = silkworm_ice
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(SILKWORM_NETLIST)
export SDC_FILE = $(SILKWORM_ROOT)/constraints/silkworm_ice.layout.sdc
export SILKWORM_SDC = $(SDC_FILE)

# Libraries
# LVT comes first, so that ties, taps, fill and hold buffers are LVT cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
export SILKWORM_UTILIZATION = 54
export SILKWORM_ASPECT = 1.4
# Outline frozen at RTL freeze: sized by the outline script from the netlist of the frozen RTL
export SILKWORM_DIE = 199.584 142.560
export SILKWORM_MARGIN = 2.16
export SILKWORM_HALO = 1.08
export SILKWORM_GROWTH = 1.15
export SILKWORM_MAX_DENSITY = 0.60
export SILKWORM_PIN_STRIP = 4.32
export SILKWORM_COLUMN_RISE = 6.48
export PRE_FLOORPLAN_TCL = $(SILKWORM_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(SILKWORM_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(SILKWORM_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(SILKWORM_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(SILKWORM_ROOT)/flow/taps.tcl
export PDN_TCL = $(SILKWORM_ROOT)/flow/power.tcl
export MACRO_ROWS_HALO_X = $(SILKWORM_HALO)
export MACRO_ROWS_HALO_Y = $(SILKWORM_HALO)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SILKWORM_ROOT)/flow/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SILKWORM_ROOT)/flow/dont_use.tcl
export PLACE_DENSITY = 0.62
export SILKWORM_SCAN_BAND = 8.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Later stages, in files of their own so that a change reruns only those stages
include $(SILKWORM_ROOT)/flow/clock.mk
include $(SILKWORM_ROOT)/flow/route.mk
