# Timing after the clock tree

set block [ord::get_db_block]

# Follow a clock net down through the tree's buffers and inverters to the nets at registers
proc clock_leaves {net} {
  set leaves {}
  set at_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { lappend leaves {*}[clock_leaves [$pin getNet]] }
      }
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      set at_registers 1
    }
  }
  if {$at_registers} { lappend leaves $net }
  return $leaves
}

# Find the input net of a buffer
proc clock_input {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { return [$input getNet] }
  }
}

# Hang each macro on a buffer of its own, beside a leaf buffer near its clock pins
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SILKWORM_HALO) * $units)}]
set macro_pins [dict create]
foreach entry $::silkworm_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pins 0 0]]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest leaf driver of the tree that clocked the macro
  set best ""
  foreach leaf [clock_leaves [$block findNet [lindex $pins 0 1]]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$driver getInst]] }
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "no leaf of the clock tree below [lindex $pins 0 1] for $inst_name"
  }
  set leaf_buffer [lindex $best 1]

  # Go up two levels, since one strong buffer with the macro's load takes about as long as the two it skips
  # A macro clock pin loads as much as 40 flops, so a leaf-sized buffer would come late and slow.
  set parent [clock_input $leaf_buffer]
  set upper ""
  foreach driver [$parent getITerms] {
    if {[$driver isOutputSignal]} { set upper [$driver getInst] }
  }
  if {$upper ne "" && [regexp {^BUF} [[$upper getMaster] getName]]} {
    set parent [clock_input $upper]
  }

  # Put the macro's pins on that net, then a strong buffer before them
  set names {}
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $parent
    lappend names $inst_name/[lindex $pin 0]
  }
  set macro_box [$inst getBBox]
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    set x [expr {([$macro_box xMax] + $halo) / double($units) + 1.0}]
  } else {
    set x [expr {([$macro_box xMin] - $halo) / double($units) - 1.0}]
  }
  set buffer [insert_buffer -buffer_cell $::env(SILKWORM_MACRO_CLOCK_BUFFER) -load_pins [get_pins $names] \
    -location [list $x [expr {$pin_y / double($units)}]] -buffer_name clk_macro -net_name clk_macro]
  puts [format "macro clocks: %s on %s from %s, near leaf %s %.1f um away" $names [get_name $buffer] \
    [$parent getName] [$leaf_buffer getName] [expr {[lindex $best 0] / double($units)}]]
}

# Give the config clock a buffer of its own if the tree builder left its registers on the port
set config_net [[$block findBTerm cfg_clk] getNet]
set bare 0
foreach iterm [$config_net getITerms] {
  if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { incr bare }
}
if {$bare > 0} {
  insert_buffer -net [$config_net getName] -buffer_cell $::env(SILKWORM_TRUNK_BUFFER) \
    -buffer_name cfg_clk_root -net_name cfg_clk_root
  puts "config clock: $bare registers were on the port, now behind a buffer"
}

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SILKWORM_SDC)
estimate_parasitics -placement

# Repair against the propagated clocks
repair_timing_helper
detailed_placement
estimate_parasitics -placement
