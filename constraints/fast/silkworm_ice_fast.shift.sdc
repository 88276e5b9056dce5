# Silkworm-ICE fast grade: scan shift mode

set silkworm_mode shift
source constraints/fast/silkworm_ice_fast.common.sdc

# Ports on the core clock
set core_inputs [concat $srs_inputs $est_inputs [get_ports wht_tready] $core_scan_inputs]
set core_outputs [concat [get_ports {srs_tready est_tready}] $wht_outputs $core_scan_outputs]
set_input_delay {*}$core_edge -max 2500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports on the config clock
set config_inputs [concat $reg_inputs $config_scan_input]
set config_outputs [concat $reg_outputs $config_scan_output]
set_input_delay {*}$config_edge -max 2500 $config_inputs
set_input_delay {*}$config_edge -min 0 $config_inputs
set_output_delay {*}$config_edge -max 2500 $config_outputs
set_output_delay {*}$config_edge -min 0 $config_outputs
