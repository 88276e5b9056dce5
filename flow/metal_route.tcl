# Silkworm-ICE metal-only ECO: detailed routing of the edited nets

source $::env(SILKWORM_ROOT)/flow/eco_common.tcl
eco_read_design $::env(METAL_RESULTS)/metal_1_grt.odb

# Hold the edited nets to their layers again, since the setting lives in the session
set handle [open $::env(METAL_RESULTS)/metal_nets.txt]
set metal_nets [split [string trim [read $handle]] "\n"]
close $handle
set metal_top_layer $::env(METAL_TOP_LAYER)
source $::env(METAL_LAYERS_HOOK)

# Route the nets that lost their wires; the others keep theirs
detailed_route -output_drc $::env(METAL_RESULTS)/metal_2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(METAL_RESULTS)/metal_2_route.odb
puts "metal: routed"
