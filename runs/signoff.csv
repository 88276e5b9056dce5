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
