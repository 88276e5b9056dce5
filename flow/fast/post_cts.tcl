# Silkworm-ICE fast grade: after the clock tree

# Hang the macro clocks and repair, as in release 1.2, with the grade's repair settings
source $::env(SILKWORM_REPAIR_HOOK)
source $::env(SILKWORM_ROOT)/flow/post_cts.tcl

# Add release 1.1's spare array, then the extra spares beside the register file
source $::env(SILKWORM_ROOT)/flow/eco_spares.tcl
source $::env(SILKWORM_ROOT)/flow/fast/spares_registers.tcl
