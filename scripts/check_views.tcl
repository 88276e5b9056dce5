# Timing models against the flat block

proc fail {message} {
  puts "views-check: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc readable {name} {
  set path [setting $name]
  if {![file readable $path]} { fail "$name: $path is not readable" }
  return $path
}

set view [setting CHECK_VIEW]
set corner [setting CHECK_CORNER]
set results [setting CHECK_RESULTS]
set sdc [readable CHECK_SDC]
if {$view ni {flat model}} { fail "CHECK_VIEW is $view, not flat or model" }
if {$corner ni {SS FF}} { fail "CHECK_CORNER is $corner, not SS or FF" }
file mkdir $results
set flat_results $results/flat_$corner.tcl
if {$view eq "flat"} { file delete $flat_results }

# Read the corner's cells and macros
set libdir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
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

if {$view eq "flat"} {
  # Read the routed block and the parasitics that the models were written from
  set odb [readable CHECK_ODB]
  set spef [readable CHECK_SPEF]
  puts "views-check: $corner flat, reading [file tail $odb] and [file tail $spef]"
  if {[catch { read_db $odb } message]} { fail "can't read $odb: $message" }
  if {[catch { read_spef $spef } message]} { fail "can't read $spef: $message" }
} else {
  # Wrap the model in a netlist with the block's own ports
  set model [readable CHECK_MODEL]
  set netlist [readable CHECK_NETLIST]
  if {![file readable $flat_results]} { fail "$flat_results is missing: run the flat view first" }
  set ports {}
  set declarations {}
  set in [open $netlist]
  set header 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*module\s+silkworm_ice\M} $line]} {
      set header 1
    } elseif {$header && [regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif {[llength $ports] && [string trim $line] ne ""} {
      break
    }
  }
  close $in
  if {![llength $ports]} { fail "no port declarations of silkworm_ice in $netlist" }
  set wrapper $results/wrapper.v
  set out [open $wrapper w]
  puts $out "module silkworm_ice_wrapper ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  silkworm_ice u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $out "endmodule"
  close $out
  puts "views-check: $corner model, [file tail $model] in a wrapper of [llength $ports] ports"

  # Read the model as the block's only instance
  foreach lef [setting CHECK_LEFS] {
    if {![file readable $lef]} { fail "$lef is not readable" }
    read_lef $lef
  }
  if {[catch { read_liberty $model } message]} { fail "can't read $model: $message" }
  if {[catch { read_verilog $wrapper; link_design silkworm_ice_wrapper } message]} { fail "can't link the wrapper: $message" }
  foreach pin [get_pins u_block/*] {
    if {[get_property $pin liberty_port] eq ""} { fail "[get_full_name $pin] has no pin in the model" }
  }
}

# Read the block's functional constraints
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { fail "can't read $sdc: $message" }

# Port groups of the functional constraints
set groups [list \
  srs_in from $srs_inputs clk \
  srs_tready to [get_ports srs_tready] clk \
  est_in from $est_inputs clk \
  est_tready to [get_ports est_tready] clk \
  wht_out to $wht_outputs clk \
  wht_tready from [get_ports wht_tready] clk \
  reg_in from $reg_inputs cfg_clk \
  reg_out to $reg_outputs cfg_clk \
  scan_in from $core_scan_inputs clk \
  scan_out to $core_scan_outputs clk \
  scan_in_cfg from $config_scan_input cfg_clk \
  scan_out_cfg to $config_scan_output cfg_clk]

# Groups that functional mode leaves untimed
set untimed_groups {scan_in scan_out scan_in_cfg scan_out_cfg}

# Slack of each port of a group, empty where no path is timed
proc port_slacks {ports check} {
  if {![llength $ports]} { fail "a port group matches no port" }
  set found {}
  foreach port $ports {
    set slack [get_property $port [dict get {setup slack_max hold slack_min} $check]]
    if {![string is double -strict $slack]} { fail "no $check slack at [get_full_name $port]: $slack" }
    lappend found [get_full_name $port] [expr {$slack > 1e20 ? "" : $slack}]
  }
  return $found
}

proc measure {} {
  set found {}
  foreach {name side ports clock} $::groups {
    foreach check {setup hold} { dict set found $name,$check [port_slacks $ports $check] }
  }
  return $found
}

proc worst {slacks} {
  set found ""
  foreach slack $slacks {
    if {$slack ne "" && ($found eq "" || $slack < $found)} { set found $slack }
  }
  return $found
}

if {$view eq "flat"} {
  # Note where each clock's reference register is clocked, early and late
  set out [open $flat_results.part w]
  puts $out [list set flat_corner $corner]
  foreach {clock edge} [list clk $core_edge cfg_clk $config_edge] {
    if {![dict exists $edge -reference_pin]} { fail "$clock has no reference register: is the clock tree in [file tail $odb]?" }
    set pin [dict get $edge -reference_pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { fail "no arrival at [get_full_name $pin]" }
    puts "views-check: $corner $clock budgets count from [get_full_name $pin], clocked at [format %.2f $early] early and [format %.2f $late] late"
    puts $out [list set reference($clock,early) $early]
    puts $out [list set reference($clock,late) $late]
  }

  # Time the groups with reconvergence credit, then without it
  puts $out [list set flat [measure]]
  set ::sta_crpr_enabled 0
  puts $out [list set direct [measure]]
  close $out
  file rename -force $flat_results.part $flat_results
  puts "views-check: $corner flat slacks written to $flat_results"
  puts "views-check: $corner flat PASS"
  exit 0
}

# Take the flat block's figures at this corner
if {[catch { source $flat_results } message]} { fail "can't read $flat_results: $message" }
if {$flat_corner ne $corner} { fail "$flat_results holds $flat_corner, not $corner" }
set bound [setting CHECK_BOUND]
set model_slacks [measure]

# Move the model's slacks onto the flat block's reference
# The model's arcs count from its clk pin and the budgets from the reference register, so an input arrives
# later, and an output is due later, by that register's arrival: late for input setup and output hold, early
# for input hold and output setup.
proc shifted {slack side check clock} {
  if {$slack eq ""} { return "" }
  lassign [dict get {from,setup {late -1} from,hold {early 1} to,setup {early 1} to,hold {late -1}} $side,$check] key sign
  return [expr {$slack + $sign * $::reference($clock,$key)}]
}

# Compare with the flat slacks without credit
# A flat path to an output gets credit for the clock branch that its register shares with the reference
# register. The model can't know that branch, so the credit is printed beside the figures and left out.
proc figure {value} {
  if {$value eq ""} { return untimed }
  return [format %.2f $value]
}
puts "views-check: $corner [file tail $model] against the flat block, bound $bound ps on every port"
set columns "views-check: %-13s %-6s %9s %8s %10s %9s %10s %6s  %s"
puts [format $columns group check flat credit "no credit" model difference ports state]
set worst_difference 0.0
set worst_place ""
set failed {}
foreach {name side ports clock} $groups {
  foreach check {setup hold} {
    # Hold each port of the group to the bound
    set model_ports [dict map {port slack} [dict get $model_slacks $name,$check] { shifted $slack $side $check $clock }]
    set direct_ports [dict get $direct $name,$check]
    set strays {}
    dict for {port direct_slack} $direct_ports {
      set model_slack [dict get $model_ports $port]
      if {($direct_slack eq "") != ($model_slack eq "")} {
        lappend strays "$port is timed in one view only"
      } elseif {$direct_slack ne ""} {
        set difference [expr {$model_slack - $direct_slack}]
        if {abs($difference) > $worst_difference} {
          set worst_difference [expr {abs($difference)}]
          set worst_place "$port $check"
        }
        if {abs($difference) > $bound} { lappend strays "$port differs by [format %.2f $difference] ps" }
      }
    }

    # Print the group's worst slacks
    set flat_slack [worst [dict values [dict get $flat $name,$check]]]
    set direct_slack [worst [dict values $direct_ports]]
    set model_slack [worst [dict values $model_ports]]
    set credit ""
    set difference ""
    if {$flat_slack ne "" && $direct_slack ne ""} { set credit [expr {$flat_slack - $direct_slack}] }
    if {$direct_slack ne "" && $model_slack ne ""} { set difference [expr {$model_slack - $direct_slack}] }
    if {[llength $strays]} {
      set state "[llength $strays] of [dict size $direct_ports] ports off"
    } elseif {$direct_slack eq "" && $name ni $untimed_groups} {
      set state "untimed in both views"
    } else {
      set state ok
    }
    if {$state ne "ok"} { lappend failed "$name $check" }
    puts [format $columns $name $check [figure $flat_slack] [figure $credit] [figure $direct_slack] \
      [figure $model_slack] [figure $difference] [dict size $direct_ports] $state]
    foreach stray [lrange $strays 0 2] { puts "views-check:   $stray" }
  }
}

if {[llength $failed]} {
  puts "views-check: $corner FAIL: [join $failed {, }] (worst difference [format %.2f $worst_difference] ps at $worst_place, bound $bound ps)"
  exit 1
}
puts "views-check: $corner PASS: worst difference [format %.2f $worst_difference] ps at $worst_place, bound $bound ps"
