# Release 1.2 starts from the routed layout of release 1.1. The spares that it wires keep their places
# and masters, so placement and base_layers hold them as they are, and except names none.
# The layers listed are those that the change does not need: the edited nets route on M2 to M6.
[frozen]
start = "build/flow/orfs/results/asap7/silkworm_ice/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.2 is a metal-only ECO on the routed layout of release 1.1"
