# Silkworm-ICE clock tree settings

# Trunk from the southwest corner
export PRE_CTS_TCL = $(SILKWORM_ROOT)/flow/clock_trunk.tcl
export SILKWORM_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export SILKWORM_TRUNK_BUFFERS = 3

# Trees from the trunk's end, in LVT
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 50 -max_sink_slew 60

# Macro clock pins, hung on the register tree after it is built
export SILKWORM_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Repair after the tree, at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SILKWORM_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1
