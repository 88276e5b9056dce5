# Silkworm-ICE low-power revision: before the clock tree

set block [ord::get_db_block]
set gate_master $::env(SILKWORM_MACRO_CLOCK_GATE)

# Find the gate in front of each macro clock pin
set ::silkworm_macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *clk $pin]} continue
    set driver ""
    if {[$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $gate_master} {
      utl::error FLW 980 "macro gates: [$inst getName]/$pin is not driven by a $gate_master"
    }
    lappend ::silkworm_macro_gates [list [$driver getName] [$inst getName] $pin]
  }
}

# Take the gates off the clock, so that the tree builder neither balances them nor builds below them
set port_net [[$block findBTerm clk] getNet]
foreach entry $::silkworm_macro_gates {
  set gate [$block findInst [lindex $entry 0]]
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne $port_net} {
    utl::error FLW 981 "macro gates: [lindex $entry 0] is not clocked from the port clk"
  }
  $clock_pin disconnect
}
puts "macro gates: [llength $::silkworm_macro_gates] gates taken off the tree"

# Build 3.0's trunk, with the register gates left on the tree
source $::env(SILKWORM_ROOT)/flow/clock_trunk.tcl
