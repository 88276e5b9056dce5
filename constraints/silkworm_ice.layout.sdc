# Silkworm-ICE constraints for placement and routing

# Functional timing with the scan controls left free, so that repair also sees
# the shift paths between flops. The scan ports get zero budgets, which hold
# repair needs, because shift mode has ten times the period for their setup.
set silkworm_mode layout
source constraints/silkworm_ice.common.sdc

# Scan ports
set_input_delay {*}$core_edge 0 $core_scan_inputs
set_output_delay {*}$core_edge 0 $core_scan_outputs
set_input_delay {*}$config_edge 0 $config_scan_input
set_output_delay {*}$config_edge 0 $config_scan_output
