# Macro clock gates at the clock tree

# Stop on any input or figure that is missing
proc fail {message} {
  puts "clock gates: FAIL: $message"
  exit 1
}
foreach name {CLOCK_GATES_ODB CLOCK_GATES_SDC CLOCK_GATES_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {CLOCK_GATES_ODB CLOCK_GATES_SDC} {
  if {![file readable $::env($name)]} { fail "$name: can't read $::env($name)" }
}
set corner $::env(CLOCK_GATES_CORNER)
set gate_master [expr {[info exists ::env(CLOCK_GATES_MASTER)] ? $::env(CLOCK_GATES_MASTER) : "ICGx8DC_ASAP7_75t_L"}]
set macro_pin_count [expr {[info exists ::env(CLOCK_GATES_PINS)] ? $::env(CLOCK_GATES_PINS) : 9}]

# Read the corner's libraries, the oldest of each family and flavour as the flow takes them
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {}
foreach lib [lsort [glob -nocomplain $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]] {
  set family [regsub {_nldm_.*} [file tail $lib] {}]
  if {[string match *FAKE* $lib] || $family in $families} continue
  lappend families $family
  read_liberty $lib
}
if {[llength $families] == 0} { fail "no $corner libraries in $libdir" }
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_128x64.lib

# Read the tree and the constraints, and estimate the wires as the flow does
if {[catch { read_db $::env(CLOCK_GATES_ODB) } message]} { fail "can't read $::env(CLOCK_GATES_ODB): $message" }
set ::clock_tree_built 1
if {[catch { read_sdc $::env(CLOCK_GATES_SDC) } message]} { fail "can't read $::env(CLOCK_GATES_SDC): $message" }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "clock gates: [file tail $::env(CLOCK_GATES_ODB)], $corner, placement estimate"

# Read a pin's figure, failing where the timer has none
proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || [string match -nocase *inf* $value]} { fail "[get_full_name $pin] has no $property" }
  return $value
}

# Register clock pins on clk, behind the register gates too
set block [ord::get_db_block]
set late {}
set early {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
  lappend late [figure $pin arrival_max_rise]
  lappend early [figure $pin arrival_min_rise]
}
if {[llength $late] == 0} { fail "no register clock pins on clk" }
set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
puts [format "clock gates: %d register clock pins, arrival %.1f to %.1f ps, mean %.1f ps" [llength $late] \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean]

# Macro clock pins, each behind its own gate
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[string match *clk $pin_name]} { lappend macro_pins [list [$inst getName] $pin_name $iterm] }
  }
}
if {[llength $macro_pins] != $macro_pin_count} { fail "[llength $macro_pins] macro clock pins, not $macro_pin_count" }
set worst_slew 0.0
foreach entry [lsort -index 0 $macro_pins] {
  lassign $entry inst_name pin_name iterm
  set gate ""
  if {[$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
  }
  if {$gate eq "" || [[$gate getMaster] getName] ne $gate_master} { fail "$inst_name/$pin_name has no $gate_master in front of it" }
  set pin [get_pins $inst_name/$pin_name]
  set arrival [figure $pin arrival_max_rise]
  set slew [figure $pin slew_max]
  lappend late $arrival
  lappend early [figure $pin arrival_min_rise]
  set worst_slew [expr {max($worst_slew, $slew)}]
  set gate_input [figure [get_pins [$gate getName]/CLK] arrival_max_rise]
  puts [format "clock gates:   %-34s slew %5.1f ps, arrival %6.1f ps, %+6.1f from the register mean, gate %s from %.1f ps" \
    $inst_name/$pin_name $slew $arrival [expr {$arrival - $mean}] [$gate getName] $gate_input]
}
puts [format "clock gates: worst macro clock pin slew %.1f ps" $worst_slew]

# Insertion delay and skew over registers and macro clock pins
set latest [tcl::mathfunc::max {*}$late]
set earliest [tcl::mathfunc::min {*}$late]
set skew [expr {$latest - $earliest}]
puts [format "clock gates: insertion delay %.1f to %.1f ps (early arrivals from %.1f ps), skew %.1f ps" \
  $earliest $latest [tcl::mathfunc::min {*}$early] $skew]

# Hold slack at each macro's inputs
# Inputs tied to a constant have no path, so a macro counts only when some input is timed.
set worst_hold ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set timed 0
  set macro_worst ""
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *clk [[$iterm getMTerm] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack eq "" || [string match -nocase *inf* $slack]} continue
    incr timed
    if {$macro_worst eq "" || $slack < $macro_worst} {
      set macro_worst $slack
      set worst_pin [[$iterm getMTerm] getName]
    }
  }
  if {$timed == 0} { fail "no timed input at [$inst getName]" }
  puts [format "clock gates:   %-34s hold slack %+6.1f ps at %s, %d inputs timed" [$inst getName] $macro_worst $worst_pin $timed]
  if {$worst_hold eq "" || $macro_worst < $worst_hold} { set worst_hold $macro_worst }
}
puts [format "clock gates: worst hold slack at the macro inputs %+.1f ps" $worst_hold]

# Judge the targets
# Clock-pin slew at TT is the sign-off's bar, at SS the macros' own input limit. Insertion and skew hold
# at every corner, hold slack at FF.
set missed {}
set slew_limit [dict get {TT 60.0 SS 227.0 FF 227.0} $corner]
if {$worst_slew > $slew_limit} { lappend missed [format "macro clock slew %.1f ps over %.1f ps" $worst_slew $slew_limit] }
if {$latest > 350.0} { lappend missed [format "insertion delay %.1f ps over 350 ps" $latest] }
if {$skew > 80.0} { lappend missed [format "skew %.1f ps over 80 ps" $skew] }
if {$corner eq "FF" && $worst_hold < 0} { lappend missed [format "hold slack %.1f ps at the macro inputs" $worst_hold] }
if {[llength $missed] > 0} { fail [join $missed "; "] }
puts "clock gates: $corner PASS"
