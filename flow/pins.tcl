# Pin placement by interface

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
set middle [expr {$height / 2}]

# Collect the ports of each interface in bit order
proc ports_of {args} {
  set names {}
  foreach pattern $args {
    set found [lmap port [get_ports $pattern] { get_name $port }]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}
set srs [ports_of srs_tvalid srs_tready srs_tlast srs_tuser* srs_tdata*]
set est [ports_of est_tvalid est_tready est_tlast est_tuser* est_tdata*]
set wht [ports_of wht_tvalid wht_tready wht_tlast wht_tuser* wht_tdata*]
set reg [ports_of cfg_clk cfg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*]
set test [ports_of scan_en scan_mode scan_in* scan_out*]

# Hold each interface to its edge
# The core clock and its reset enter at the southwest corner, ahead of the scan pins.
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle + 4}] [expr {$height - 8}]] -pin_names $srs
set_io_pin_constraint -region [format "left:%.3f-%.3f" 8 [expr {$middle - 4}]] -pin_names $est
set_io_pin_constraint -region [format "right:%.3f-%.3f" 8 [expr {$height - 8}]] -pin_names $wht
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$width * 0.25}] [expr {$width * 0.75}]] -pin_names $reg
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" 2 6] -pin_names {clk rst_n}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" 12 [expr {$width * 0.6}]] -pin_names $test
foreach group [list $srs $est $wht $reg {clk rst_n} $test] {
  set_io_pin_constraint -group -order -pin_names $group
}

# Place the pins, on M4 at the west and east edges and on M5 at the north and south
place_pins -hor_layers M4 -ver_layers M5
