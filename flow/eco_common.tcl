# Silkworm-ICE ECO session set-up

# Read both corners' libraries, the database and the functional constraints with the built tree
proc eco_read_design {database} {
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner name} {slow SS fast FF} {
    # Take the oldest library of each family and flavour, as the flow does.
    set families {}
    foreach lib [lsort [glob $libdir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${name}_nldm_*.lib*]] {
      set family [regsub {_nldm_.*} [file tail $lib] {}]
      if {$family in $families} continue
      lappend families $family
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $libdir/fakeram_256x128.lib
    read_liberty -corner $corner $libdir/fakeregfile_128x64.lib
  }
  read_db $database

  set ::clock_tree_built 1
  read_sdc $::env(SILKWORM_ROOT)/constraints/silkworm_ice.layout.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5

  # Keep the flow's barred cells and routing layers
  set_dont_use $::env(ECO_DONT_USE)
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M5-M7
}
