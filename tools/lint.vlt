`verilator_config

// Kit cell models
lint_off -file "*/asap7sc7p5t_SEQ_*"

// Constants of the package that only the testbench reads
lint_off -rule UNUSEDPARAM -file "*/ice_pkg.sv"
