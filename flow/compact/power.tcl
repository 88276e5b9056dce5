# Silkworm-ICE compact derivative: power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Find the register-file column
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $units}]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend column [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $units}]
  }
}
if {[llength [lsort -unique $column]] != 1} {
  utl::error FLW 950 "expected one column of fakeregfile_128x64 macros, found them at x = $column"
}

# Mesh
# M6 and M8 both run across, so sparse M7 straps join them. The register files draw the densest current,
# down a single M5 strap a rail, so an M7 pair runs over the column's middle: VSS lies at the offset,
# and VDD one width and spacing east of it. M8 carries no signals and runs at half the pitch.
set mesh_pitch 21.6
set m7_width 0.544
set m7_offset [expr {fmod([lindex $column 0] - $core_left - 2 * $m7_width, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $mesh_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$mesh_pitch / 2}] -offset 5.4
# The column draws most of the current, so a VDD strap of M9 runs over its middle, as in release 1.x.
set m9_width 1.6
set m9_offset [expr {fmod([lindex $column 0] - $core_left - $m9_width / 2, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_width -pitch $mesh_pitch -offset $m9_offset
puts [format "power: VDD strap of M9 at %.3f um, over the register-file column at %.3f um" \
  [expr {$core_left + $m9_offset + floor(([lindex $column 0] - $core_left) / $mesh_pitch) * $mesh_pitch}] [lindex $column 0]]

# Vias
# V6 and V8 arrays take wider cut pitches, since the default arrays break their spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro supply pins
# The macros' supply pins run across on M4, so the core's M5 straps drop onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo [list $::env(SILKWORM_HALO) $::env(SILKWORM_HALO) $::env(SILKWORM_HALO) $::env(SILKWORM_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}
