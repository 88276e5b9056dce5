# Floorplan and scan check

# Report each item
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}
proc need {condition text} {
  if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
}

# Read the inputs, stopping at any that can't be read
# CHECK_STAGE is floorplan or placed, CHECK_DEF that stage's layout, CHECK_COUNTS the synthesis counts.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {floorplan placed}} {
  fail "CHECK_STAGE is '$stage', not floorplan or placed"
  finish
}
set inputs {CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_POWER}
if {$stage eq "floorplan"} { lappend inputs CHECK_COUNTS }
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name: can't read $file"
      finish
    }
  }
}
puts "check_floorplan: $stage stage, [file tail $::env(CHECK_DEF)]"
foreach lef $::env(CHECK_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "can't read $lef: $message"
    finish
  }
}
if {[catch {read_def $::env(CHECK_DEF)} message] || [ord::get_db_block] eq "NULL"} {
  fail "can't read $::env(CHECK_DEF)"
  finish
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }

# Read the settings as make would see their plain assignments, a later file's over an earlier one's
set settings [dict create]
foreach file $::env(CHECK_CONFIG) {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}
foreach key {SILKWORM_UTILIZATION SILKWORM_ASPECT SILKWORM_HALO MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    fail "$::env(CHECK_CONFIG) does not set $key"
    finish
  }
}

# Routing layers
puts "-- routing layers"
need {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "signals end at M7 (MAX_ROUTING_LAYER = [dict get $settings MAX_ROUTING_LAYER])"
set handle [open $::env(CHECK_POWER)]
set grid [read $handle]
close $handle
foreach layer {M8 M9} {
  need {[regexp "add_pdn_stripe\[^\n\]*-layer $layer\\s" $grid]} "the power grid has $layer straps"
}
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} { incr high_signals }
      }
    }
  }
}
need {$high_signals == 0} "no signal pin on M8 or M9 ($high_signals found)"
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} { incr high_supply }
    }
  }
}
need {$high_supply > 0} "the supplies have straps on M8 and M9 ($high_supply shapes)"

# Outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "-- outline"
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
need {abs($ratio - [dict get $settings SILKWORM_ASPECT]) < 0.002} [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]
# The specification's 54%, or a derivative's own outline target where its settings give one
set target_utilization [expr {[dict exists $settings SILKWORM_OUTLINE_TARGET] ? [dict get $settings SILKWORM_OUTLINE_TARGET] : 54}]
need {[dict get $settings SILKWORM_UTILIZATION] == $target_utilization} \
  "the settings give the outline target of $target_utilization% utilization"
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
if {$stage eq "floorplan"} {
  set handle [open $::env(CHECK_COUNTS)]
  set counts [read $handle]
  close $handle
  if {![regexp -line {^cell_area_um2 ([0-9.]+)$} $counts -> cell_area]} {
    fail "$::env(CHECK_COUNTS) gives no cell_area_um2"
    finish
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  need {abs($utilization - $target_utilization) <= 0.25} \
    [format "synthesized cells %.1f um2 and macros %.1f um2 fill %.2f%% of the core" $cell_area $macro_area $utilization]
}

# Macros
puts "-- macros"
proc macro {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no macro $name"
    return ""
  }
  return $inst
}
set residual [lmap index {0 1 2} { macro u_res_store.u_ram_$index.u_macro }]
set covariance [lmap index {0 1 2} { macro u_cov_store.u_ram_$index.u_macro }]
need {[llength $macros] == 6} "six macros ([llength $macros] found)"
if {"" in $residual || "" in $covariance} finish
set expected [list [lindex $residual 0] MY [lindex $residual 1] R0 [lindex $residual 2] R0 \
  [lindex $covariance 0] MY [lindex $covariance 1] MY [lindex $covariance 2] MY]
foreach {inst orient} $expected {
  need {[$inst getOrient] eq $orient && [$inst getPlacementStatus] eq "FIRM"} \
    "[$inst getName] fixed in $orient ([$inst getOrient], [$inst getPlacementStatus])"
}
lassign [lmap inst $residual { $inst getBBox }] ram0 ram1 ram2
lassign [lmap inst $covariance { $inst getBBox }] cov0 cov1 cov2
need {[$ram0 yMin] == [$ram1 yMin] && [$ram1 yMin] == [$ram2 yMin]} "the residual macros stand in one row"
need {[$ram0 xMax] < [$ram1 xMin] && [$ram1 xMax] < [$ram2 xMin]} "the residual macros run west to east in name order"
set lane_channel [um [expr {[$ram1 xMin] - [$ram0 xMax]}]]
set narrow_channel [um [expr {[$ram2 xMin] - [$ram1 xMax]}]]
need {$narrow_channel > 0 && $narrow_channel < $lane_channel} [format "lane channel %.2f um, narrow channel %.2f um" $lane_channel $narrow_channel]
set row_middle [um [expr {([$ram0 xMin] + [$ram2 xMax]) / 2 - [$core xMin]}]]
need {$row_middle > 0.3 * $core_width && $row_middle < 0.7 * $core_width} [format "the residual row is centred %.1f um into a %.1f um core" $row_middle $core_width]
need {[$cov0 xMin] == [$cov1 xMin] && [$cov1 xMin] == [$cov2 xMin] && [$cov0 yMax] <= [$cov1 yMin] && [$cov1 yMax] <= [$cov2 yMin]} \
  "the register-file macros form one column"
need {[$cov0 xMin] > [$ram2 xMax]} "the register-file column lies east of the residual row"
need {[$cov0 yMin] >= [$core yMin] && [$cov2 yMax] <= [$core yMax]} \
  [format "the column (%.1f um) fits the core height" [um [expr {[$cov2 yMax] - [$cov0 yMin]}]]]

# Keep-outs
puts "-- keep-outs"
foreach inst [concat $residual $covariance] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "[$inst getName] has no halo"
    continue
  }
  set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  need {[tcl::mathfunc::max {*}$sides] <= 3.0 && [tcl::mathfunc::min {*}$sides] > 0} "[$inst getName] halo $sides um"
}
set gap_blocked 0
set channel_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [$ram2 xMax] && [$box xMax] <= [$cov0 xMin]} { set gap_blocked 1 }
  foreach {left right} [list [$ram0 xMax] [$ram1 xMin] [$ram1 xMax] [$ram2 xMin]] {
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > [$ram0 yMin] && [$box yMin] < [$ram0 yMax]} {
      set channel_blocked 1
    }
  }
}
need {$gap_blocked} "a placement blockage fills the gap between the residual row and the column"
need {!$channel_blocked} "no placement blockage lies in the two pin channels"

# Pins by interface and edge
puts "-- pins"
set die [$block getDieArea]
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set slack [expr {$::units}]
  if {$x - [$die xMin] < $slack} { return [list west $x $y] }
  if {[$die xMax] - $x < $slack} { return [list east $x $y] }
  if {$y - [$die yMin] < $slack} { return [list south $x $y] }
  if {[$die yMax] - $y < $slack} { return [list north $x $y] }
  return [list inside $x $y]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set west_end [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 10}]
set rules {
  srs_* {west north} est_* {west south} wht_* {east any} cfg_* {north any} reg_* {north any}
  scan_* {south any} clk {south west_end} rst_n {south west_end}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set found 0
  foreach {pattern rule} $rules {
    if {![string match $pattern $name]} continue
    set found 1
    lassign $rule edge part
    lassign [edge_of $bterm] side x y
    set fits [expr {$side eq $edge}]
    if {$part eq "north" && $y <= $middle} { set fits 0 }
    if {$part eq "south" && $y >= $middle} { set fits 0 }
    if {$part eq "west_end" && $x > $west_end} { set fits 0 }
    if {!$fits} { lappend misplaced "$name ($side)" }
    incr counted
    break
  }
  if {!$found} { lappend misplaced "$name (no rule)" }
}
need {[llength $misplaced] == 0} "$counted ports on their edges[expr {[llength $misplaced] ? ": misplaced [lrange $misplaced 0 9]" : ""}]"

# Scan chains
if {$stage eq "placed"} {
  puts "-- scan chains"

  # Trace a clock pin back to its port through gates and buffers
  proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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

  # Follow a net through buffers and inverters to the next scan input or scan output
  proc next_link {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [llength $seen] < 64} {
      set queue [lassign $queue net]
      lappend seen $net
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
    return $found
  }

  set scan_total 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_total }
    if {[string match DFF* $master] && ![regexp {^u_(core|cfg)_reset_sync\.} [$inst getName]]} { lappend plain [$inst getName] }
  }
  need {[llength $plain] == 0} "every flop outside the reset synchronizers is a scan flop ([llength $plain] are not)"

  set lengths {}
  set linked 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $chain: $port is missing or unconnected"
      continue
    }
    set want [expr {$chain == 7 ? "cfg_clk" : "clk"}]
    set net [$bterm getNet]
    set length 0
    set problem ""
    set last ""
    while 1 {
      set links [next_link $net]
      if {[llength $links] != 1} {
        set problem "after [expr {$last eq "" ? $port : [$last getName]}] the chain splits or stops ([llength $links] links)"
        break
      }
      lassign [lindex $links 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} { set problem "ends at $target" }
        break
      }
      incr length
      set clock [clock_port_of [$target findITerm CLK]]
      if {$clock ne $want} {
        set problem "[$target getName] is clocked from '$clock', not $want"
        break
      }
      set last $target
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL" || $length > $scan_total} {
        set problem "[$target getName] has no scan output"
        break
      }
    }
    if {$problem eq "" && $last ne "" && [string match *.stage1_q* [$last getName]]} {
      set problem "ends on the synchronizer first stage [$last getName]"
    }
    if {$problem eq ""} {
      pass "chain $chain: $port to scan_out\[$chain\], $length flops on $want"
    } else {
      fail "chain $chain: $problem"
    }
    lappend lengths $length
    incr linked $length
  }
  need {$linked == $scan_total} "the chains hold all $scan_total scan flops ($linked linked)"
  set core_lengths [lrange $lengths 0 6]
  if {[llength $core_lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    need {$spread <= 0.02 * [tcl::mathfunc::max {*}$core_lengths] + 2} "chains 0 to 6 are balanced ($core_lengths)"
  }
}

finish
