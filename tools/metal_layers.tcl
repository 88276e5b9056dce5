# Silkworm-ICE metal-only ECO: layers of the edited nets

# set_net_routing holds the listed nets to a layer range in global and detailed routing, so that the
# masks above it stay as released. metal_nets names the nets, metal_top_layer the highest layer.
set held_nets {}
foreach name $metal_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { utl::error FLW 945 "metal: no net $name to hold to its layers" }
  lappend held_nets $net
}
set_net_routing -layers M2-$metal_top_layer [lmap net $held_nets {$net getName}]
puts "metal: [llength $held_nets] edited nets held to M2-$metal_top_layer"
