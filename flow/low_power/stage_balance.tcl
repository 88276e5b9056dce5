# Silkworm-ICE low-power revision: diagonal path balance after routing

# The store's read-data stage is a three-way select of registered macro data into rd_word_q, about a third
# of the period, so it cannot be deepened like the other stages of the diagonal path. When repair gives its
# select trees SLVT cells, its worst slack rises more than 100 ps above the slowest stage, against the
# specification's bound (Factor engine stage slack). The SLVT cells of its fan-in cone are then given the
# RVT flavor of the same footprint, or LVT where RVT would make it the slowest stage; every swap is taken
# back if it worsens the design's worst setup slack or adds a slew or capacitance violation.
set balance_gap 80.0

proc worst_to {pins} {
  set path [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
  if {$path eq ""} { utl::error FLW 990 "stage balance: no timed path ends at the stage" }
  return [sta::time_sta_ui [$path slack]]
}

proc violators {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Find the read-data registers and the stages after them
set read_pins [get_pins -of_objects [get_cells {u_cov_store.rd_word_q*}] -filter "lib_pin_name == D"]
set later_pins [get_pins -of_objects [get_cells {u_factor.u_cholesky.diag_s* u_factor.u_rsqrt.diag_s*}] \
  -filter "lib_pin_name == D"]
if {[llength $read_pins] == 0 || [llength $later_pins] == 0} {
  utl::error FLW 991 "stage balance: the read-data or diagonal registers are missing"
}

# Measure the gap
set read_slack [worst_to $read_pins]
set later_slack [worst_to $later_pins]
set design_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_violators [violators]
puts [format "stage balance: read data %.1f ps, stages 4 to 14 %.1f ps, design %.1f ps" \
  $read_slack $later_slack $design_slack]

# Collect the SLVT logic of the read data's fan-in cone
set swaps {}
if {$read_slack - $later_slack > $balance_gap} {
  foreach cell [get_fanin -to $read_pins -only_cells -flat -levels 8] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(INV|BUF|AO|OA|AND|OR|NAND|NOR)[^_]*_ASAP7_75t_SL$} $master]} continue
    lappend swaps [list $cell $master]
  }
}

# Swap the flavor, slowest first, and keep the first flavor that leaves the stage above the others
foreach flavor {R L} {
  if {[llength $swaps] == 0} break
  foreach swap $swaps {
    lassign $swap cell master
    replace_cell $cell [lindex [get_lib_cells */[string range $master 0 end-2]$flavor] 0]
  }
  set new_read [worst_to $read_pins]
  set new_design [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set new_violators [violators]
  puts [format "stage balance: %d cells to %sVT, read data %.1f ps, design %.1f ps, %d slew and capacitance violations" \
    [llength $swaps] $flavor $new_read $new_design $new_violators]
  if {$new_read > $later_slack && $new_design >= $design_slack - 0.05 && $new_violators <= $before_violators} {
    foreach swap $swaps { puts "stage balance: [get_full_name [lindex $swap 0]] [lindex $swap 1] to ${flavor}VT" }
    set swaps {}
    break
  }
  foreach swap $swaps {
    lassign $swap cell master
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
if {[llength $swaps] > 0} { puts "stage balance: no flavor kept the stage above the others; nothing swapped" }
