include = ["signoff/silkworm_ice_compact.limits.toml", "signoff/silkworm_ice.common.toml"]
design = "design_compact.json"

[files]
synth = "build/compact/flow/synth/silkworm_ice.v"
def = "build/compact/flow/orfs/results/asap7/silkworm_ice/base/6_final.def"
gds = "build/compact/flow/orfs/results/asap7/silkworm_ice/base/6_final.gds"

# The derivative keeps release 1.2's ports and each pin's edge and order along it, checked against
# 1.2's routed layout. Its outline, pin shapes, placement, clock tree and cells are new.
[frozen]
start = "build/flow/orfs/results/asap7/silkworm_ice/metal/6_final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative is a new layout of release 1.2's function in a smaller outline, with 1.2's pins on the same edges in the same order"

# Committed hand-off views of the derivative, against the copies stamped from the views of this build
[[rebuilt]]
committed = "handoff/compact/silkworm_ice.lef"
built = "build/compact/handoff/silkworm_ice.lef"

[[rebuilt]]
committed = "handoff/compact/silkworm_ice_ss.lib"
built = "build/compact/handoff/silkworm_ice_ss.lib"

[[rebuilt]]
committed = "handoff/compact/silkworm_ice_ff.lib"
built = "build/compact/handoff/silkworm_ice_ff.lib"

[[rebuilt]]
committed = "handoff/compact/silkworm_ice.v"
built = "build/compact/handoff/silkworm_ice.v"
