// Port energy monitor binding

bind ice_despread ice_energy_monitor u_energy_monitor (
  .clk             (clk),
  .rst_n           (rst_n),
  .res_wr_valid    (res_wr_valid),
  .res_wr_index    (res_wr_index),
  .res_wr_data     (res_wr_data),
  .sym_done        (sym_done),
  .sym_done_energy (sym_done_energy)
);
