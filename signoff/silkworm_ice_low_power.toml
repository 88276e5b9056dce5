include = ["signoff/silkworm_ice_low_power.limits.toml", "signoff/silkworm_ice.common.toml"]
design = "design_low_power.json"

[files]
synth = "build/low_power/flow/synth/silkworm_ice.v"
def = "build/low_power/flow/orfs/results/asap7/silkworm_ice/base/6_final.def"
gds = "build/low_power/flow/orfs/results/asap7/silkworm_ice/base/6_final.gds"

# The revision drops into the compact derivative's slot, so its ports, pin shapes and outline are
# 3.0's, checked against 3.0's routed layout. Its netlist, placement, clock tree and cells are new.
[frozen]
start = "build/compact/flow/orfs/results/asap7/silkworm_ice/base/6_final.def"
keep = ["ports", "pins", "outline"]
reason = "the low-power revision is a new layout with gated macro clocks and, from release 4.1, its own covariance exponent, which keeps 3.0's abstract: its ports, pin shapes and outline"

# Committed hand-off views of the revision, against the copies stamped from the views of this build
[[rebuilt]]
committed = "handoff/low_power/silkworm_ice.lef"
built = "build/low_power/handoff/silkworm_ice.lef"

[[rebuilt]]
committed = "handoff/low_power/silkworm_ice_ss.lib"
built = "build/low_power/handoff/silkworm_ice_ss.lib"

[[rebuilt]]
committed = "handoff/low_power/silkworm_ice_ff.lib"
built = "build/low_power/handoff/silkworm_ice_ff.lib"

[[rebuilt]]
committed = "handoff/low_power/silkworm_ice.v"
built = "build/low_power/handoff/silkworm_ice.v"
