# Repair on extracted wires after detailed routing

# Hold estimated at global route came out up to 30 ps better than extracted, so repair again on the real wires.
repair_routed_timing -setup_margin $::env(SILKWORM_ROUTED_SETUP_MARGIN) -hold_margin $::env(SILKWORM_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Repair setup again with scan_en held low, as functional mode holds it
# The constant selects the cells' state-dependent arcs that sign-off times, and one lane path came out
# 54 ps later there than with scan_en free. Hold is left to the pass above, which also sees the shift paths.
set_case_analysis 0 [get_ports scan_en]
repair_routed_timing -setup_margin $::env(SILKWORM_ROUTED_SETUP_MARGIN) -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
unset_case_analysis [get_ports scan_en]
