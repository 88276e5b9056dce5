include = ["signoff/silkworm_ice.limits.toml", "signoff/silkworm_ice.common.toml", "signoff/silkworm_ice_eco.frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/silkworm_ice.v"
def = "build/flow/orfs/results/asap7/silkworm_ice/eco/6_final.def"
gds = "build/flow/orfs/results/asap7/silkworm_ice/eco/6_final.gds"

# Targets of the ECO: no released cell moves or changes size, and the change with its spares adds at most
# 2% of the block's 75,560 placed cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1511

# Committed hand-off views, against the copies stamped from the views of this build
[[rebuilt]]
committed = "handoff/silkworm_ice.lef"
built = "build/eco/handoff/silkworm_ice.lef"

[[rebuilt]]
committed = "handoff/silkworm_ice_ss.lib"
built = "build/eco/handoff/silkworm_ice_ss.lib"

[[rebuilt]]
committed = "handoff/silkworm_ice_ff.lib"
built = "build/eco/handoff/silkworm_ice_ff.lib"

[[rebuilt]]
committed = "handoff/silkworm_ice.v"
built = "build/eco/handoff/silkworm_ice.v"
