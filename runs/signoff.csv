name,figure,value
silkworm_ice,bench_cov_cycles_per_symbol,9248
silkworm_ice,bench_cov_lanes,1
silkworm_ice,bench_srs_stall_cycles,0
silkworm_ice,bench_whiten_cycles_per_vector,68
silkworm_ice,cell_area_um2,11425.8
silkworm_ice,core_area_um2,26993.3
silkworm_ice,cov_lane_cycles_per_symbol,9248
silkworm_ice,die_area_um2,28452.7
silkworm_ice,excepted_endpoints,296
silkworm_ice,exceptions,10
silkworm_ice,hold_slack_ns,0.012846
silkworm_ice,max_delays_ns,1.01725
silkworm_ice,period_ns,1.01725
silkworm_ice,power_mw,50.9234
silkworm_ice,setup_slack_ns,0.025403
silkworm_ice,synth_cells,65173
silkworm_ice,timed_endpoints,57004
silkworm_ice,wire_length_um,464432
silkworm_ice_compact,bench_cov_cycles_per_symbol,9248
silkworm_ice_compact,bench_cov_lanes,1
silkworm_ice_compact,bench_srs_stall_cycles,0
silkworm_ice_compact,bench_whiten_cycles_per_vector,68
silkworm_ice_compact,cell_area_um2,11501.8
silkworm_ice_compact,core_area_um2,23542.1
silkworm_ice_compact,cov_lane_cycles_per_symbol,9248
silkworm_ice_compact,die_area_um2,24906.3
silkworm_ice_compact,excepted_endpoints,296
silkworm_ice_compact,exceptions,10
silkworm_ice_compact,hold_slack_ns,0.013964
silkworm_ice_compact,max_delays_ns,1.01725
silkworm_ice_compact,period_ns,1.01725
silkworm_ice_compact,power_mw,50.9681
silkworm_ice_compact,setup_slack_ns,0.029033
silkworm_ice_compact,synth_cells,65707
silkworm_ice_compact,timed_endpoints,57004
silkworm_ice_compact,wire_length_um,442540
silkworm_ice_eco,bench_cov_cycles_per_symbol,9248
silkworm_ice_eco,bench_cov_lanes,1
silkworm_ice_eco,bench_srs_stall_cycles,0
silkworm_ice_eco,bench_whiten_cycles_per_vector,68
silkworm_ice_eco,cell_area_um2,11523.6
silkworm_ice_eco,core_area_um2,26993.3
silkworm_ice_eco,cov_lane_cycles_per_symbol,9248
silkworm_ice_eco,die_area_um2,28452.7
silkworm_ice_eco,excepted_endpoints,296
silkworm_ice_eco,exceptions,10
silkworm_ice_eco,hold_slack_ns,0.012926
silkworm_ice_eco,max_delays_ns,1.01725
silkworm_ice_eco,period_ns,1.01725
silkworm_ice_eco,power_mw,50.9824
silkworm_ice_eco,setup_slack_ns,0.025391
silkworm_ice_eco,synth_cells,65569
silkworm_ice_eco,timed_endpoints,57004
silkworm_ice_eco,wire_length_um,465810
silkworm_ice_fast,bench_cov_cycles_per_symbol,9248
silkworm_ice_fast,bench_cov_lanes,1
silkworm_ice_fast,bench_srs_stall_cycles,0
silkworm_ice_fast,bench_whiten_cycles_per_vector,68
silkworm_ice_fast,cell_area_um2,11562
silkworm_ice_fast,core_area_um2,26993.3
silkworm_ice_fast,cov_lane_cycles_per_symbol,9248
silkworm_ice_fast,die_area_um2,28452.7
silkworm_ice_fast,excepted_endpoints,296
silkworm_ice_fast,exceptions,10
silkworm_ice_fast,hold_slack_ns,0.007294
silkworm_ice_fast,max_delays_ns,0.90422
silkworm_ice_fast,period_ns,0.90422
silkworm_ice_fast,power_mw,57.4212
silkworm_ice_fast,setup_slack_ns,0.007853
silkworm_ice_fast,synth_cells,66003
silkworm_ice_fast,timed_endpoints,57004
silkworm_ice_fast,wire_length_um,467892
silkworm_ice_low_power,bench_cov_cycles_per_symbol,9248
silkworm_ice_low_power,bench_cov_lanes,1
silkworm_ice_low_power,bench_srs_stall_cycles,0
silkworm_ice_low_power,bench_whiten_cycles_per_vector,68
silkworm_ice_low_power,cell_area_um2,11656.4
silkworm_ice_low_power,core_area_um2,23542.1
silkworm_ice_low_power,cov_lane_cycles_per_symbol,9248
silkworm_ice_low_power,die_area_um2,24906.3
silkworm_ice_low_power,excepted_endpoints,296
silkworm_ice_low_power,exceptions,10
silkworm_ice_low_power,hold_slack_ns,0.008758
silkworm_ice_low_power,max_delays_ns,1.01725
silkworm_ice_low_power,period_ns,1.01725
silkworm_ice_low_power,power_mw,23.1006
silkworm_ice_low_power,setup_slack_ns,0.027317
silkworm_ice_low_power,synth_cells,60672
silkworm_ice_low_power,timed_endpoints,60180
silkworm_ice_low_power,wire_length_um,437156
silkworm_ice_metal,bench_cov_cycles_per_symbol,9248
silkworm_ice_metal,bench_cov_lanes,1
silkworm_ice_metal,bench_srs_stall_cycles,0
silkworm_ice_metal,bench_whiten_cycles_per_vector,68
silkworm_ice_metal,cell_area_um2,11523.6
silkworm_ice_metal,core_area_um2,26993.3
silkworm_ice_metal,cov_lane_cycles_per_symbol,9248
silkworm_ice_metal,die_area_um2,28452.7
silkworm_ice_metal,excepted_endpoints,296
silkworm_ice_metal,exceptions,10
silkworm_ice_metal,hold_slack_ns,0.012926
silkworm_ice_metal,max_delays_ns,1.01725
silkworm_ice_metal,period_ns,1.01725
silkworm_ice_metal,power_mw,50.9826
silkworm_ice_metal,setup_slack_ns,0.02538
silkworm_ice_metal,synth_cells,65707
silkworm_ice_metal,timed_endpoints,57004
silkworm_ice_metal,wire_length_um,466194
