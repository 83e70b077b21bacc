include = [
  "signoff/fps.limits.toml", "signoff/fps_common.toml", "signoff/power_sources.toml", "signoff/power_$workload.toml",
]
name = "fps_eco1-$workload"
design = "$eco/source/design.json"
patience = 3

[vars]
build = "build"
eco = "build/eco1"
workload = "func"

# The patched sources' synthesis, and the layout that ECO 1 made from the routed base

[files]
synth = "$eco/synth/fps.v"
def = "$eco/final/fps.def"
gds = "$eco/final/fps.gds"

# Modes: the project's constraints with the 850 MHz core period, 1176 ps

[[mode]]
name = "func"
sdc = ["$eco/source/constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["$eco/source/constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "capture"
sdc = ["$eco/source/constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

# Metal-only change on the routed base

[frozen]
start = "$build/final/fps.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "ECO 1 rewires spare cells of the routed base in metal only; cells, clock tree, pins, outline and the power mesh on M8 and M9 stay as they were"

# Targets of ECO 1: no cell added, removed, resized or moved, and few nets routed again

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
