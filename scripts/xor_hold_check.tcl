# Sign-off reading of the repaired XOR2 case

set platform $::env(FLOW_HOME)/platforms/asap7
set case $::env(XOR_HOLD_CASE)
set margin $::env(XOR_HOLD_MARGIN)
set netlist $::env(XOR_HOLD_NETLIST)

# Read the fast corner alone, from the kit, as sign-off does
foreach library {SEQ_RVT_FF_nldm_220123.lib SIMPLE_RVT_FF_nldm_211120.lib.gz INVBUF_RVT_FF_nldm_220122.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
}
read_verilog $netlist
link_design xor_hold
read_sdc $case/xor_hold.sdc

# Compare hold at the capture flop with the margin
set path [lindex [sta::find_timing_paths -path_delay min -to [get_pins ry/D] -group_path_count 1 -endpoint_path_count 1] 0]
if {$path eq ""} {
    puts "xor-hold-check: FAIL: no hold path to ry/D in $netlist"
    exit 1
}
set slack [expr {[$path slack] * 1e12}]
if {$slack < $margin} {
    puts [format "xor-hold-check: FAIL: hold at ry/D %.3f ps, under the %s ps margin that the repair aimed at" $slack $margin]
    exit 1
}
puts [format "xor-hold-check: PASS: hold at ry/D %.3f ps, margin %s ps" $slack $margin]
