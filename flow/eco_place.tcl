# Silkworm-ICE ECO: the changed logic into the released layout

source $::env(SILKWORM_ROOT)/flow/eco_common.tcl
eco_read_design $::env(ECO_START)
set block [ord::get_db_block]

# Note every cell of the released layout, with its place and state
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "eco: [dict size $released] cells in the released layout"

# Open an incremental route session, so that only the touched nets are routed again
global_route -start_incremental

# Take on the netlist with the new cones; cells that still serve stay, dead ones go
source $::env(ECO_NETLIST_HOOK)
write_db $::env(ECO_RESULTS)/eco_1_netlist.odb

# List what came and what went
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend added $inst
  }
}
set removed {}
dict for {name record} $released {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Free the fillers' room and hold every released cell where it is
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# Legalize the new cells next to the places that the netlist step gave them
detailed_placement
foreach inst $added {
  $inst setPlacementStatus LOCKED
}

# Add the spare cells
source $::env(SILKWORM_ROOT)/flow/eco_spares.tcl

# Give the released cells their states back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [lindex [dict get $released $name] 1]
  } else {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS)/eco_2_place.odb

# Route the touched nets globally
global_route -end_incremental
write_db $::env(ECO_RESULTS)/eco_3_grt.odb

# Record the cells that the change removed
set handle [open $::env(ECO_RESULTS)/eco_removed.txt w]
foreach name [lsort $removed] {
  puts $handle "$name [lindex [dict get $released $name] 0]"
}
close $handle
puts "eco: placed and routed globally"
