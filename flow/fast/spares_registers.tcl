# Extra spares beside the register file

# Release 1.2 ran out of NAND2 and inverters in the groups beside the register bridge and the register file,
# where most functional fixes land. Each group within reach of those cells gets more of both kinds, tied and
# kept as the array's own spares are.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SILKWORM_SPARE_REGISTER_REACH) * $units}]
set extra_mix [list nand NAND2x1_ASAP7_75t_L $::env(SILKWORM_SPARE_REGISTER_NAND) low \
                    inverter INVx2_ASAP7_75t_L $::env(SILKWORM_SPARE_REGISTER_INVERTER) low]

# Find the group centres and the register cells
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix]} {
    dict lappend group_cells $prefix $inst
  }
}
set register_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(regs|reg_bridge)\.} [$inst getName]]} { lappend register_cells $inst }
}
if {[dict size $group_cells] == 0 || [llength $register_cells] == 0} {
  utl::error FLW 950 "spares: FAIL: [dict size $group_cells] spare groups and [llength $register_cells] register cells"
}

# Pick the groups that reach a register cell
set chosen {}
dict for {prefix cells} $group_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set near 0
  foreach inst $register_cells {
    lassign [$inst getLocation] x y
    if {hypot($x - $centre_x, $y - $centre_y) <= $reach} { incr near }
  }
  if {$near > 0} {
    lappend chosen [list $prefix $centre_x $centre_y $near]
  }
}

# Add the cells beside each chosen group, on its tie nets
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set added {}
set is_added [dict create]
foreach entry $chosen {
  lassign $entry prefix centre_x centre_y near
  set x [expr {round($centre_x / $site_width) * $site_width}]
  foreach {kind master count level} $extra_mix {
    set first [llength [lsearch -all -glob [lmap inst [dict get $group_cells $prefix] { $inst getName }] ${prefix}_$kind*]]
    set tie [$block findNet ${prefix}_tie_$level]
    if {$tie eq "NULL"} { utl::error FLW 951 "spares: FAIL: group $prefix has no tie net ${prefix}_tie_$level" }
    # Free the tie net while the new inputs join it, since the array keeps its nets dont_touch
    $tie setDoNotTouch 0
    for {set index $first} {$index < $first + $count} {incr index} {
      set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$index]
      foreach term [$cell getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { $term connect $tie }
      }
      $cell setLocation $x [expr {round($centre_y)}]
      $cell setPlacementStatus PLACED
      lappend added $cell
      dict set is_added [$cell getName] 1
    }
    $tie setDoNotTouch 1
  }
  puts [format "spares: group %s has %d register cells within %.1f um" $prefix $near [expr {$reach / $units}]]
}
global_connect

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Check and keep them
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr spare_count }
}
foreach inst $added {
  if {![$inst isPlaced]} { utl::error FLW 952 "spares: FAIL: [$inst getName] is not placed" }
  $inst setDoNotTouch 1
}
puts "spares: [llength $chosen] groups beside the register file gained [llength $added] cells, $spare_count spare cells in all"
