# Clock insertion delay and skew

# Stop on any input that is missing or unreadable
proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}
foreach name {CLOCK_ODB CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set max_port_share [expr {[info exists ::env(CLOCK_MAX_PORT_SHARE)] ? $::env(CLOCK_MAX_PORT_SHARE) : 0.05}]
set max_port_offset [expr {[info exists ::env(CLOCK_MAX_PORT_OFFSET)] ? $::env(CLOCK_MAX_PORT_OFFSET) : 30.0}]

# Read the corner (SS unless CLOCK_CORNER names another), the layout and the constraints with the tree built
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob -nocomplain $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libraries] == 0} { fail "no $corner libraries in $libdir" }

# Take the oldest library of each family and flavour, as the flow does: the kit also ships a newer SIMPLE_RVT_FF.
set families {}
foreach lib $libraries {
  set family [regsub {_nldm_.*} [file tail $lib] {}]
  if {[string match *FAKE* $lib] || $family in $families} continue
  lappend families $family
  read_liberty $lib
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_128x64.lib
if {[catch { read_db $::env(CLOCK_ODB) } message]} { fail "can't read $::env(CLOCK_ODB): $message" }
set ::clock_tree_built 1
if {[catch { read_sdc $::env(CLOCK_SDC) } message]} { fail "can't read $::env(CLOCK_SDC): $message" }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Take the wires from a SPEF where one is given, else estimate them
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} { fail "$::env(CLOCK_SPEF) is not readable" }
  read_spef $::env(CLOCK_SPEF)
  set wires "SPEF [file tail $::env(CLOCK_SPEF)]"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}
puts "clock report: [file tail $::env(CLOCK_ODB)], $corner, $wires"

# Gather the clock pins of registers and macros on clk
set pins [all_registers -clock clk -clock_pins]
if {[llength $pins] == 0} { fail "no register clock pins on clk" }
set names [lmap pin $pins { get_full_name $pin }]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {clk$} $name] && $name ni $names} { lappend pins [get_pins $name] }
  }
}
set arrivals {}
set early {}
set worst_slew 0.0
set slew_pin ""
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  dict set arrivals [get_full_name $pin] $arrival
  lappend early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}

# Insertion delay and skew, late arrivals
set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
set skew [expr {$latest - $earliest}]
set late_pin ""
set early_pin ""
dict for {name arrival} $arrivals {
  if {$arrival == $latest} { set late_pin $name }
  if {$arrival == $earliest} { set early_pin $name }
}
set macro_pins [lsort [lmap name [dict keys $arrivals] { expr {[string match *u_macro/* $name] ? $name : [continue]} }]]
puts [format "clock report: %d clock pins (%d on macros), worst slew %.1f ps at %s" [llength $values] [llength $macro_pins] \
  $worst_slew $slew_pin]
puts [format "clock report: insertion delay %.1f to %.1f ps, mean %.1f ps (limit %.1f ps)" $earliest $latest $mean $max_insertion]
puts [format "clock report:   earliest %s" $early_pin]
puts [format "clock report:   latest   %s" $late_pin]
puts [format "clock report: skew %.1f ps (limit %.1f ps), early arrivals from %.1f ps" $skew $max_skew [tcl::mathfunc::min {*}$early]]
foreach name $macro_pins {
  puts [format "clock report:   %-40s %6.1f ps, %+6.1f from the mean" $name [dict get $arrivals $name] [expr {[dict get $arrivals $name] - $mean}]]
}

# Registers on the core clock's port paths against the mean arrival
set inputs [get_ports {srs_tdata[*] srs_tvalid srs_tlast srs_tuser[*] est_tdata[*] est_tvalid est_tlast est_tuser[*] wht_tready}]
set outputs [get_ports {srs_tready est_tready wht_tdata[*] wht_tvalid wht_tlast wht_tuser[*]}]
set port_registers {}
foreach object [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  if {[catch { get_cells -of_objects $object } cell] || $cell eq ""} continue
  dict set port_registers [get_full_name $cell] 1
}
set period [get_property [get_clocks clk] period]
set port_limit [expr {max($max_port_share * $period, $max_port_offset)}]
set port_worst 0.0
set port_worst_pin ""
set counted 0
foreach register [dict keys $port_registers] {
  foreach name [lmap pin [get_pins -of_objects [get_cells $register]] { get_full_name $pin }] {
    if {![dict exists $arrivals $name]} continue
    incr counted
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > abs($port_worst)} {
      set port_worst $offset
      set port_worst_pin $name
    }
  }
}
if {$counted == 0} { fail "no registers found on the port paths" }
puts [format "clock report: %d port registers, farthest %+.1f ps from the mean at %s (limit %.1f ps)" \
  $counted $port_worst $port_worst_pin $port_limit]

# Judge the targets
set missed {}
if {$latest > $max_insertion} { lappend missed [format "insertion delay %.1f ps over %.1f ps" $latest $max_insertion] }
if {$skew > $max_skew} { lappend missed [format "skew %.1f ps over %.1f ps" $skew $max_skew] }
if {abs($port_worst) > $port_limit} { lappend missed [format "port register %.1f ps from the mean, over %.1f ps" $port_worst $port_limit] }
if {[llength $missed] > 0} {
  fail [join $missed "; "]
}
puts "clock report: PASS"
