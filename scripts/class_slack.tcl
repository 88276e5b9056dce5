# Worst setup slack by path class

# Stop on any input that is missing or unreadable
proc fail {message} {
  puts "class slack: FAIL: $message"
  exit 1
}
foreach name {CLASS_ODB CLASS_SDC CLASS_PARASITICS CLASS_TITLE CLASS_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set parasitics $::env(CLASS_PARASITICS)
foreach file [list $::env(CLASS_ODB) $::env(CLASS_SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}
if {$parasitics ni {placement spef}} { fail "CLASS_PARASITICS must be placement or spef, not $parasitics" }
if {$parasitics eq "spef" && (![info exists ::env(CLASS_SPEF)] || ![file readable $::env(CLASS_SPEF)])} {
  fail "no readable CLASS_SPEF"
}

# Read the slow corner, the layout and the functional constraints
# A placed layout is timed with ideal clocks, a routed one with its tree and extracted wires.
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] { read_liberty $library }
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_128x64.lib
if {[catch { read_db $::env(CLASS_ODB) } message]} { fail "can't read $::env(CLASS_ODB): $message" }
set ::clock_tree_built [expr {$parasitics eq "spef"}]
if {[catch { read_sdc $::env(CLASS_SDC) } message]} { fail "can't read $::env(CLASS_SDC): $message" }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$parasitics eq "spef"} {
  if {[catch { read_spef $::env(CLASS_SPEF) } message]} { fail "can't read $::env(CLASS_SPEF): $message" }
} else {
  estimate_parasitics -placement
}

# Tell the class of a path from its ends, as the worst-path report does
proc is_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  string match fake* [get_property [$pin instance] ref_name]
}
proc class_of {path} {
  set start [$path startpoint]
  set end [$path endpoint]
  set clocks [lmap key {startpoint_clock endpoint_clock} {
    set clock [get_property $path $key]
    expr {$clock in {NULL {}} ? "" : [get_name $clock]}
  }]
  if {[lindex $clocks 0] ne "" && [lindex $clocks 1] ne "" && [lindex $clocks 0] ne [lindex $clocks 1]} {
    return crossing
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
  if {[is_macro $start] || [is_macro $end]} { return macro }
  set names [lmap pin [list $start $end] { string map {\\ {}} [get_full_name $pin] }]
  if {[lsearch -regexp $names {^u_cov_engine\.g_lane\[[0-9]+\]\.u_lane\.|^u_factor\.u_lane_[0-9]+\.}] >= 0} { return lane }
  if {[lsearch -regexp $names {^u_factor\.}] >= 0} { return factor }
  if {[lsearch -regexp $names {^u_(srs_rx|zc_gen|despread)\.}] >= 0} { return front }
  return other
}

# Take the worst path to each endpoint, and count the failing ones by class
puts "class slack: $::env(CLASS_TITLE), finding the worst path of each endpoint"
set worst [dict create]
set failing [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} { fail "no timed path" }
foreach path $paths {
  set slack [sta::time_sta_ui [$path slack]]
  set class [class_of $path]
  if {$slack < 0} { dict incr failing $class }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# Write the table, worst class first
set report [open $::env(CLASS_REPORT) w]
puts $report "== $::env(CLASS_TITLE)"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints timed" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [llength $paths]]
puts $report [format "%-9s %9s %8s  %s" class "slack ps" failing "worst path"]
foreach {class entry} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $entry slack start end
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts $report [format "%-9s %9.1f %8d  %s to %s" $class $slack $count $start $end]
}
close $report
puts [exec cat $::env(CLASS_REPORT)]
puts "class slack: PASS"
