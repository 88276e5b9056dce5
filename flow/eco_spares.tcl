# Spare-cell array

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bound [expr {[info exists ::env(SPARES_BOUND)] ? double($::env(SPARES_BOUND)) : 20.0}]

# Find the core, keep-outs and rows
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set hard_keepouts {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend hard_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

# Add the blockages
# Keep the groups out of soft blockages too, because the detailed placer ignores them and would put spares
# into the pin strip. Cells may still stand there, so soft blockages count as area to be covered.
set keepouts $hard_keepouts
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
puts [format "spares: core %.3f x %.3f um, %d macros, %d blockages, %d rows" \
  [expr {double($core_right - $core_left) / $units}] [expr {double($core_top - $core_bottom) / $units}] \
  $macros [llength [$block getBlockages]] [llength $rows]]

# Count the placed cells
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr placed_cells
}

# Test a point for free rows
# The lists come in as arguments, because the flow may source this script inside a procedure.
proc spare_point_is_free {x y keepouts rows} {
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
  }
  foreach box $rows {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 1 }
  }
  return 0
}

# Derive the grid from the bound
# A cell in a tile of w by h lies at most hypot(w, h) / 2 from the tile's centre, so take the fewest tiles
# that keep this within the bound, less 1 um for the detailed placer, which moves a group's centre by up
# to about that. SPARES_PITCH instead sets a square target pitch.
set core_width [expr {double($core_right - $core_left) / $units}]
set core_height [expr {double($core_top - $core_bottom) / $units}]
set reach [expr {$bound - 1.0}]
if {[info exists ::env(SPARES_PITCH)]} {
  set columns [expr {int(ceil($core_width / $::env(SPARES_PITCH)))}]
  set grid_rows [expr {int(ceil($core_height / $::env(SPARES_PITCH)))}]
} else {
  set columns 0
  for {set across 1} {$across <= 100} {incr across} {
    set half_width [expr {$core_width / $across / 2}]
    if {$half_width >= $reach} continue
    set up [expr {int(ceil($core_height / 2 / sqrt($reach ** 2 - $half_width ** 2)))}]
    if {$columns == 0 || $across * $up < $columns * $grid_rows} {
      set columns $across
      set grid_rows $up
    }
  }
}
set pitch_x [expr {double($core_right - $core_left) / $columns}]
set pitch_y [expr {double($core_top - $core_bottom) / $grid_rows}]
puts [format "spares: grid of %d columns by %d rows, pitch %.2f x %.2f um, %.2f um from a tile's corner to its centre" \
  $columns $grid_rows [expr {$pitch_x / $units}] [expr {$pitch_y / $units}] [expr {hypot($pitch_x, $pitch_y) / 2 / $units}]]

# Lay the grid
set sites {}
set blocked {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_left + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($core_bottom + ($row + 0.5) * $pitch_y)}]
    if {[spare_point_is_free $x $y $keepouts $rows]} {
      lappend sites [list $row $column $x $y]
    } else {
      lappend blocked [list $row $column $x $y]
    }
  }
}

# Move or drop blocked points
# A point is blocked when it falls on a macro, its halo, a blockage or no row. Sample the rows of the
# point's tile on a 1.08 um grid, outside macros and hard blockages. Samples already within the bound of
# another site, less the placer's 1 um, are covered. The point is dropped when every sample is covered or
# none is free, and otherwise moves to the free sample whose farthest uncovered sample is nearest.
set reach_units [expr {$reach * $units}]
set step [expr {20 * $site_width}]
set moved 0
set dropped 0
foreach point $blocked {
  lassign $point row column x y
  set tile_left [expr {max($core_left, round($x - $pitch_x / 2))}]
  set tile_right [expr {min($core_right, round($x + $pitch_x / 2))}]
  set tile_bottom [expr {max($core_bottom, round($y - $pitch_y / 2))}]
  set tile_top [expr {min($core_top, round($y + $pitch_y / 2))}]
  set free {}
  set uncovered {}
  foreach box $rows {
    lassign $box x1 y1 x2 y2
    if {$y1 < $tile_bottom || $y1 >= $tile_top || $x2 <= $tile_left || $x1 >= $tile_right} continue
    if {($y1 - $core_bottom) / $row_height % 4 != 0} continue
    set sample_y [expr {$y1 + $row_height / 2}]
    for {set sample_x [expr {max($x1, $tile_left) + $step / 2}]} {$sample_x < min($x2, $tile_right)} {incr sample_x $step} {
      if {![spare_point_is_free $sample_x $sample_y $hard_keepouts $rows]} continue
      if {[spare_point_is_free $sample_x $sample_y $keepouts $rows]} {
        lappend free [list $sample_x $sample_y]
      }
      set covered 0
      foreach other $sites {
        if {hypot($sample_x - [lindex $other 2], $sample_y - [lindex $other 3]) <= $reach_units} { set covered 1; break }
      }
      if {!$covered} { lappend uncovered [list $sample_x $sample_y] }
    }
  }
  if {[llength $uncovered] == 0 || [llength $free] == 0} {
    incr dropped
    set reason [expr {[llength $free] ? "its rows are covered by neighbours" : "its tile has no free rows"}]
    puts [format "spares: grid point %d,%d at %.2f %.2f um is blocked, and %s: dropped" \
      $row $column [expr {double($x) / $units}] [expr {double($y) / $units}] $reason]
    continue
  }
  set best {}
  foreach candidate $free {
    lassign $candidate candidate_x candidate_y
    set farthest 0.0
    foreach sample $uncovered {
      set farthest [expr {max($farthest, hypot($candidate_x - [lindex $sample 0], $candidate_y - [lindex $sample 1]))}]
    }
    if {$best eq {} || $farthest < [lindex $best 2]} { set best [list $candidate_x $candidate_y $farthest] }
  }
  lassign $best new_x new_y farthest
  lappend sites [list $row $column $new_x $new_y]
  incr moved
  puts [format "spares: grid point %d,%d at %.2f %.2f um is blocked: moved %.2f um to %.2f %.2f um, %.2f um from its farthest uncovered sample" \
    $row $column [expr {double($x) / $units}] [expr {double($y) / $units}] \
    [expr {hypot($new_x - $x, $new_y - $y) / $units}] [expr {double($new_x) / $units}] [expr {double($new_y) / $units}] \
    [expr {$farthest / $units}]]
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]

# Mix of one group
# Each row gives the kind, the master, the count and the level that the inputs are tied to. The level
# turns off a stack of two transistors, which the kit's leakage tables confirm for the NAND, NOR, AOI
# and OAI. The cells are LVT, because a metal-only fix cannot change a threshold voltage and a spare
# may land on a core-clock path. SLVT is left out, since the block caps it.
# The flops' clocks are hung on the core clock later, since a tied clock leaves them unclocked for the timer.
set mix {
  nand     NAND2x1_ASAP7_75t_L  3  low
  nor      NOR2x1_ASAP7_75t_L   3  high
  inverter INVx2_ASAP7_75t_L    3  low
  buffer   BUFx4_ASAP7_75t_L    3  low
  aoi      AOI22x1_ASAP7_75t_L  2  high
  oai      OAI21x1_ASAP7_75t_L  1  low
  xor      XOR2x1_ASAP7_75t_L   1  low
  flop     SDFHx1_ASAP7_75t_L   2  low
}
set tie_masters {high {TIEHIx1_ASAP7_75t_L H} low {TIELOx1_ASAP7_75t_L L}}
set db [ord::get_db]
foreach master [concat [lmap {kind master count level} $mix { set master }] [lmap {level tie} $tie_masters { lindex $tie 0 }]] {
  if {[$db findMaster $master] eq "NULL"} { utl::error FLW 930 "spares: master $master is not in the library" }
}

# Create the groups
# Each group is laid as a cluster four rows high at its site, and the detailed placer then moves its
# cells into the free sites nearby.
set cluster_rows 4
foreach site_point $sites {
  lassign $site_point row column x y
  set prefix spare_${row}_${column}
  set cells {}
  foreach level {high low} {
    lassign [dict get $tie_masters $level] master pin
    set tie_net($level) [odb::dbNet_create $block ${prefix}_tie_$level]
    set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_${level}0]
    [$cell findITerm $pin] connect $tie_net($level)
    lappend cells $cell
  }
  foreach {kind master count level} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
      foreach term [$cell getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $term connect $tie_net($level)
        }
      }
      lappend cells $cell
    }
  }

  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  set row_width [expr {$width / $cluster_rows}]
  set left [expr {$core_left + round(($x - $row_width / 2 - $core_left) / double($site_width)) * $site_width}]
  set bottom [expr {$core_bottom + (($y - $core_bottom) / $row_height - $cluster_rows / 2) * $row_height}]
  set bottom [expr {max($core_bottom, min($bottom, $core_top - $cluster_rows * $row_height))}]
  set cell_x $left
  set cell_y $bottom
  foreach cell $cells {
    if {$cell_x - $left >= $row_width} {
      set cell_x $left
      incr cell_y $row_height
    }
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    incr cell_x [[$cell getMaster] getWidth]
  }
}
set group_size [expr {2 + [tcl::mathop::+ {*}[lmap {kind master count level} $mix { set count }]]}]
puts "spares: [llength $sites] groups of $group_size cells created"

# Connect the supplies
global_connect

# Legalize the spares alone
# Cells that the caller left movable, such as freshly legalized ECO cells, are locked meanwhile, so
# that only the spares move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "spares: legalized with [llength $held] other movable cells held, check_placement clean"

# Hang each spare flop's clock on the core-clock leaf net of its nearest register
# A tied clock would leave the flops unclocked for the timer. Each leaf gains a sink or two, so the
# tree itself stays as built.
set sinks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]] || [string match *cfg_clk* [$net getName]]} continue
  lappend sinks [list {*}[$inst getLocation] [$net getName]]
}
set farthest 0.0
set leaves {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set best inf
  foreach sink $sinks {
    set distance [expr {hypot([lindex $sink 0] - $x, [lindex $sink 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf [lindex $sink 2]
    }
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [$block findNet $leaf]
  dict incr leaves $leaf
  set farthest [expr {max($farthest, $best / $units)}]
}
puts [format "spares: flop clocks on %d leaf nets, at most %d each, farthest %.2f um from a sink of its leaf" \
  [dict size $leaves] [tcl::mathfunc::max {*}[dict values $leaves]] $farthest]

# Collect the spares and their nets
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
set spare_nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { lappend spare_nets $net }
}

# Check placement, ties and supplies
set unplaced 0
set untied 0
set driven 0
set unpowered 0
foreach inst $spares {
  if {![$inst isPlaced]} { incr unplaced }
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    set net [$term getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} { incr unpowered }
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
      if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} {
        incr untied
        puts "spares: clock [$inst getName]/CLK is not on a core-clock leaf"
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![regexp "^${prefix}_tie_(high|low)\$" [$net getName]]} {
        incr untied
        puts "spares: input [$inst getName]/[$mterm getName] is not tied"
      }
    } elseif {$net ne "NULL" && ![string match *_tie_* [$inst getName]]} {
      incr driven
    }
  }
}

# Keep repair off the spares
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }

# Measure the distances
# Each logic cell, without taps, fill and spares, is measured to the nearest group centre.
set centres {}
set shift 0.0
foreach site_point $sites {
  lassign $site_point row column
  set sum_x 0.0
  set sum_y 0.0
  set members 0
  foreach inst $spares {
    if {![string match spare_${row}_${column}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr members
  }
  lappend centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  set shift [expr {max($shift, hypot($sum_x / $members - [lindex $site_point 2], $sum_y / $members - [lindex $site_point 3]))}]
}
set worst 0.0
set worst_name none
set total 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [format "%s at %.2f %.2f um" [$inst getName] [expr {$x / $units}] [expr {$y / $units}]]
  }
  set total [expr {$total + $nearest}]
  incr logic_cells
}
set worst [expr {$worst / $units}]
set mean [expr {$total / $logic_cells / $units}]

# Summary
puts "spares: [llength $sites] groups from [expr {$columns * $grid_rows}] grid points, of which [llength $blocked] blocked ($moved moved, $dropped dropped)"
puts "spares: $group_size cells a group: [join [lmap {kind master count level} $mix { list $count $kind }] {, }], 1 tie_high, 1 tie_low"
puts [format "spares: %d spare cells, %.2f%% of %d placed cells" [llength $spares] \
  [expr {100.0 * [llength $spares] / $placed_cells}] $placed_cells]
puts [format "spares: pitch %.2f x %.2f um, group centres at most %.2f um from their sites" \
  [expr {$pitch_x / $units}] [expr {$pitch_y / $units}] [expr {$shift / $units}]]
puts [format "spares: logic cell to the nearest group centre: worst %.2f um (%s), mean %.2f um, bound %.2f um" \
  $worst $worst_name $mean $bound]

# Fail on a bad array
if {$unplaced > 0} { utl::error FLW 931 "spares: FAIL: $unplaced spare cells are not placed" }
if {$untied > 0} { utl::error FLW 932 "spares: FAIL: $untied spare inputs are not tied" }
if {$driven > 0} { utl::error FLW 933 "spares: FAIL: $driven spare outputs are connected" }
if {$unpowered > 0} { utl::error FLW 935 "spares: FAIL: $unpowered spare supply pins are not connected" }
if {$worst > $bound} {
  utl::error FLW 934 [format "spares: FAIL: worst distance %.2f um exceeds the bound of %.2f um" $worst $bound]
}
puts "spares: PASS"
