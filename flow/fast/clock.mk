# Silkworm-ICE fast grade: clock tree settings

# Spares
# Release 1.1's spare array goes in after the tree, with four more NAND2 and inverters in each
# group within 20 um of the register bridge and register file.
export POST_CTS_TCL = $(SILKWORM_ROOT)/flow/fast/post_cts.tcl
export SILKWORM_SPARE_REGISTER_REACH = 20
export SILKWORM_SPARE_REGISTER_NAND = 4
export SILKWORM_SPARE_REGISTER_INVERTER = 4
