# Silkworm-ICE ECO: detailed routing of the touched nets

source $::env(SILKWORM_ROOT)/flow/eco_common.tcl
eco_read_design $::env(ECO_RESULTS)/eco_3_grt.odb

# Route the nets that lost their wires; the others keep theirs
detailed_route -output_drc $::env(ECO_RESULTS)/eco_4_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(ECO_RESULTS)/eco_4_route.odb
puts "eco: routed"
