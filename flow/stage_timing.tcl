# Timing of a saved stage at one corner

# Read one corner's libraries and the database
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [dict get {slow SS fast FF} $::env(SILKWORM_CORNER)]
# Take the oldest library of each family and flavour, as the flow does: the kit also ships a newer SIMPLE_RVT_FF.
set families {}
foreach lib [lsort [glob $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]] {
  set family [regsub {_nldm_.*} [file tail $lib] {}]
  if {[string match *FAKE* $lib] || $family in $families} continue
  lappend families $family
  read_liberty $lib
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_128x64.lib
read_db $::env(SILKWORM_ODB)

# Propagate the clocks once the tree stands
set ::clock_tree_built [expr {$::env(SILKWORM_CLOCKS) eq "propagated"}]
read_sdc $::env(SILKWORM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
}

# Estimate or extract the wires
switch $::env(SILKWORM_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  }
}

# Count the cells without taps and fill
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
}

# Summary and the worst paths
set delay [dict get {setup max hold min} $::env(SILKWORM_CHECK)]
set report [open $::env(SILKWORM_REPORT) w]
puts $report [format "%s, corner %s, %s parasitics, %s clocks" [file tail $::env(SILKWORM_ODB)] $corner \
  $::env(SILKWORM_PARASITICS) $::env(SILKWORM_CLOCKS)]
puts $report [format "%s WNS %.1f ps, TNS %.1f ps, cells %d (without taps and fill)" $::env(SILKWORM_CHECK) \
  [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] $cells]
close $report
report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(SILKWORM_REPORT)
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $::env(SILKWORM_REPORT)
puts [exec head -2 $::env(SILKWORM_REPORT)]
