# Registers whose next state the counter clear changes
# The six event counters take the clear.
u_regs\.counter_q\[\d+\]\$_DFFE_PP_
# Bit 0 of the held read data carries the new ID's last bit.
u_reg_bridge\.hold_rdata_q\[0\]\$_DFFE_PP_
