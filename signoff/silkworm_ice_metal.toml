include = ["signoff/silkworm_ice.limits.toml", "signoff/silkworm_ice.common.toml"]
design = "eco/metal_design.json"

[files]
synth = "build/metal/synth/silkworm_ice.v"
def = "build/flow/orfs/results/asap7/silkworm_ice/metal/6_final.def"
gds = "build/flow/orfs/results/asap7/silkworm_ice/metal/6_final.gds"
