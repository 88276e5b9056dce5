# Silkworm-ICE synthesis

# Read the arguments
#   design: design.json, or a plain list of RTL files for a stand-in top
#   out: folder for the netlist and reports
#   lanes: value of the top's LANES parameter
#   sdc: constraints that synthesis times against
#   threads: fixed so that runs repeat
set options [dict create lanes 2 threads 8]
foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
    error "argument '$word' is not of the form key=value"
  }
  dict set options $key $value
}
foreach key {design out sdc} {
  if {![dict exists $options $key]} { error "argument $key=... is missing" }
}
set out [dict get $options out]
file mkdir $out

# Read a small JSON document into nested dicts and lists
proc json_value {text indexName} {
  upvar 1 $indexName index
  regexp {\A\s*} [string range $text $index end] blank
  incr index [string length $blank]
  set head [string index $text $index]
  switch -- $head {
    "\{" {
      set result [dict create]
      incr index
      while 1 {
        regexp {\A\s*} [string range $text $index end] blank
        incr index [string length $blank]
        if {[string index $text $index] eq "\}"} { incr index; return $result }
        set key [json_value $text index]
        regexp {\A\s*:} [string range $text $index end] colon
        incr index [string length $colon]
        dict set result $key [json_value $text index]
        regexp {\A\s*,?} [string range $text $index end] comma
        incr index [string length $comma]
      }
    }
    "\[" {
      set result {}
      incr index
      while 1 {
        regexp {\A\s*} [string range $text $index end] blank
        incr index [string length $blank]
        if {[string index $text $index] eq "\]"} { incr index; return $result }
        lappend result [json_value $text index]
        regexp {\A\s*,?} [string range $text $index end] comma
        incr index [string length $comma]
      }
    }
    "\"" {
      regexp {\A"((?:[^"\\]|\\.)*)"} [string range $text $index end] whole body
      incr index [string length $whole]
      return [subst -nocommands -novariables $body]
    }
    default {
      regexp {\A[^,\]\}\s]+} [string range $text $index end] word
      incr index [string length $word]
      return [string map {null {} true 1 false 0} $word]
    }
  }
}

# Collect the top, the RTL files and include folders
set source [dict get $options design]
set handle [open $source]
set text [read $handle]
close $handle
if {[file extension $source] eq ".json"} {
  set index 0
  set design [json_value $text index]
  set top [dict get $design top]
  set files [dict get $design files]
  set includes [expr {[dict exists $design inc] ? [dict get $design inc] : {}}]
} else {
  set top silkworm_ice
  set files {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
  }
  set includes {}
}
puts "synthesis: top $top, [llength $files] RTL files, LANES=[dict get $options lanes]"

# Libraries at SS, LVT first, macros last
set_thread_count [dict get $options threads]
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $libdir/asap7sc7p5t_[format $group $flavor]
  }
}
lappend libraries $libdir/fakeram_256x128.lib $libdir/fakeregfile_128x64.lib
read_liberty {*}$libraries

# Bar cells that scan or routing can't take
# DFFHQx4 and DFFLQx4 have no scan twin. The asynchronous flop is left free for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG*}
set_tie_cells -per_port

# Keep registers, their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL
set rtl_options [list -top $top -parameter LANES=[dict get $options lanes] -ignore_assertions]
foreach folder $includes { lappend rtl_options -include $folder }
read_rtl {*}$rtl_options {*}$files
set_flatten_separator .

# Read the constraints and build
read_sdc -read_dir /opt/signoff -read_dir [file dirname [dict get $options sdc]] [dict get $options sdc]
synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist -flat $out/silkworm_ice.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv

# Count cells by flavor and kind
set counts [dict create total 0 SLVT 0 LVT 0 RVT 0 register 0 macro 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} { dict incr counts macro; continue }
  set area [expr {$area + [get_property $cell area]}]
  switch -glob -- $master {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
  if {[string match DFF* $master] || [string match SDF* $master]} { dict incr counts register }
}
set standard [expr {[dict get $counts total] - [dict get $counts macro]}]
set handle [open $out/counts.txt w]
puts $handle "cells $standard"
puts $handle "registers [dict get $counts register]"
puts $handle "macros [dict get $counts macro]"
puts $handle [format "cell_area_um2 %.2f" $area]
foreach flavor {LVT RVT SLVT} {
  puts $handle [format "%s %d %.1f%%" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / max($standard, 1)}]]
}
close $handle
set handle [open $out/counts.txt]
puts [read $handle]
close $handle
