# Register fanout report

# Stop on any input that is missing or unreadable
proc fail {message} {
  puts "register fanout: FAIL: $message"
  exit 1
}
foreach name {FANOUT_ODB FANOUT_SPEF FANOUT_SDC FANOUT_REPORT FANOUT_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {FANOUT_ODB FANOUT_SPEF FANOUT_SDC FANOUT_GROUPS} {
  if {![file readable $::env($name)]} { fail "$::env($name) is not readable" }
}
set worst_count [expr {[info exists ::env(FANOUT_WORST_PATHS)] ? $::env(FANOUT_WORST_PATHS) : 50}]

# Read the slow corner, the routed layout, its constraints and its parasitics
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob -nocomplain $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
if {[llength $libraries] == 0} { fail "no SS libraries in $libdir" }
foreach lib $libraries {
  if {![string match *FAKE* $lib]} { read_liberty $lib }
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_128x64.lib
puts "register fanout: reading $::env(FANOUT_ODB)"
if {[catch { read_db $::env(FANOUT_ODB) } message]} { fail "can't read $::env(FANOUT_ODB): $message" }
set ::clock_tree_built 1
if {[catch { read_sdc $::env(FANOUT_SDC) } message]} { fail "can't read $::env(FANOUT_SDC): $message" }
puts "register fanout: reading $::env(FANOUT_SPEF)"
if {[catch { read_spef $::env(FANOUT_SPEF) } message]} { fail "can't read $::env(FANOUT_SPEF): $message" }

# Read the groups, one name and its instance expressions per line
set groups {}
set file [open $::env(FANOUT_GROUPS)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
  if {[llength $words] < 2} { fail "group [lindex $words 0] has no expression" }
  lappend groups [lindex $words 0] [lrange $words 1 end]
}
close $file
if {[llength $groups] == 0} { fail "no groups in $::env(FANOUT_GROUPS)" }

# Walk a net down through buffers and inverters to its other loads
proc walk_tree {net depth} {
  global tree
  if {$depth > $tree(depth)} { set tree(depth) $depth }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend tree(x) $x
    lappend tree(y) $y
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree(buffers)
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk_tree [$output getNet] [expr {$depth + 1}] }
      }
    } else {
      incr tree(sinks)
    }
  }
}

# Take the worst setup paths and their startpoints
set worst_paths [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_paths] == 0} { fail "the timer found no setup paths" }
set worst_paths [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst_paths] 0 [expr {$worst_count - 1}]]
set worst_slack [expr {[get_property [lindex $worst_paths 0] slack]}]
set report [open $::env(FANOUT_REPORT) w]
puts $report [format "worst setup slack at SS %.1f ps, %d worst paths read" $worst_slack [llength $worst_paths]]

# Measure every register of each group
set block [ord::get_db_block]
set instances [$block getInsts]
foreach {group patterns} $groups {
  set registers {}
  foreach inst $instances {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} { fail "group $group matches no register" }
  set group_worst 1e9
  set group_sinks 0
  set group_depth 0
  set group_buffers 0
  set group_span 0.0
  puts $report "group $group"
  foreach inst $registers {
    array set tree {depth 0 buffers 0 sinks 0 x {} y {}}
    set output_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_pin [[$iterm getMTerm] getName]
        walk_tree [$iterm getNet] 1
      }
    }
    if {$output_pin eq ""} { fail "[$inst getName] drives nothing" }
    set slack [get_property [get_pins "[$inst getName]/$output_pin"] slack_max]
    set width 0.0
    set height 0.0
    if {[llength $tree(x)] > 0} {
      set width [expr {([tcl::mathfunc::max {*}$tree(x)] - [tcl::mathfunc::min {*}$tree(x)]) / 1000.0}]
      set height [expr {([tcl::mathfunc::max {*}$tree(y)] - [tcl::mathfunc::min {*}$tree(y)]) / 1000.0}]
    }
    puts $report [format "  %-52s loads %4d buffers %3d depth %d span %6.1f x %5.1f um slack %7.1f ps" \
      [$inst getName] $tree(sinks) $tree(buffers) $tree(depth) $width $height $slack]
    set group_worst [expr {min($group_worst, $slack)}]
    set group_sinks [expr {max($group_sinks, $tree(sinks))}]
    set group_depth [expr {max($group_depth, $tree(depth))}]
    set group_buffers [expr {max($group_buffers, $tree(buffers))}]
    set group_span [expr {max($group_span, $width + $height)}]
  }

  # Count the worst paths that start in the group, and so pass through its trees
  set starting 0
  foreach path $worst_paths {
    set start [get_full_name [get_property $path startpoint]]
    foreach pattern $patterns {
      if {[regexp $pattern [string map {\\ {}} $start]]} {
        incr starting
        break
      }
    }
  }
  set summary [format "register fanout: %-22s %3d registers, loads up to %4d, tree depth up to %d, %3d buffers, span up to %6.1f um (half perimeter), worst slack %7.1f ps (%.1f from the worst), %d of the %d worst paths" \
    $group [llength $registers] $group_sinks $group_depth $group_buffers $group_span $group_worst \
    [expr {$group_worst - $worst_slack}] $starting [llength $worst_paths]]
  puts $summary
  puts $report $summary
}
close $report
puts "register fanout: report in $::env(FANOUT_REPORT)"
puts "register fanout: PASS"
