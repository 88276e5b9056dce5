# Silkworm-ICE ECO: fillers and checks

source $::env(SILKWORM_ROOT)/flow/eco_common.tcl
eco_read_design $::env(ECO_RESULTS)/eco_5_repair.odb

# Fill the rows again; gaps that the change left alone get the same fillers as before
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS)/eco_6_fill.odb
puts "eco: filled"
