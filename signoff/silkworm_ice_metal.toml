include = ["signoff/silkworm_ice.limits.toml", "signoff/silkworm_ice.common.toml", "signoff/silkworm_ice_metal.frozen.toml"]
design = "eco/metal_design.json"

[files]
synth = "build/metal/synth/silkworm_ice.v"
def = "build/flow/orfs/results/asap7/silkworm_ice/metal/6_final.def"
gds = "build/flow/orfs/results/asap7/silkworm_ice/metal/6_final.gds"

# Targets of the metal-only ECO: the base layers stay as released
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Committed hand-off views, against the copies stamped from the views of this build
[[rebuilt]]
committed = "handoff/silkworm_ice.lef"
built = "build/metal/handoff/silkworm_ice.lef"

[[rebuilt]]
committed = "handoff/silkworm_ice_ss.lib"
built = "build/metal/handoff/silkworm_ice_ss.lib"

[[rebuilt]]
committed = "handoff/silkworm_ice_ff.lib"
built = "build/metal/handoff/silkworm_ice_ff.lib"

[[rebuilt]]
committed = "handoff/silkworm_ice.v"
built = "build/metal/handoff/silkworm_ice.v"
