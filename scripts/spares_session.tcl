# Spare-cell array on a routed layout

# Prepare the layout as the ECO stage does
read_db $::env(SPARES_ODB)
remove_fillers
foreach inst [[ord::get_db_block] getInsts] {
  $inst setPlacementStatus LOCKED
}
puts "spares: fill removed and every cell locked in [file tail $::env(SPARES_ODB)]"

# Lay the array
source flow/eco_spares.tcl
