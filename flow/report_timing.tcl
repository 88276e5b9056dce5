# Setup timing of a placed layout at SS

# Read the slow corner and the database
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} { read_liberty $lib }
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_128x64.lib
read_db $::env(SILKWORM_ODB)
read_sdc $::env(SILKWORM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary
set report [open $::env(SILKWORM_REPORT) w]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts $report [format "mode %s, corner SS, placement parasitics, ideal clocks" $::env(SILKWORM_MODE)]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]

# Count the placed cells without taps and fill
set cells 0
set flavors [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
  dict incr flavors [dict get {L LVT R RVT SL SLVT} $flavor]
}
puts $report [format "placed cells %d (without taps and fill), SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavors SLVT] / $cells}] [expr {100.0 * [dict get $flavors LVT] / $cells}] \
  [expr {100.0 * [dict get $flavors RVT] / $cells}]]

# List the worst endpoints by unit
puts $report [format "\n%-8s  %-16s %-16s  %s" "slack ps" "start unit" "end unit" "endpoint"]
set units [dict create]
set paths [lmap path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  list [sta::time_sta_ui [$path slack]] $path
}]
foreach entry [lrange [lsort -real -index 0 $paths] 0 19] {
  lassign $entry slack path
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set start_unit [lindex [split $start ./] 0]
  set end_unit [lindex [split $end ./] 0]
  dict lappend units $end_unit $slack
  puts $report [format "%8.1f  %-16s %-16s  %s" $slack $start_unit $end_unit $end]
}
puts $report "\nby unit of the endpoint:"
dict for {unit slacks} $units {
  puts $report [format "  %-16s %3d paths, worst %.1f ps" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(SILKWORM_REPORT)
puts [exec head -30 $::env(SILKWORM_REPORT)]
