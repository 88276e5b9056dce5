include = ["signoff/silkworm_ice.limits.toml", "signoff/silkworm_ice.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/silkworm_ice.v"
def = "build/flow/orfs/results/asap7/silkworm_ice/base/6_final.def"
gds = "build/flow/orfs/results/asap7/silkworm_ice/base/6_final.gds"

