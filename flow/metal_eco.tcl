# Silkworm-ICE metal-only ECO on spare cells

source $::env(SILKWORM_ROOT)/flow/eco_common.tcl
eco_read_design $::env(METAL_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set results $::env(METAL_RESULTS)

# Open an incremental route session, so that only the edited nets are routed again
global_route -start_incremental

# Read the edits
set metal_gates {}
set metal_moves {}
set metal_splits {}
source $::env(METAL_EDITS)
puts "metal: [llength $metal_gates] spare gates, [llength $metal_moves] pin moves and [llength $metal_splits] buffered nets to make"

# Find the free spares of each kind
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_([a-z]+)\d+$} [$inst getName] -> kind]} continue
  set output_net NULL
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} { set output_net [$term getNet] }
  }
  if {$output_net ne "NULL"} continue
  dict lappend free $kind $inst
}
dict for {kind cells} $free {
  puts "metal: [llength $cells] free spares of kind $kind"
}

# Locate the driver of a released net
proc metal_driver_point {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} { return {} }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} { return [list [[$term getInst] getLocation]] }
  }
  return {}
}

# Create the new nets
set new_nets {}
foreach gate $metal_gates {
  lassign $gate name kind pins
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 940 "metal: net $name exists already" }
  lappend new_nets [odb::dbNet_create $block $name]
}

# Gather the points that each new net will join
set points [dict create]
foreach gate $metal_gates {
  lassign $gate name kind pins
  foreach {pin net} $pins {
    foreach point [metal_driver_point $net] { dict lappend points $name $point }
  }
}
foreach move $metal_moves {
  lassign $move action inst_name pin target
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 941 "metal: no cell $inst_name" }
  if {$action eq "move"} { dict lappend points $target [$inst getLocation] }
}

# A buffered net's loads go to the buffer, but for the pins that it keeps
proc metal_split_loads {net_name kept} {
  set loads {}
  foreach term [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    if {"[[$term getInst] getName]/[[$term getMTerm] getName]" in $kept} continue
    lappend loads $term
  }
  return $loads
}
foreach split $metal_splits {
  lassign $split net_name target kept
  foreach term [metal_split_loads $net_name $kept] { dict lappend points $target [[$term getInst] getLocation] }
}

# Pick the nearest free spare for each gate
# A gate whose nets are all new takes the mean of the gates that it joins, so the order of the
# edits places the gates that meet released cells first.
set used {}
set placed_at [dict create]
foreach gate $metal_gates {
  lassign $gate name kind pins
  set xs {}
  set ys {}
  foreach point [expr {[dict exists $points $name] ? [dict get $points $name] : {}}] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  foreach {pin net} $pins {
    if {[dict exists $placed_at $net]} {
      lassign [dict get $placed_at $net] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { utl::error FLW 942 "metal: gate $name meets no released cell" }
  set x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    utl::error FLW 943 "metal: no free spare of kind $kind left for $name"
  }
  set best {}
  set best_distance inf
  foreach inst [dict get $free $kind] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set placed_at $name [$best getLocation]
  lappend used [list $best $name $kind $pins [expr {$best_distance / $units}]]
}

# Wire the spares: inputs off their tie nets and onto the gate's nets, the output onto the new net
set touched {}
foreach record $used {
  lassign $record inst name kind pins distance
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} continue
    set net [$term getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $term disconnect
      lappend touched $net
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      $term connect [$block findNet $name]
    } elseif {[dict exists $pins [$mterm getName]]} {
      set net [$block findNet [dict get $pins [$mterm getName]]]
      $term connect $net
      lappend touched $net
    } else {
      utl::error FLW 944 "metal: [$inst getName]/[$mterm getName] has no net in the edit of $name"
    }
  }
  puts [format "metal: %-18s %-8s %-24s %6.2f um from its pins' centre" $name $kind [$inst getName] $distance]
}

# Move the pins of released cells
foreach move $metal_moves {
  lassign $move action inst_name pin target
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin]
  set old_net [$term getNet]
  if {$action eq "tie"} {
    # Take the nearest spare group's tie net of that level
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance inf
    foreach tie [$block getInsts] {
      if {![string match spare_*_tie_${target}0 [$tie getName]]} continue
      lassign [$tie getLocation] tie_x tie_y
      set distance [expr {hypot($tie_x - $x, $tie_y - $y)}]
      if {$distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
    regexp {^(spare_\d+_\d+)_} [$best getName] -> group
    set net [$block findNet ${group}_tie_$target]
    $net setDoNotTouch 0
  } else {
    set net [$block findNet $target]
  }
  $term disconnect
  $term connect $net
  lappend touched $old_net $net
  puts "metal: $inst_name/$pin from [$old_net getName] to [$net getName]"
}

# Move the loads of each buffered net onto the buffer's output
foreach split $metal_splits {
  lassign $split net_name target kept
  set net [$block findNet $net_name]
  set buffer_input {}
  foreach record $used {
    if {[lindex $record 1] eq $target} { set buffer_input "[[lindex $record 0] getName]/A" }
  }
  set moved 0
  foreach term [metal_split_loads $net_name [concat $kept [list $buffer_input]]] {
    $term disconnect
    $term connect [$block findNet $target]
    incr moved
  }
  lappend touched $net [$block findNet $target]
  puts "metal: $moved loads of $net_name moved to $target, [llength $kept] kept"
}

# Report the used spares for the run record
set report [open $results/metal_spares.txt w]
foreach record $used {
  lassign $record inst name kind pins distance
  regexp {^spare_(\d+_\d+)_} [$inst getName] -> group
  puts $report [format "%s %s %s %s %.2f" $group $kind [$inst getName] $name $distance]
}
close $report

# Keep the wires of the edited nets, so that the router trims and extends them rather than
# routing them anew
set touched [lsort -unique $touched]
puts "metal: [llength $touched] edited nets"
set report [open $results/metal_nets.txt w]
foreach net $touched { puts $report [$net getName] }
close $report

# Keep the edited nets below M7
# The released wires of the nets that the change rewires reach M6, so their removal changes the
# masks up to M6 already. Routing the edited nets below M7 keeps M7 and its vias unchanged.
set metal_nets [lmap net $touched {$net getName}]
set metal_top_layer $::env(METAL_TOP_LAYER)
source $::env(METAL_LAYERS_HOOK)
global_route -end_incremental
write_db $results/metal_1_grt.odb
puts "metal: globally routed"
