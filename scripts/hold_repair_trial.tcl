# Hold repair trial on the routed design

source [file dirname [info script]]/timing_setup.tcl
set margin [setting TRIAL_HOLD_MARGIN]

proc endpoints_under {margin} {
    llength [sta::find_timing_paths -path_delay min {*}$::scene -slack_max $margin \
                 -group_path_count 10000000 -endpoint_path_count 1]
}
proc worst_hold {} {
    set path [lindex [sta::find_timing_paths -path_delay min {*}$::scene -group_path_count 1 -endpoint_path_count 1] 0]
    format %.3f [expr {[$path slack] * 1e12}]
}

# Time hold before the repair
set cells_before [llength [get_cells *]]
set under_before [endpoints_under $margin]
puts "hold-trial: before repair, worst hold [worst_hold] ps at $timed, $under_before endpoints under $margin ps"

# Repair hold to the margin
repair_timing -hold -hold_margin $margin

# Time hold after the repair
set added [expr {[llength [get_cells *]] - $cells_before}]
puts "hold-trial: after repair, worst hold [worst_hold] ps at $timed,\
    [endpoints_under $margin] endpoints under $margin ps, $added cells added"
