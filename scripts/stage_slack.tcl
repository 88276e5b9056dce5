# Factor engine stage slack

# Stop on any input that is missing or unreadable
proc fail {message} {
  puts "stage slack: FAIL: $message"
  exit 1
}
foreach name {STAGE_ODB STAGE_SPEF STAGE_SDC STAGE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {STAGE_ODB STAGE_SPEF STAGE_SDC} {
  if {![file readable $::env($name)]} { fail "$::env($name) is not readable" }
}
set bound [expr {[info exists ::env(STAGE_SLACK_BOUND)] ? $::env(STAGE_SLACK_BOUND) : 100.0}]

# Read the slow corner, the routed layout, its constraints and its parasitics
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob -nocomplain $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]]
if {[llength $libraries] == 0} { fail "no SS libraries in $libdir" }
foreach lib $libraries {
  if {![string match *FAKE* $lib]} { read_liberty $lib }
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_128x64.lib
puts "stage slack: reading $::env(STAGE_ODB)"
if {[catch { read_db $::env(STAGE_ODB) } message]} { fail "can't read $::env(STAGE_ODB): $message" }
set ::clock_tree_built 1
if {[catch { read_sdc $::env(STAGE_SDC) } message]} { fail "can't read $::env(STAGE_SDC): $message" }
puts "stage slack: reading $::env(STAGE_SPEF)"
if {[catch { read_spef $::env(STAGE_SPEF) } message]} { fail "can't read $::env(STAGE_SPEF): $message" }

# Sort the endpoints of the diagonal path into its stages
# Stages 4 to 14 carry their number in the register names. The store requests, the macro read and the
# read data have none: the diagonal uses channel 0, whose bits are the lowest of each packed field.
set stage_rules {
  0  {^u_factor\.u_cholesky\.(rd_en\[0\]|rd_addr\[[0-8]\])\$}
  1  {^u_cov_store\.(rd_en_q\[0\]|rd_macro_q\[[0-2]\]|rd_low_q\[[0-6]\])\$}
  2  {^u_cov_store\.(rd_en_out_q\[0\]|rd_macro_out_q\[[0-2]\])\$}
  3  {^u_cov_store\.rd_word_q\[([0-9]|[1-5][0-9]|6[0-3])\]\$}
  15 {^u_factor\.u_cholesky\.(wr_en\[0\]|wr_addr\[[0-8]\]|wr_data\[([0-9]|[1-5][0-9]|6[0-3])\]|wr_mask\[[01]\])\$}
}
set stage_pins [dict create]
proc add_pins {stage cell pattern} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [string match $pattern [get_property $pin lib_pin_name]]} {
      dict lappend ::stage_pins $stage $pin
    }
  }
}
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^u_factor\.u_(cholesky|rsqrt)\.diag_s([0-9]+)_} $name -> unit stage]} {
    add_pins $stage $cell D
    continue
  }
  foreach {stage rule} $stage_rules {
    if {[regexp $rule $name]} { add_pins $stage $cell D }
  }

  # Take the macro read as its own stage, between the request and the read data
  if {[regexp {^u_cov_store\.u_ram_[0-2]\.u_macro$} $name]} {
    add_pins 2 $cell ren_in
    add_pins 2 $cell {raddr_in*}
  }
}

# Find each stage's worst path and count its timed endpoints
set rows {}
set missing {}
for {set stage 0} {$stage <= 15} {incr stage} {
  if {![dict exists $stage_pins $stage]} {
    lappend missing $stage
    lappend rows [list $stage 0 {} {} {}]
    continue
  }
  set pins [dict get $stage_pins $stage]
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
    -endpoint_path_count 1 -sort_by_slack]
  set endpoints [dict create]
  set worst {}
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    dict set endpoints [get_full_name [$path endpoint]] 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
  if {[dict size $endpoints] == 0} {
    lappend missing $stage
    lappend rows [list $stage 0 {} {} {}]
    continue
  }
  lappend rows [list $stage [dict size $endpoints] {*}$worst]
  foreach pin $pins {
    if {![dict exists $endpoints [get_full_name $pin]]} {
      puts "stage slack: stage $stage, no timed path ends at [get_full_name $pin]"
    }
  }
  puts [format "stage slack: stage %2d, %4d endpoints of %4d pins, worst %.1f ps" $stage [dict size $endpoints] \
    [llength $pins] [lindex $worst 0]]
}

# Write the table
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%s with %s, corner SS, %s" [file tail $::env(STAGE_ODB)] [file tail $::env(STAGE_SPEF)] \
  [file tail $::env(STAGE_SDC)]]
puts $report [format "\n%5s  %9s  %9s  %-44s  %s" stage endpoints "slack ps" "worst path start" "worst path end"]
foreach row $rows {
  lassign $row stage count slack start end
  if {$count == 0} {
    puts $report [format "%5d  %9d  %9s  %-44s  %s" $stage 0 - - -]
  } else {
    puts $report [format "%5d  %9d  %9.1f  %-44s  %s" $stage $count $slack $start $end]
  }
}

# Hold the stages within the bound of each other
set slacks {}
foreach row $rows {
  if {[lindex $row 1] > 0} { lappend slacks [lindex $row 2] }
}
if {[llength $slacks] == 0} { fail "no stage has a timed endpoint" }
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts $report [format "\nspread of the worst slacks %.1f ps, bound %.1f ps" $spread $bound]
set failures {}
if {[llength $missing] > 0} { lappend failures "no timed endpoints in stage [join $missing {, }]" }
if {$spread > $bound} { lappend failures [format "spread %.1f ps exceeds %.1f ps" $spread $bound] }
if {[llength $failures] > 0} {
  puts $report "stage slack: FAIL: [join $failures {; }]"
} else {
  puts $report "stage slack: PASS"
}
close $report
puts [exec cat $::env(STAGE_REPORT)]
if {[llength $failures] > 0} { exit 1 }
