# Silkworm-ICE sign-off settings of every release

[[mode]]
name = "func"
sdc = ["constraints/silkworm_ice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/silkworm_ice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own three-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"

# Shift mode gives every data port a quarter of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register bridge: request and acknowledge levels, and the core reset seen by the config side
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q", "u_reg_bridge.answer_q", "u_core_reset_sync.stage3_q"]
reason = "four-phase handshake levels and the core's reset state, each through a two-flop synchronizer"

# Register bridge: held access and read data, stable while the handshake level is high
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_we_q", "u_reg_bridge.hold_addr_q", "u_reg_bridge.hold_wdata_q", "u_reg_bridge.hold_rdata_q"]
reason = "held by the sending side while its handshake level is high; the receiving side loads them only on the synchronized level"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23"
