# Covariance engine spread

proc fail {message} {
  puts "engine spread: FAIL: $message"
  exit 1
}
foreach name {ENGINE_ODB ENGINE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(ENGINE_ODB)]} { fail "can't read $::env(ENGINE_ODB)" }
if {[catch { read_db $::env(ENGINE_ODB) } message]} { fail "can't read $::env(ENGINE_ODB): $message" }
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ENGINE_PREFIX)

# Take the engine's named cells, then each unnamed cell whose loads are all engine cells, as the guide does
set engine [dict create]
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} { dict set engine [$inst getName] $inst }
}
if {[dict size $engine] == 0} { fail "no cell is named $prefix*" }
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $engine $name] || [string match u_* $name] || [[$inst getMaster] getType] ne "CORE"} continue
    set loads 0
    set foreign 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr foreign [llength [[$iterm getNet] getBTerms]]
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        incr loads
        if {![dict exists $engine [[$load getInst] getName]]} { incr foreign }
      }
    }
    if {$loads > 0 && $foreign == 0} {
      dict set engine $name $inst
      set grown 1
    }
  }
}

# Find the residual row's east end and the column's pin edge
set row_left {}
set row_right {}
set column_right {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 { lappend row_left [$box xMin]; lappend row_right [$box xMax] }
    fakeregfile_128x64 { lappend column_right [$box xMax] }
  }
}
if {[llength $row_left] != 3 || [llength $column_right] != 3} { fail "expected three residual macros and three register files" }
set first_macro_east [lindex [lsort -integer $row_right] 0]
set column_edge [tcl::mathfunc::max {*}$column_right]

# Locate the cells: centroid, spread about it, the middle 90% in each axis, and those west of the first macro
set xs {}
set ys {}
foreach inst [dict values $engine] {
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set count [llength $xs]
set centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
set spread 0.0
set west 0
set column_distance 0.0
foreach x $xs y $ys {
  set spread [expr {$spread + abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$x < $first_macro_east / double($units)} { incr west }
  set column_distance [expr {$column_distance + abs($x - $column_edge / double($units))}]
}
set low [expr {int(0.05 * $count)}]
set high [expr {int(0.95 * $count) - 1}]
set xs [lsort -real $xs]
set ys [lsort -real $ys]
puts [format "engine spread: %s, %d cells, centroid %.1f %.1f um" [file tail $::env(ENGINE_ODB)] $count $centre_x $centre_y]
puts [format "engine spread: mean distance to the centroid %.1f um, mean distance across to the column's pin edge %.1f um" \
  [expr {$spread / $count}] [expr {$column_distance / $count}]]
puts [format "engine spread: middle 90%% of cells in x %.1f to %.1f um, in y %.1f to %.1f um" \
  [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
puts [format "engine spread: %d cells west of the first residual macro's east edge" $west]

# Sum the half-perimeter of every net with an engine cell on it
# Ports and broadcast nets (clock, scan enable, resets) are left out, as the guide leaves them.
set length 0.0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 100} continue
  set touches 0
  set points {}
  foreach iterm [$net getITerms] {
    if {[dict exists $engine [[$iterm getInst] getName]]} { set touches 1 }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points $x $y
  }
  if {!$touches || [llength $points] < 4} continue
  set py [lmap {x y} $points { set y }]
  set px [lmap {x y} $points { set x }]
  set length [expr {$length + ([tcl::mathfunc::max {*}$px] - [tcl::mathfunc::min {*}$px] \
    + [tcl::mathfunc::max {*}$py] - [tcl::mathfunc::min {*}$py]) / double($units)}]
  incr nets
}
puts [format "engine spread: %d nets, half-perimeter wire length %.0f um" $nets $length]
