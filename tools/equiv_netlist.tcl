# Placed netlist for the equivalence check

read_db $::env(EQUIV_ODB)

# Drop the scan outputs, which the RTL ties to zero
# The database is not written back, so the placed design keeps its ports.
set block [ord::get_db_block]
set dropped 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr dropped
  }
}
puts "equivalence: $dropped scan output bits dropped"

write_verilog $::env(EQUIV_NETLIST)
