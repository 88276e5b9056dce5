# Repair on extracted wires after detailed routing

# Hold estimated at global route came out up to 30 ps better than extracted, so repair again on the real wires.
repair_routed_timing -hold_margin $::env(SILKWORM_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
