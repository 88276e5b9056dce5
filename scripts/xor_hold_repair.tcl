# Hold repair of the XOR2 case

set platform $::env(FLOW_HOME)/platforms/asap7
set case $::env(XOR_HOLD_CASE)
set margin $::env(XOR_HOLD_MARGIN)
set fast_simple $::env(XOR_HOLD_FAST_SIMPLE)
set out $::env(XOR_HOLD_OUT)

# Read both corners, the slow one first, as the layout flow does
define_corners slow fast
foreach library {SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_$library
}
foreach library [list $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $fast_simple \
                     $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz] {
    read_liberty -corner fast $library
}
puts "xor-hold-repair: fast corner reads $fast_simple"

# Read the case
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case/xor_hold.v
link_design xor_hold
read_sdc $case/xor_hold.sdc
initialize_floorplan -die_area {0 0 10 10} -core_area {1 1 9 9} -site asap7sc7p5t

proc hold_at_capture {} {
    set path [lindex [sta::find_timing_paths -path_delay min -corner fast -to [get_pins ry/D] \
                          -group_path_count 1 -endpoint_path_count 1] 0]
    format %.3f [expr {[$path slack] * 1e12}]
}

# Repair hold to the margin
puts "xor-hold-repair: before repair, hold at ry/D [hold_at_capture] ps, margin $margin ps"
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $margin
puts "xor-hold-repair: after repair, hold at ry/D [hold_at_capture] ps,\
    cells added: [expr {[llength [get_cells *]] - $cells_before}]"
write_verilog $out
puts "xor-hold-repair: wrote $out"
