# Silkworm-ICE ECO: the router takes on the changed netlist

# update_netlist pairs cells and nets with the new netlist by function, keeps those that still serve,
# removes the dead ones and puts the new cells next to their pins, not yet legally. It also removes the
# wires of every net whose pins change.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets changed their pins"
