# Fast grade: repair on extracted wires

# Bar the flow's cells, since the routed repair session reads no list of its own (Cells by repair step)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SILKWORM_REPAIR_HOOK)

# Repair setup and hold, routing a round for any gain
# Without -all_gains the router undid each round of the first layout for too little gain, at a miss of 17 ps.
repair_routed_timing -setup_margin $::env(SILKWORM_ROUTED_SETUP_MARGIN) -hold_margin $::env(SILKWORM_ROUTED_HOLD_MARGIN) \
  -all_gains -more_rounds -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Repair setup again with scan_en held low, as functional mode holds it
set_case_analysis 0 [get_ports scan_en]
repair_routed_timing -setup_margin $::env(SILKWORM_ROUTED_SETUP_MARGIN) -skip_hold -all_gains -more_rounds \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
unset_case_analysis [get_ports scan_en]
