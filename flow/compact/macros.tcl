# Silkworm-ICE compact derivative: macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set halo $::env(SILKWORM_HALO)

# Find the macros by master and name
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set residual [macros_of $block fakeram_256x128]
set covariance [macros_of $block fakeregfile_128x64]
if {[llength $residual] != 3 || [llength $covariance] != 3} {
  utl::error FLW 920 "expected three fakeram_256x128 and three fakeregfile_128x64, found [llength $residual] and [llength $covariance]"
}
set residual_master [[lindex $residual 0] getMaster]
set covariance_master [[lindex $covariance 0] getMaster]
set residual_width [expr {double([$residual_master getWidth]) / $units}]
set residual_height [expr {double([$residual_master getHeight]) / $units}]
set covariance_width [expr {double([$covariance_master getWidth]) / $units}]
set covariance_height [expr {double([$covariance_master getHeight]) / $units}]

# Size the bands
# West band: receiver, sequence generator, despreader. Lane channel: read
# registers and covariance lanes. East band: factor engine, whitener, output,
# which takes the width left over. The settings derive the two widths.
set narrow_channel 8.64
set column_gap [expr {2 * $halo}]
set fixed [expr {3 * $residual_width + $narrow_channel + $column_gap + $covariance_width}]
set free [expr {$core_width - $fixed}]
set west_band $::env(SILKWORM_WEST_BAND)
set lane_channel $::env(SILKWORM_LANE_CHANNEL)
set east_band [expr {$free - $west_band - $lane_channel}]
puts [format "macros: west band %.2f um, lane channel %.2f um, east band %.2f um" $west_band $lane_channel $east_band]
if {$east_band < $west_band} {
  utl::error FLW 922 "the east band ($east_band um) is narrower than the west band ($west_band um)"
}

# Snap to 0.432 um across and 2.16 um up, so pins land on M4 tracks and rows
proc snap {value step} { expr {round($value / $step) * $step} }
set ram0_x [snap [expr {$core_left + $west_band}] 0.432]
set ram1_x [snap [expr {$ram0_x + $residual_width + $lane_channel}] 0.432]
set ram2_x [snap [expr {$ram1_x + $residual_width + $narrow_channel}] 0.432]
set column_x [snap [expr {$ram2_x + $residual_width + $column_gap}] 0.432]
# The row stands above the core's middle too, so that the corridor below it carries the lanes'
# traffic to the column as in 1.x.
set ram_y [snap [expr {$core_bottom + ($core_height - $residual_height) / 2 + $::env(SILKWORM_ROW_RISE)}] 2.16]
# The column stands above the core's middle, because the lanes sit low in their channel and their
# read-modify-write traffic passes below the column to the store's pins on its east face.
set column_y [snap [expr {$core_bottom + ($core_height - 3 * $covariance_height) / 2 + $::env(SILKWORM_COLUMN_RISE)}] 2.16]

# Place the residual row and the register-file column
# The first residual macro is mirrored, so that its pins face the second across the lane channel.
set places [list \
  [lindex $residual 0] $ram0_x $ram_y MY \
  [lindex $residual 1] $ram1_x $ram_y R0 \
  [lindex $residual 2] $ram2_x $ram_y R0]
for {set index 0} {$index < 3} {incr index} {
  lappend places [lindex $covariance $index] $column_x [expr {$column_y + $index * $covariance_height}] MY
}
set halo_units [expr {round($halo * $units)}]
foreach {inst x y orientation} $places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_units $halo_units $halo_units $halo_units
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Block the gap between the residual row and the column
set gap_left [expr {round(($ram2_x + $residual_width) * $units)}]
set gap_right [expr {round($column_x * $units)}]
set gap_bottom [expr {round($ram_y * $units)}]
set gap_top [expr {round(($ram_y + $residual_height) * $units)}]
set blockages [list [list $gap_left $gap_bottom $gap_right $gap_top]]

# Keep the placer off a strip along the column's pin edge
# Global routing overflowed on the horizontal layers right at the bottom register file's pins, so their
# wires get this strip to fan out in. It is soft, because the row-end cells stand at its west edge.
set strip_left [expr {round(($column_x + $covariance_width + $halo) * $units)}]
set strip_right [expr {$strip_left + round($::env(SILKWORM_PIN_STRIP) * $units)}]
set strip_bottom [expr {round(($column_y - $halo) * $units)}]
set strip_top [expr {round(($column_y + 3 * $covariance_height + $halo) * $units)}]
set strip [list $strip_left $strip_bottom $strip_right $strip_top]
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}
[odb::dbBlockage_create $block {*}$strip] setSoft
lappend blockages $strip

# Check the placeable density after growth
# Count the union of macro halos and blockages once, on a grid of their edges.
set shapes $blockages
foreach inst [concat $residual $covariance] {
  set box [$inst getBBox]
  lappend shapes [list [expr {max([$box xMin] - $halo_units, [$core xMin])}] [expr {max([$box yMin] - $halo_units, [$core yMin])}] \
                       [expr {min([$box xMax] + $halo_units, [$core xMax])}] [expr {min([$box yMax] + $halo_units, [$core yMax])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap box $shapes { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -integer -unique [concat {*}[lmap box $shapes { list [lindex $box 1] [lindex $box 3] }]]]
set covered 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    foreach box $shapes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set covered [expr {$covered + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set placeable [expr {$core_width * $core_height - $covered / $units / $units}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set density [expr {$cell_area * $::env(SILKWORM_GROWTH) / $placeable}]
puts [format "macros: placeable %.1f um2, cells %.1f um2, density %.3f after %.0f%% growth (limit %.2f)" \
  $placeable $cell_area $density [expr {100 * ($::env(SILKWORM_GROWTH) - 1)}] $::env(SILKWORM_MAX_DENSITY)]
if {$density > $::env(SILKWORM_MAX_DENSITY)} {
  utl::error FLW 921 "placeable density $density exceeds $::env(SILKWORM_MAX_DENSITY)"
}
