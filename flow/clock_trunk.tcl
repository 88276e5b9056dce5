# Core clock trunk

# Estimate clock wires on M5, where the trunk and the upper tree run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]

# Collect the core clock's registers, also those behind the clock gates
set gates 0
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match ICG* [$master getName]]} {
    set sinks [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { $load getInst }]
    incr gates
  } else {
    set sinks [list $inst]
  }
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
}
set centre_x [expr {$sum_x / $registers / $units}]
set centre_y [expr {$sum_y / $registers / $units}]
puts [format "clock trunk: %d registers, %d clock gates, centre of the register mass at %.1f %.1f um" \
  $registers $gates $centre_x $centre_y]

# Keep a point out of the macros and their halos, on the nearer side
set macro_boxes {}
set halo $::env(SILKWORM_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($units) - $halo - 2}] [expr {[$box yMin] / double($units) - $halo - 2}] \
                            [expr {[$box xMax] / double($units) + $halo + 2}] [expr {[$box yMax] / double($units) + $halo + 2}]]
}
proc clear_of_macros {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return [list $x $y]
}

# Place the trunk buffers on the line from the pin to the centre
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units + 2.0}]
set trunk_buffer $::env(SILKWORM_TRUNK_BUFFER)
set steps $::env(SILKWORM_TRUNK_BUFFERS)
set trunk_net $port_net
set ::silkworm_trunk {}
for {set step 0} {$step < $steps} {incr step} {
  set share [expr {$steps == 1 ? 1.0 : 0.05 + 0.95 * $step / ($steps - 1)}]
  lassign [clear_of_macros [expr {$pin_x + $share * ($centre_x - $pin_x)}] \
                           [expr {$pin_y + $share * ($centre_y - $pin_y)}] $macro_boxes] x y
  set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $trunk_buffer -location [list $x $y] \
    -buffer_name clk_trunk_$step -net_name clk_trunk_$step]
  set trunk_net [[[$block findInst [get_name $buffer]] findITerm Y] getNet]
  lappend ::silkworm_trunk [get_name $buffer]
  puts [format "clock trunk: %s at %.1f %.1f um" [get_name $buffer] $x $y]
}
set tap_net [$trunk_net getName]
puts "clock trunk: the registers hang on $tap_net"

# Take the macros' clock pins off the tree, so that it balances registers alone
set ::silkworm_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $tap_net} continue
    lappend ::silkworm_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock trunk: [llength $::silkworm_macro_clocks] macro clock pins taken off the tree"

# Keep the trunk as built, so that the tree builder starts below its end
# Listing the trunk's end with -clk_nets would leave the gated branches unbalanced, so the
# tree is built from the clock source and the trunk is held by dont_touch.
set_dont_touch [get_cells $::silkworm_trunk]
