# Scan flop swap

# Pair each plain flop with its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "the netlist has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Replace every flop outside the reset synchronizers
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_(\w+)$} $master -> kind flavor]} continue
  set name [$inst getName]
  if {[string match u_core_reset_sync.* $name] || [string match u_cfg_reset_sync.* $name]} {
    incr kept
    continue
  }
  if {![dict exists $twins $kind]} {
    utl::error FLW 911 "$name is a $master, which has no scan twin"
  }
  set twin [$db findMaster [dict get $twins $kind]_ASAP7_75t_$flavor]

  # Note the connections, then rebuild the flop under its own name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept reset-synchronizer flops kept"
