# Covariance engine placement guide

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Take the engine's named cells, then each unnamed cell whose loads are all engine cells
# Synthesis names only registers and instantiated cells by module, so the engine's logic is found by
# its loads, back from its registers.
set prefix $::env(SILKWORM_ENGINE_PREFIX)
set engine [dict create]
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} { dict set engine [$inst getName] $inst }
}
set named [dict size $engine]
if {$named == 0} { utl::error FLW 970 "engine guide: no cell is named $prefix*" }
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
      set net [$iterm getNet]
      incr foreign [llength [$net getBTerms]]
      foreach load [$net getITerms] {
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
set area 0.0
dict for {name inst} $engine {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts [format "engine guide: %d cells of %s (%d by name), %.1f um2" [dict size $engine] $prefix $named $area]

# Weight the engine's nets
# The placer then keeps the engine in one cluster beside the read registers of the residual row, where in
# 3.0 its multipliers drifted into the west band and wrote the column from about 100 um away. A fence
# costs more, because the placer takes a region's area from every other cell. Ports and broadcast nets
# are left at 1, so that the clock, scan enable and resets don't pull the rest of the design along.
set weight $::env(SILKWORM_ENGINE_WEIGHT)
set max_pins 100
set weighted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > $max_pins} continue
  foreach iterm [$net getITerms] {
    if {[dict exists $engine [[$iterm getInst] getName]]} {
      $net setWeight $weight
      incr weighted
      break
    }
  }
}
puts "engine guide: $weighted nets weighted by $weight"
