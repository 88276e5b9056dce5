# Trial top floorplan of four instances

set failures {}
proc fail {message} {
  puts "integration: FAIL: $message"
  exit 1
}
proc miss {message} {
  if {$message in $::failures} return
  lappend ::failures $message
  puts "integration: FAIL: $message"
}
foreach name {INTEGRATION_LEFS INTEGRATION_DIE INTEGRATION_PLACES INTEGRATION_SHARE INTEGRATION_STRAPS INTEGRATION_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# Read the technology and the hand-off abstract
foreach lef $::env(INTEGRATION_LEFS) {
  if {![file readable $lef]} { fail "$lef is not readable" }
  read_lef $lef
}
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster silkworm_ice]
if {$master eq "NULL"} { fail "no macro silkworm_ice in the LEFs" }
set block_width [expr {[$master getWidth] / double($units)}]
set block_height [expr {[$master getHeight] / double($units)}]
puts [format "integration: silkworm_ice is %.3f x %.3f um" $block_width $block_height]

# Count the pins of each interface
set interfaces {srs {^srs_} est {^est_} wht {^wht_} reg {^(reg|cfg)_} scan {^scan_} clk {^clk$} rst {^rst_n$}}
set count [dict map {key pattern} $interfaces { expr 0 }]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set found 0
  dict for {key pattern} $interfaces {
    if {[regexp $pattern [$mterm getName]]} {
      dict incr count $key
      set found 1
    }
  }
  if {!$found} { fail "pin [$mterm getName] belongs to no interface" }
}
puts "integration: pins [join [lmap {key value} $count { list $key $value }] {, }]"

# Wires per um across a channel, at the stated share of the M2 to M7 tracks
# M1 is left to the cells of the channel and their pins, as in the block's own flow.
set share $::env(INTEGRATION_SHARE)
set density {HORIZONTAL 0.0 VERTICAL 0.0}
set layers {HORIZONTAL {} VERTICAL {}}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set direction [$layer getDirection]
  set pitch [expr {($direction eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]) / double($units)}]
  dict set density $direction [expr {[dict get $density $direction] + $share / $pitch}]
  dict lappend layers $direction $name
}

# Wires at the fullest section of each channel
# The spine takes four tracks, for a wire of double width and its two shields.
if {[llength $::env(INTEGRATION_PLACES)] % 4 != 0} { fail "INTEGRATION_PLACES is no list of name, x, y and orientation" }
set instances [expr {[llength $::env(INTEGRATION_PLACES)] / 4}]
set est [dict get $count est]
set reg [dict get $count reg]
set scan [dict get $count scan]
set channels [dict create \
  west [list VERTICAL [expr {$instances * ($est + 1) + 4}] "estimate streams, core resets and the clock spine"] \
  east [list VERTICAL [expr {$instances * ($reg + $scan)}] "register ports and scan, on their way north"] \
  between [list HORIZONTAL [expr {$reg + $scan}] "register port of the instance below, scan of the one above"] \
  south [list HORIZONTAL [expr {$scan + 2}] "scan, clock tap and reset of the lowest instance"] \
  north [list HORIZONTAL $reg "register port of the highest instance"]]
# Size each channel
# A channel across the column also holds a pair of the top's M8 straps, so it is never narrower than the pair.
set needed {}
set signals {}
dict for {channel item} $channels {
  lassign $item direction wires
  dict set signals $channel [expr {$wires / [dict get $density $direction]}]
  set width [dict get $signals $channel]
  if {$direction eq "HORIZONTAL"} { set width [expr {max($width, $::env(INTEGRATION_STRAPS))}] }
  dict set needed $channel $width
  puts [format "integration: %s channel needs %.2f um, of which its %d wires on %s take %.2f um" $channel $width \
    $wires [join [dict get $layers $direction] ", "] [dict get $signals $channel]]
}

# Write the trial top, with the instances as planned
lassign $::env(INTEGRATION_DIE) die_width die_height
set def [open $::env(INTEGRATION_DEF) w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN integration_top ;"
puts $def "UNITS DISTANCE MICRONS $units ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {round($die_width * $units)}] [expr {round($die_height * $units)}] ) ;"
puts $def "COMPONENTS $instances ;"
foreach {name x y orientation} $::env(INTEGRATION_PLACES) {
  if {$orientation ni {N S FN FS}} { fail "$name: orientation $orientation is none of N, S, FN, FS" }
  puts $def "- $name silkworm_ice + FIXED ( [expr {round($x * $units)}] [expr {round($y * $units)}] ) $orientation ;"
}
puts $def "END COMPONENTS\nEND DESIGN"
close $def
read_def $::env(INTEGRATION_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "integration: placed [dict size $boxes] instances in a die of $die_width x $die_height um"
if {[dict size $boxes] != 4} { miss "[dict size $boxes] instances placed, not four" }

# Rectangles that overlap with area
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Check the die and the overlaps
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    miss "$name lies outside the die"
  }
  dict for {other other_box} $boxes {
    if {[string compare $other $name] > 0 && [overlap $box $other_box]} { miss "$name overlaps $other" }
  }
}

# Check the gap on each side against its channel
set measured {}
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set gaps [dict create west [list [expr {$x0 - [$die xMin]}] west] east [list [expr {[$die xMax] - $x1}] east] \
    south [list [expr {$y0 - [$die yMin]}] south] north [list [expr {[$die yMax] - $y1}] north]]
  dict for {other other_box} $boxes {
    if {$other eq $name} continue
    lassign $other_box ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $x0 < $ox1} {
      if {$oy0 >= $y1 && $oy0 - $y1 < [lindex [dict get $gaps north] 0]} {
        dict set gaps north [list [expr {$oy0 - $y1}] between]
      }
      if {$oy1 <= $y0 && $y0 - $oy1 < [lindex [dict get $gaps south] 0]} {
        dict set gaps south [list [expr {$y0 - $oy1}] between]
      }
    }
    if {$oy0 < $y1 && $y0 < $oy1} {
      if {$ox0 >= $x1 && $ox0 - $x1 < [lindex [dict get $gaps east] 0]} {
        dict set gaps east [list [expr {$ox0 - $x1}] between]
      }
      if {$ox1 <= $x0 && $x0 - $ox1 < [lindex [dict get $gaps west] 0]} {
        dict set gaps west [list [expr {$x0 - $ox1}] between]
      }
    }
  }
  dict for {side gap} $gaps {
    lassign $gap distance channel
    set distance [expr {$distance / double($units)}]
    if {$distance < 0} continue
    dict lappend measured $channel $distance
    if {$distance < [dict get $needed $channel] - 0.0005} {
      miss [format "%s: %s channel of %.3f um, needs %.2f um" $name $channel $distance [dict get $needed $channel]]
    }
  }
}

# Find the edge that a pin group lies on
set edges {srs west est west wht east reg north clk south}
set names {srs "SRS stream" est "estimate stream" wht "whitened stream" reg "register port" clk "core clock"}
set bands {}
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set groups {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    dict for {key pattern} $interfaces {
      if {![dict exists $edges $key] || ![regexp $pattern $pin]} continue
      set box [$iterm getBBox]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] gx0 gy0 gx1 gy1
        set shape [list [expr {min($gx0, [lindex $shape 0])}] [expr {min($gy0, [lindex $shape 1])}] \
          [expr {max($gx1, [lindex $shape 2])}] [expr {max($gy1, [lindex $shape 3])}]]
      }
      dict set groups $key $shape
    }
  }
  dict for {key shape} $groups {
    lassign $shape gx0 gy0 gx1 gy1
    set edge [expr {$gx0 == $x0 ? "west" : $gx1 == $x1 ? "east" : $gy0 == $y0 ? "south" : $gy1 == $y1 ? "north" : "none"}]
    if {$edge ne [dict get $edges $key]} {
      miss "$name: [dict get $names $key] faces $edge, not [dict get $edges $key]"
    }

    # Draw each group's way out: to the die edge it faces, or across its channel
    switch $key {
      srs - est { dict set bands $name/$key [list M4 [$die xMin] $gy0 $gx0 $gy1] }
      wht { dict set bands $name/$key [list M4 $gx1 $gy0 [$die xMax] $gy1] }
      reg {
        dict set bands $name/$key [list M5 $gx0 $gy1 $gx1 [expr {$gy1 + round([dict get $needed between] * $units)}]]
      }
      clk {
        set corner [expr {($gx0 - $x0) / double($units)}]
        if {$edge eq "south" && $corner > 8.0} {
          miss [format "%s: core clock is %.3f um from the southwest corner" $name $corner]
        }
        dict set taps $name [list [expr {($gx0 + $gx1) / 2}] $gy0]
      }
    }
  }
}

# Run the spine up the west channel, with a tap below each clock pin
set west_edge [tcl::mathfunc::min {*}[lmap {name box} $boxes { lindex $box 0 }]]
set spine_x [expr {([$die xMin] + $west_edge) / 2}]
set half [expr {round(0.25 * $units)}]
set top 0
dict for {name tap} $taps {
  lassign $tap tap_x tap_y
  set tap_y [expr {$tap_y - round(1.08 * $units)}]
  set top [expr {max($top, $tap_y)}]
  dict set bands $name/tap [list M6 [expr {$spine_x - $half}] [expr {$tap_y - $half}] \
    [expr {$tap_x + $half}] [expr {$tap_y + $half}]]
  dict set bands $name/drop [list M5 [expr {$tap_x - $half}] [expr {$tap_y - $half}] \
    [expr {$tap_x + $half}] [lindex $tap 1]]
}
dict set bands spine [list M7 [expr {$spine_x - $half}] [$die yMin] [expr {$spine_x + $half}] [expr {$top + $half}]]

# Check that no way out crosses an instance
set ways {srs "way out of the SRS stream" est "way out of the estimate stream" wht "way out of the whitened stream"
  reg "way out of the register port" tap "clock tap" drop "clock tap"}
dict for {label band} $bands {
  lassign [split $label /] owner part
  set what [expr {$part eq "" ? "clock spine" : "$owner: [dict get $ways $part]"}]
  dict for {name box} $boxes {
    if {[overlap [lrange $band 1 4] $box]} { miss "$what crosses $name" }
  }
}
puts "integration: [dict size $bands] ways out and spine segments drawn, clock taps for [dict size $taps] instances"

# Draw the ways out and the spine
set net [odb::dbNet_create $block integration_routes]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
dict for {label band} $bands {
  odb::dbSBox_create $wire [$tech findLayer [lindex $band 0]] {*}[lrange $band 1 4] STRIPE
}
if {[info exists ::env(INTEGRATION_IMAGE)] && $::env(INTEGRATION_IMAGE) ne ""} {
  save_image -resolution 0.75 $::env(INTEGRATION_IMAGE)
  puts "integration: picture in $::env(INTEGRATION_IMAGE)"
}

# Tabulate the channels and the instances for the notes
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
  }
  return [join [linsert [linsert $lines 2 $rule] end $rule] \n]
}
set orientations {R0 N MX FS MY FN R180 S}
if {[llength $failures] == 0 && [info exists ::env(INTEGRATION_TABLE)] && $::env(INTEGRATION_TABLE) ne ""} {
  set rows {}
  dict for {channel item} $channels {
    lassign $item direction wires carries
    set trial none
    if {[dict exists $measured $channel]} { set trial [format %.2f [tcl::mathfunc::min {*}[dict get $measured $channel]]] }
    lappend rows [list $channel [join [dict get $layers $direction] ", "] $wires [format %.2f [dict get $density $direction]] \
      [format %.2f [dict get $signals $channel]] [format %.2f [dict get $needed $channel]] $trial $carries]
  }
  set channel_table [table {channel layers wires "wires per um" "signal width" "needed width" "trial width" carries} $rows]
  set rows {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lassign [dict get $taps [$inst getName]] tap_x tap_y
    set orient [$inst getOrient]
    lappend rows [list [$inst getName] [format "%.3f, %.3f" [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      "[dict get $orientations $orient] ($orient)" \
      [format "%.3f, %.3f" [expr {$tap_x / double($units)}] [expr {$tap_y / double($units)}]]]
  }
  set instance_table [table {instance "origin, um" orientation "clk pin, um"} $rows]
  set out [open $::env(INTEGRATION_TABLE) w]
  set command [expr {[info exists ::env(INTEGRATION_COMMAND)] ? $::env(INTEGRATION_COMMAND) : "scripts/integration_top.tcl"}]
  puts $out ".. Generated by $command from the hand-off abstract; do not edit.\n"
  puts $out ".. channels\n\n$channel_table\n\n.. instances\n\n$instance_table\n\n.. end"
  close $out
  puts "integration: tables in $::env(INTEGRATION_TABLE)"
}

if {[llength $failures] > 0} {
  puts "integration: FAIL: [llength $failures] faults in the trial top"
  exit 1
}
puts "integration: PASS"
