include = ["signoff/silkworm_ice_fast.limits.toml"]
design = "design_fast.json"

[files]
synth = "build/fast/flow/synth/silkworm_ice.v"
def = "build/fast/flow/orfs/results/asap7/silkworm_ice/base/6_final.def"
gds = "build/fast/flow/orfs/results/asap7/silkworm_ice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/silkworm_ice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/silkworm_ice_fast.shift.sdc"]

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

# The grade drops into the slot of release 1.2: its ports, pins and outline are checked against
# 1.2's routed layout. Placement, clock tree and cells are new.
[frozen]
start = "build/flow/orfs/results/asap7/silkworm_ice/metal/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the fast grade is a new layout of release 1.2's function in 1.2's outline, pins and pin order"

# Committed hand-off views of the grade, against the copies stamped from the views of this build
[[rebuilt]]
committed = "handoff/fast/silkworm_ice.lef"
built = "build/fast/handoff/silkworm_ice.lef"

[[rebuilt]]
committed = "handoff/fast/silkworm_ice_ss.lib"
built = "build/fast/handoff/silkworm_ice_ss.lib"

[[rebuilt]]
committed = "handoff/fast/silkworm_ice_ff.lib"
built = "build/fast/handoff/silkworm_ice_ff.lib"

[[rebuilt]]
committed = "handoff/fast/silkworm_ice.v"
built = "build/fast/handoff/silkworm_ice.v"
