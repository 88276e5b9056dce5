# Silkworm-ICE low-power revision: after the clock tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SILKWORM_HALO) * $units)}]

# Collect the tree's leaf buffers below a net: those that drive a register
proc leaf_buffers {net} {
  set leaves {}
  set at_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_buffers [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      set at_registers 1
    }
  }
  if {$at_registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
    }
  }
  return $leaves
}
set tap_net [[[$block findInst [lindex $::silkworm_trunk end]] findITerm Y] getNet]
set leaves [leaf_buffers $tap_net]
if {[llength $leaves] == 0} { utl::error FLW 982 "macro gates: no leaf buffer below [$tap_net getName]" }

# Time the built tree, and take the registers' mean arrival at SS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set target [expr {$mean - $::env(SILKWORM_MACRO_CLOCK_LEAD) - $::env(SILKWORM_MACRO_GATE_DELAY)}]
puts [format "macro gates: registers' mean arrival %.1f ps, gates' clock wanted at %.1f ps" $mean $target]

# Group the gates by macro, read gate ahead of write gate
set level_gates [dict create]
set macro_gates [dict create]
foreach entry [lsort -index 0 $::silkworm_macro_gates] {
  lassign $entry gate_name macro_name pin_name
  dict lappend macro_gates $macro_name [list $gate_name $pin_name]
}

dict for {macro_name gates} $macro_gates {
  set macro [$block findInst $macro_name]
  set pin_box [[$macro findITerm [lindex $gates 0 1]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the leaf buffer nearest the macro's clock pins
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  lassign $best distance leaf

  # Climb from the leaf's net through the buffers above it, and take the level whose arrival suits the gates
  # The tree's branches differ in depth, so a fixed count of levels gave one macro 45 ps more lead than
  # the others.
  set net [[$leaf findITerm Y] getNet]
  set levels 0
  set best ""
  while {$levels < $::env(SILKWORM_MACRO_GATE_LEVELS)} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [$driver getName] in $::silkworm_trunk} break
    set net [[$driver findITerm A] getNet]
    incr levels
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set upper [$iterm getInst] }
    }
    if {$upper eq ""} break
    set arrival [get_property [get_pins [$upper getName]/Y] arrival_max_rise]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $levels $arrival] }
  }
  if {$best eq ""} { utl::error FLW 983 "macro gates: no buffer above [$leaf getName] for $macro_name" }
  lassign $best miss net levels arrival

  # Place the gates beside the macro's pin edge, side by side, where 3.0's macro clock buffer stood
  set macro_box [$macro getBBox]
  set east [expr {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])}]
  if {$east} {
    set x [expr {[$macro_box xMax] + $halo + $units}]
  } else {
    set x [expr {[$macro_box xMin] - $halo - $units}]
  }
  foreach gate_entry $gates {
    lassign $gate_entry gate_name pin_name
    set gate [$block findInst $gate_name]
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {$east ? $x : $x - $width}] $pin_y
    $gate setPlacementStatus PLACED
    set x [expr {$east ? $x + $width : $x - $width}]
    dict lappend level_gates [$net getName] $gate_name
  }
  puts [format "macro gates: %s at the level of %s, %d above leaf %s %.1f um away, %.1f ps" $macro_name [$net getName] \
    $levels [$leaf getName] [expr {$distance / double($units)}] $arrival]
}

# Hang the gates of each level's net on a copy of its buffer, beside it and fed from its input
# The gates' clock pins take 5.7 fF each and lie up to 80 um apart, so on the level's own net they made the
# registers below it 40 ps late. The copy gives the gates the level's arrival and leaves the tree's loads
# as they were built.
dict for {net_name gate_names} $level_gates {
  set net [$block findNet $net_name]
  set level_buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set level_buffer [$iterm getInst] }
  }
  set feed [[$level_buffer findITerm A] getNet]
  foreach gate_name $gate_names {
    [[$block findInst $gate_name] findITerm CLK] connect $feed
  }
  lassign [$level_buffer getLocation] x y
  set copy [insert_buffer -buffer_cell $::env(SILKWORM_MACRO_GATE_DRIVER) \
    -load_pins [get_pins [lmap name $gate_names { string cat $name /CLK }]] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name clk_gate -net_name clk_gate]
  set_dont_touch [get_cells $gate_names]
  puts "macro gates: [llength $gate_names] gates on [get_name $copy], a copy of [$level_buffer getName] fed from [$feed getName]"
}

# Legalize the gates, then hang the config clock and repair as 3.0 does
detailed_placement
source $::env(SILKWORM_ROOT)/flow/fast/post_cts.tcl
