# Outline at the target utilization

# Bar the flow's cells here too, because the floorplan's repair reads no list of its own
set_dont_use $::env(DONT_USE_CELLS)

# Add up the synthesized cells and the macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height([$master getName]) [expr {double([$master getHeight]) / $units}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die at the target ratio, with the core on the row and site grid inside the margin
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $units}]
set site_width [expr {double([$site getWidth]) / $units}]
set target [expr {$::env(SILKWORM_UTILIZATION) / 100.0}]
set aspect $::env(SILKWORM_ASPECT)
set margin $::env(SILKWORM_MARGIN)
if {[info exists ::env(SILKWORM_DIE)] && $::env(SILKWORM_DIE) ne ""} {
  # Take the outline frozen at RTL freeze
  lassign $::env(SILKWORM_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set frozen 1
} else {
  # Find the row count whose core at the ratio comes nearest the target
  set needed [expr {($cell_area + $macro_area) / $target}]
  set best {}
  set ideal_rows [expr {sqrt($needed / $aspect) / $row_height}]
  for {set rows [expr {int($ideal_rows) - 4}]} {$rows <= int($ideal_rows) + 4} {incr rows} {
    set height [expr {$rows * $row_height}]
    set sites [expr {round(($aspect * ($height + 2 * $margin) - 2 * $margin) / $site_width)}]
    set width [expr {$sites * $site_width}]
    set error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $width $height]
    }
  }
  lassign $best error core_width core_height
  set frozen 0
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Place the core 2.16 um inside the die, where rows and M4 tracks meet, so macros sit on both
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $utilization]
puts [format "outline: die %.3f x %.3f um (%.1f um2), ratio %.4f, %s" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  [expr {$frozen ? "frozen" : "sized from the netlist"}]]

# Check the register-file column against the core height
set column [expr {3 * $macro_height(fakeregfile_128x64) + 2 * $::env(SILKWORM_HALO)}]
puts [format "outline: register-file column %.2f um with halos, core height %.3f um" $column $core_height]
if {$column > $core_height} {
  utl::error FLW 901 "the register-file column ($column um) does not fit the core height ($core_height um)"
}
if {!$frozen && abs($utilization - $::env(SILKWORM_UTILIZATION)) > 0.25} {
  utl::error FLW 902 "the outline misses the target utilization: $utilization%"
}
if {abs($die_width / $die_height - $aspect) > 0.002} {
  utl::error FLW 903 "the die misses the target ratio: [expr {$die_width / $die_height}]"
}
