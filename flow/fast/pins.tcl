# Silkworm-ICE fast grade: pins of release 1.2

# The grade drops into 1.2's slot, so each pin takes the layer and shape that the released abstract
# gives it. The pin placer would shift whole groups with the netlist, as it did by 1.8 um on the north
# edge in the grade's first layouts.
set source $::env(SILKWORM_PIN_SOURCE)
puts "pins: reading the pins of $source"
set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

# Read each signal pin's layer and rectangle
set shapes [dict create]
set name ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set name [lindex $words 1]; set layer ""; set use SIGNAL }
    USE { set use [string trimright [lindex $words 1] ";"] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$name ne "" && $use eq "SIGNAL"} {
        if {[dict exists $shapes $name]} { utl::error FLW 960 "pins: $name has more than one shape in $source" }
        dict set shapes $name [list $layer {*}[lrange $words 1 4]]
      }
    }
    END { if {[lindex $words 1] eq $name} { set name "" } }
  }
}

# Place every signal port on its shape
set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port_name [$bterm getName]
  if {![dict exists $shapes $port_name]} { utl::error FLW 961 "pins: port $port_name has no pin in $source" }
  lassign [dict get $shapes $port_name] layer x1 y1 x2 y2
  place_pin -pin_name $port_name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
if {$placed != [dict size $shapes]} {
  utl::error FLW 962 "pins: $placed ports placed, but $source has [dict size $shapes] signal pins"
}

# Compare the placed shapes with the source, to the database unit
set units [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {![dict exists $shapes $port_name]} continue
  lassign [dict get $shapes $port_name] layer x1 y1 x2 y2
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]]
  if {$found ne $wanted} {
    incr moved
    puts "pins: $port_name is at $found, not $wanted"
  }
}
if {$moved > 0} { utl::error FLW 963 "pins: FAIL: $moved pins differ from $source" }
puts "pins: $placed pins placed as in $source"
