# Scan chains by location

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place the cells once, since the chains follow their locations
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Trace a clock pin back to its port through gates and buffers
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Sort the scan flops by clock
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 930 "[$inst getName] is clocked from '$clock', which no chain takes"
  }
  set location [$inst getLocation]
  dict lappend domains $clock [list $inst [lindex $location 0] [lindex $location 1] \
    [string match SDFL* [[$inst getMaster] getName]]]
}

# Order flops up the west half of a stripe and down its east half, so a chain starts and ends at the south edge
# A stripe that holds the register-file column turns at the column, and each half runs to and fro across
# bands of rows. Sorted by height alone, a half that spanned the column crossed it at almost every link,
# and those links overflowed global routing at the column's pins.
set scan_band [expr {round($::env(SILKWORM_SCAN_BAND) * $units)}]
set column_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc serpentine {flops band direction} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} { set order [lreverse $order] }
  set result {}
  set east 0
  foreach row $order {
    lappend result {*}[lsort -integer {*}[expr {$east ? "-decreasing" : ""}] -index 1 [dict get $rows $row]]
    set east [expr {!$east}]
  }
  return $result
}
proc u_order {flops band column_x} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  if {$column_x ne ""} {
    set west [expr {[lsearch -bisect -integer -index 1 $by_x $column_x] + 1}]
    if {$west > 0 && $west < [llength $by_x]} { set half $west }
  }
  set up [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band up]
  set down [serpentine [lrange $by_x $half end] $band down]
  return [concat $up $down]
}

# Cut the core domain into seven stripes of equal count
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [u_order [lrange $core_flops $first $last] $scan_band $column_x]
}
lappend chains [u_order [dict get $domains cfg_clk] $scan_band $column_x]

# Put each synchronizer's first stage right ahead of its second
# The first stage then feeds only the second, on D and SI, and never ends a chain.
set home [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach flop [lindex $chains $chain] {
    dict set home [[lindex $flop 0] getName] $chain
  }
}
set first_stages [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set kept {}
  foreach flop [lindex $chains $chain] {
    set name [[lindex $flop 0] getName]
    if {[regexp {^(.*)\.stage1_q(.*)$} $name -> prefix suffix]} {
      dict set first_stages $prefix.stage2_q$suffix $flop
    } else {
      lappend kept $flop
    }
  }
  lset chains $chain $kept
}
for {set chain 0} {$chain < 8} {incr chain} {
  set ordered {}
  foreach flop [lindex $chains $chain] {
    set name [[lindex $flop 0] getName]
    if {[dict exists $first_stages $name]} {
      lappend ordered [dict get $first_stages $name]
      dict unset first_stages $name
    }
    lappend ordered $flop
  }
  lset chains $chain $ordered
}
if {[dict size $first_stages]} {
  utl::error FLW 931 "synchronizer first stages without a second stage: [dict keys $first_stages]"
}

# Shift falling-edge flops first, so that no bit passes two flops in one cycle
for {set chain 0} {$chain < 8} {incr chain} {
  set falling [lsearch -all -inline -index 3 [lindex $chains $chain] 1]
  set rising [lsearch -all -inline -index 3 [lindex $chains $chain] 0]
  lset chains $chain [concat $falling $rising]
}

# Find or make the net of a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 932 "the netlist has no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Free a scan output from the constant that the RTL ties it to
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {[string match TIE* $master] || [string match BUF* $master]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Link each chain from scan_in to scan_out
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} { utl::error FLW 933 "chain $chain has no flops" }
  set source [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName].scan_q]
      $output connect $source
    }
  }
  free_output $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $source
  lappend lengths [llength $flops]
}
puts "scan stitch: chains of $lengths flops"
