# Silkworm-ICE ECO: repair on extracted wires

source $::env(SILKWORM_ROOT)/flow/eco_common.tcl
eco_read_design $::env(ECO_RESULTS)/eco_4_route.odb
set block [ord::get_db_block]

# Hold every cell but the change's own where it is
# Only the new cells may be sized or moved; buffers and hold cells may be added around them.
set held [dict create]
foreach inst [$block getInsts] {
  if {[string match eco* [$inst getName]]} continue
  dict set held [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  set_dont_touch [$inst getName]
}
puts "eco: [dict size $held] cells held"

# Repair setup, hold and limits, routing and extracting after each round
repair_routed_timing -setup_margin $::env(SILKWORM_ROUTED_SETUP_MARGIN) -hold_margin $::env(SILKWORM_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]

# Name the cells that the repair added after the change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $held $name] && ![string match eco* $name]} {
    $inst rename eco_repair_$name
  }
}

# Give the held cells their states back
dict for {name status} $held {
  set inst [$block findInst $name]
  unset_dont_touch $name
  $inst setPlacementStatus $status
}
write_db $::env(ECO_RESULTS)/eco_5_repair.odb
puts "eco: repaired"
