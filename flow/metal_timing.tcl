# Silkworm-ICE metal-only ECO: slack of the paths through the used spares

source $::env(SILKWORM_ROOT)/flow/eco_common.tcl
eco_read_design $::env(METAL_RESULTS)/metal_2_route.odb
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Time each spare's output at both corners
set report [open $::env(METAL_RESULTS)/metal_timing.txt w]
puts $report [format "%-22s %-18s %10s %10s %10s %10s" spare net setup_ss hold_ss setup_ff hold_ff]
set worst_setup inf
set worst_hold inf
set handle [open $::env(METAL_RESULTS)/metal_spares.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line group kind inst net distance
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set ends [find_timing_paths -through [get_pins $inst/Y] -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $ends] == 0} { utl::error FLW 946 "metal: no timed path through $inst/Y" }
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      lappend slacks $slack
      if {$delay eq "max"} { set worst_setup [expr {min($worst_setup, $slack)}] }
      if {$delay eq "min"} { set worst_hold [expr {min($worst_hold, $slack)}] }
    }
  }
  puts $report [format "%-22s %-18s %10.1f %10.1f %10.1f %10.1f" $inst $net {*}$slacks]
}
close $handle
puts $report [format "worst setup %.1f ps, worst hold %.1f ps, on paths through the used spares" $worst_setup $worst_hold]
close $report
puts [format "metal: paths through the used spares: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]

# Show the worst setup path through the first spare in full, for comparison with sign-off
report_checks -through [get_pins [lindex [split [string trim [exec head -1 $::env(METAL_RESULTS)/metal_spares.txt]]] 2]/Y] \
  -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 4
