# Worst paths of a sign-off run

# Stop on any input that is missing or unreadable
proc fail {message} {
  puts "worst paths: FAIL: $message"
  if {[info exists ::report]} {
    puts $::report "worst paths: FAIL: $message"
    close $::report
  }
  exit 1
}
foreach name {WORST_SIGNOFF WORST_SDC_PREFIX WORST_MODE WORST_CORNER WORST_CHECK WORST_COUNT WORST_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set signoff $::env(WORST_SIGNOFF)
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set check $::env(WORST_CHECK)
set count $::env(WORST_COUNT)
if {![dict exists {setup max hold min} $check]} { fail "WORST_CHECK must be setup or hold, not $check" }
set delay [dict get {setup max hold min} $check]
set title "$check $mode $corner"
set report [open $::env(WORST_REPORT) w]
if {$count == 1} {
  puts $report "== $check, $mode mode, $corner: the worst path"
} else {
  puts $report "== $check, $mode mode, $corner: the $count worst paths of distinct start and end groups"
}

# Find the sign-off's layout, parasitics, constraints and its own report of this check
set def $signoff/layout/final.def
set spef $signoff/parasitics/$corner.spef
set sdc $::env(WORST_SDC_PREFIX).$mode.sdc
set signoff_report $signoff/timing/$mode/$corner/$check.rpt
foreach file [list $def $spef $sdc $signoff_report] {
  if {![file readable $file]} { fail "$file is missing" }
}

# Read the kit's views of this corner
# Sign-off edits a few kit libraries and times with its copies under liberty/, so take those where they exist.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef} {
  if {[catch { read_lef $platform/lef/$lef } message]} { fail "can't read $lef: $message" }
}
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach family [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                    OA_${flavor}_${corner}_nldm_211120.lib.gz SEQ_${flavor}_${corner}_nldm_220123.lib \
                    SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$family
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
set copies 0
foreach library $libraries {
  if {[file readable $signoff/liberty$library]} {
    set library $signoff/liberty$library
    incr copies
  }
  if {[catch { read_liberty $library } message]} { fail "can't read $library: $message" }
}

# Read the layout, its parasitics and the mode's constraints as sign-off does
# The constraints take mean clock arrivals, which need the wires, and a load set after that
# is timed wrongly until the parasitics are read again.
puts "worst paths: $title, reading $def"
if {[catch { read_def $def } message]} { fail "can't read $def: $message" }
if {[catch { read_spef $spef } message]} { fail "can't read $spef: $message" }
set ::clock_tree_built 1
if {[catch { source $sdc } message]} { fail "can't read $sdc: $message" }
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch { read_spef $spef } message]} { fail "can't read $spef: $message" }
# Time a gate's inputs one by one where the timer would switch inputs of one signal together, as sign-off does
if {[info exists ::env(WORST_SETTINGS)] && $::env(WORST_SETTINGS) ne ""} {
  if {[catch { source $::env(WORST_SETTINGS) } message]} { fail "can't read $::env(WORST_SETTINGS): $message" }
}
set_cmd_units -time ps -capacitance fF
puts $report [format "read %s, %s and %s with %d libraries (%d of them sign-off's copies)" \
  [file tail $def] [file tail $spef] $sdc [llength $libraries] $copies]

# Compare the worst slack with sign-off's own report
set signoff_worst {}
set file [open $signoff_report]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    set slack [expr {1000.0 * $slack}]
    if {$signoff_worst eq "" || $slack < $signoff_worst} { set signoff_worst $slack }
  }
}
close $file
if {$signoff_worst eq ""} { fail "no slack found in $signoff_report" }
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
puts $report [format "worst %s slack %.1f ps here, %.1f ps in sign-off's %s" $check $worst $signoff_worst \
  [file join {*}[lrange [file split $signoff_report] end-3 end]]]
if {abs($worst - $signoff_worst) > 0.5} {
  fail [format "worst slack %.1f ps differs from sign-off's %.1f ps" $worst $signoff_worst]
}

# Name the group of a pin: its register or port bus, or the bus of a macro pin
proc is_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  string match fake* [get_property [$pin instance] ref_name]
}
proc bus_of {name} {
  regsub {(\[[0-9]+\])+$} $name {[*]} name
  return $name
}
proc group_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[$pin is_top_level_port] || [is_macro $pin]} {
    set parts [split $name /]
    return [join [lreplace $parts end end [bus_of [lindex $parts end]]] /]
  }
  regsub {/[^/]*$} $name {} instance
  regsub {\$_.*$} $instance {} instance
  return [bus_of $instance]
}

# Tell the class of a path from its ends and clocks
# The SRS receiver, sequence generator and despreader form a class of their own (front).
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
proc note_class {path} {
  set class [class_of $path]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $::class_worst $class] || $slack < [dict get $::class_worst $class]} {
    dict set ::class_worst $class $slack
  }
  return $class
}

# Pick the worst paths whose start and end groups are both new
puts [format "worst paths: %s, worst slack %.1f ps, finding the paths" $title $worst]
set paths_per_group 5000
set per_endpoint 10
set candidates [find_timing_paths -path_delay $delay -group_path_count $paths_per_group \
  -endpoint_path_count $per_endpoint -sort_by_slack]
puts $report [format "%d candidates, the %d worst paths of each path group with at most %d to one endpoint" \
  [llength $candidates] $paths_per_group $per_endpoint]
set used {}
set chosen {}
set class_worst {}
foreach path $candidates {
  set start [$path startpoint]
  set end [$path endpoint]
  set class [note_class $path]
  set start_group [group_of $start]
  set end_group [group_of $end]
  if {[llength $chosen] == $count || [dict exists $used $start_group] || [dict exists $used $end_group]} continue
  dict set used $start_group 1
  dict set used $end_group 1
  lappend chosen [list $start $end $start_group $end_group $class]
}
if {[llength $chosen] < $count} { fail "only [llength $chosen] paths of distinct groups among the candidates" }

# Find the worst path of each class, also where none is among the candidates
set macros [get_cells -filter "ref_name =~ fake*" *]
set units [dict create lane {} factor {} front {}]
foreach cell [get_cells u_*] {
  set name [get_full_name $cell]
  if {[regexp {^u_cov_engine\.g_lane|^u_factor\.u_lane_} $name]} {
    dict lappend units lane $cell
  } elseif {[string match u_factor.* $name]} {
    dict lappend units factor $cell
  } elseif {[regexp {^u_(srs_rx|zc_gen|despread)\.} $name]} {
    dict lappend units front $cell
  }
}
set selections [list [list -from [all_inputs]] [list -to [all_outputs]] [list -from $macros] \
  [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
  [list -from [get_clocks clk] -to [get_clocks cfg_clk]] [list -from [get_clocks cfg_clk] -to [get_clocks clk]]]
dict for {unit cells} $units {
  lappend selections [list -from $cells] [list -to $cells]
}
foreach selection $selections {
  foreach path [find_timing_paths -path_delay $delay {*}$selection -group_path_count 20 -endpoint_path_count 1] {
    note_class $path
  }
}
puts $report "worst of each class: [join [lmap {class slack} [lsort -stride 2 -index 1 -real $class_worst] {
  format "%s %.1f" $class $slack
}] {, }]"

# Report each chosen path in full
puts "worst paths: $title, reporting [llength $chosen] paths"
set full $::env(WORST_REPORT).full
file delete $full
foreach entry $chosen {
  lassign $entry start end
  if {[$start is_top_level_port]} {
    set from [list -from $start]
  } else {
    set from [list -from [$start instance] -through $start]
  }
  report_checks -path_delay $delay {*}$from -to $end -format full_clock_expanded -fields {input_pin fanout cap} \
    -digits 1 >> $full
}

# Split the full reports into paths
set file [open $full]
set blocks {}
foreach line [split [read $file] \n] {
  if {[string match Startpoint:* $line]} { lappend blocks {} }
  if {[llength $blocks] > 0} { lset blocks end [concat [lindex $blocks end] [list $line]] }
}
close $file
if {[llength $blocks] != [llength $chosen]} {
  fail "[llength $blocks] paths in $full, [llength $chosen] asked for"
}

# Read one path's report into its points and figures
proc instance_of {pin} {
  regsub {/[^/]*$} $pin {} instance
  return $instance
}
proc parse {lines} {
  set path [dict create launch {} capture {} uncertainty {} pessimism {} library {} bound {} \
    input_delay {} output_delay {} latency_ignored 1 launch_edge 0.0 capture_edge 0.0 slack {} \
    start_clock unclocked end_clock unclocked]
  set phase launch
  set pin_pattern {^\s*(?:([0-9]+)\s+([-0-9.]+)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$}
  set step_pattern {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(?:[v^]\s+)?(.*\S)\s*$}
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set path start $name; set header start }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set path end $name; set header end }
    if {[regexp {clocked by (\S+)\)} $line -> clock]} { dict set path ${header}_clock $clock }
    if {[regexp {^(Startpoint|Endpoint): |^\s+\(} $line]} continue
    if {[regexp {^Path Group: (.*)$} $line -> group]} { dict set path group $group; continue }
    if {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
      if {$phase eq "launch"} { dict set path arrival $time; set phase capture }
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+data required time} $line -> time]} {
      if {$phase eq "capture"} { dict set path required $time; set phase summary }
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+slack \(} $line -> slack]} { dict set path slack $slack; continue }
    if {$phase eq "summary"} continue
    if {[regexp $pin_pattern $line -> fanout cap step time pin cell]} {
      dict lappend path $phase [list $pin $cell $step $time $fanout $cap]
      continue
    }
    if {![regexp $step_pattern $line -> step time text]} continue
    switch -glob -- $text {
      {clock * edge)} {
        dict set path ${phase}_edge $time
        dict set path latency_ignored 0
      }
      {input external delay} { dict set path input_delay [list $step [llength [dict get $path launch]]] }
      {output external delay} { dict set path output_delay $step }
      {clock uncertainty} { dict set path uncertainty $step }
      {clock reconvergence pessimism} { dict set path pessimism $step }
      {library setup time} -
      {library hold time} { dict set path library [list [lindex $text 1] $step] }
      max_delay -
      min_delay { dict set path bound [list $text $step] }
    }
  }
  foreach key {start end arrival required slack} {
    if {![dict exists $path $key] || [dict get $path $key] eq ""} { return {} }
  }
  return $path
}

# Sort a path's data points into cells and wires
# A cell with two outputs on the path (a full adder's carry, then its sum) counts once.
proc data_steps {path} {
  set points [dict get $path launch]
  set start [dict get $path start]
  set first -1
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] pin cell
    if {[instance_of $pin] eq $start || ($pin eq $start && $cell eq "in")} {
      set first $index
      break
    }
  }
  if {$first < 0} { return {} }
  set cells {}
  set wires {}
  set last_instance {}
  set fanout [lindex $points $first 4]
  foreach point [lrange $points [expr {$first + 1}] end] {
    lassign $point pin cell step time point_fanout
    if {$point_fanout ne ""} {
      set instance [expr {$cell eq "in" ? $pin : [instance_of $pin]}]
      if {$instance eq $last_instance} {
        lset cells end 2 [expr {[lindex $cells end 2] + $step}]
        lset cells end 3 [expr {max([lindex $cells end 3], $point_fanout)}]
      } else {
        lappend cells [list $instance $cell $step $point_fanout]
      }
      set last_instance $instance
      set fanout $point_fanout
    } else {
      lappend wires [list $pin $step [expr {$fanout eq "" ? 0 : $fanout}]]
      set last_instance {}
    }
  }
  list [lindex $points $first] $cells $wires
}

# Write one excerpt for each path
set number 0
foreach block $blocks entry $chosen {
  incr number
  lassign $entry start end start_group end_group class
  set path [parse $block]
  if {$path eq ""} { fail "can't read path $number of $full" }
  set steps [data_steps $path]
  if {$steps eq ""} { fail "can't find the startpoint of path $number in $full" }
  lassign $steps start_point cells wires
  set end_point [lindex [dict get $path launch] end]
  dict set path start_pin [lindex $start_point 0]
  dict set path end_pin [lindex $end_point 0]

  # Take the clock arrivals at both ends, or the reference of an external delay
  set launch_points [dict get $path launch]
  set capture_points [dict get $path capture]
  if {[dict get $path latency_ignored]} {
    set clocks "latency ignored by the [lindex [dict get $path bound] 0] bound"
  } else {
    set input_delay [dict get $path input_delay]
    if {$input_delay ne ""} {
      lassign [lindex $launch_points [expr {[lindex $input_delay 1] - 1}]] reference - - time
      set start_clock [format "%s input delay %.1f after %s at %.1f" [dict get $path start_clock] \
        [lindex $input_delay 0] $reference [expr {$time - [dict get $path launch_edge]}]]
    } else {
      set start_clock [format "%s at start %.1f" [dict get $path start_clock] \
        [expr {[lindex $start_point 3] - [dict get $path launch_edge]}]]
    }
    if {[llength $capture_points] == 0} { fail "path $number has no capture clock points" }
    lassign [lindex $capture_points end] reference - - time
    set capture_arrival [expr {$time - [dict get $path capture_edge]}]
    if {[dict get $path output_delay] ne ""} {
      set end_clock [format "%s output delay %.1f after %s at %.1f" [dict get $path end_clock] \
        [expr {abs([dict get $path output_delay])}] $reference $capture_arrival]
    } else {
      set end_clock [format "%s at end %.1f" [dict get $path end_clock] $capture_arrival]
    }
    set clocks "$start_clock, $end_clock"
  }

  # List the margins that the required time holds
  set margins {}
  if {[dict get $path bound] ne ""} { lappend margins [format "%s %.1f" {*}[dict get $path bound]] }
  if {[dict get $path library] ne ""} { lappend margins [format "%s %.1f" {*}[dict get $path library]] }
  if {[dict get $path output_delay] ne ""} { lappend margins [format "output delay %.1f" [dict get $path output_delay]] }
  if {[dict get $path uncertainty] ne ""} { lappend margins [format "uncertainty %.1f" [dict get $path uncertainty]] }
  if {[dict get $path pessimism] ne ""} { lappend margins [format "pessimism %+.1f" [dict get $path pessimism]] }

  # Find the largest cells and the longest wire
  set cell_total 0.0
  set wire_total 0.0
  set fanout 0
  foreach cell $cells {
    set cell_total [expr {$cell_total + [lindex $cell 2]}]
    set fanout [expr {max($fanout, [lindex $cell 3])}]
  }
  foreach wire $wires { set wire_total [expr {$wire_total + [lindex $wire 1]}] }
  set largest [lrange [lsort -real -decreasing -index 2 $cells] 0 2]
  set longest [lindex [lsort -real -decreasing -index 1 $wires] 0]

  puts $report ""
  puts $report [format "%s %d, class %s, slack %.1f ps, path group %s" $check $number $class [dict get $path slack] \
    [dict get $path group]]
  puts $report [format "  start %s (%s), group %s" [dict get $path start_pin] [lindex $start_point 1] $start_group]
  puts $report [format "  end   %s (%s), group %s" [dict get $path end_pin] [lindex $end_point 1] $end_group]
  puts $report [format "  arrival %.1f, required %.1f (%s)" [dict get $path arrival] [dict get $path required] \
    [join $margins {, }]]
  puts $report "  clocks $clocks"
  set launch_delay 0.0
  set depth [llength $cells]
  if {[lindex $cells 0 0] eq [dict get $path start]} {
    set launch_delay [lindex $cells 0 2]
    incr depth -1
  }
  set buffers 0
  set buffer_delay 0.0
  foreach cell [lrange $cells [expr {[llength $cells] - $depth}] end] {
    if {[regexp {^(BUFx|INVx|HB[0-9])} [lindex $cell 1]]} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + [lindex $cell 2]}]
    }
  }
  puts $report [format "  clock to output %.1f, then %d cells %.1f (%d buffers or inverters %.1f), wires %.1f, largest fanout %d" \
    $launch_delay $depth [expr {$cell_total - $launch_delay}] $buffers $buffer_delay $wire_total $fanout]
  puts $report "  largest cells [join [lmap cell $largest { format {%s %s %.1f (fanout %d)} {*}$cell }] {, }]"
  if {$longest ne ""} {
    puts $report [format "  longest wire %.1f into %s (fanout %d)" [lindex $longest 1] [lindex $longest 0] \
      [lindex $longest 2]]
  }
}
puts $report ""
puts $report "worst paths: $title: PASS"
close $report
puts [exec cat $::env(WORST_REPORT)]
