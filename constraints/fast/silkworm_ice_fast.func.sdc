# Silkworm-ICE fast grade: functional mode

set silkworm_mode func
source constraints/fast/silkworm_ice_fast.common.sdc

# Scan ports
set_input_delay {*}$core_edge 0 $core_scan_inputs
set_input_delay {*}$config_edge 0 $config_scan_input
set_output_delay {*}$core_edge 0 $core_scan_outputs
set_output_delay {*}$config_edge 0 $config_scan_output
# Leave the scan ports untimed, because they carry chain data only while scan_en is high, which shift mode times.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
