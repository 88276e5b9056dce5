# XOR2 hold case

create_clock -name clk -period 1000 [get_ports clk]

# Keep the ports away from the margin, so that the repair sees only the path through the XOR2
set_input_delay -clock clk 100 [get_ports {a b}]
set_output_delay -clock clk 0 [get_ports y]
set_false_path -hold -to [get_ports y]
