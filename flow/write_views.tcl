# Hand-off views of the final layout

# Read one corner's libraries and the final database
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
set ::clock_tree_built 1
read_sdc $::env(SILKWORM_SDC)
set views $::env(SILKWORM_VIEWS)
set name silkworm_ice

if {$::env(SILKWORM_VIEW) eq "layout"} {
  # Abstract and constraints
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_sdc -no_timestamp $views/$name.sdc
} else {
  # Parasitics and the timing model of this corner alone
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set suffix [string tolower $corner]
  write_spef $views/${name}_$suffix.spef
  read_spef $views/${name}_$suffix.spef
  write_timing_model -library_name ${name}_$suffix $views/${name}_$suffix.lib
}
puts "views: $::env(SILKWORM_VIEW) views of [file tail $::env(SILKWORM_ODB)] at $corner written to $views"
