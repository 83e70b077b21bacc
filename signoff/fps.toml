include = [
  "signoff/fps.limits.toml", "signoff/fps_common.toml", "signoff/power_sources.toml", "signoff/power_$workload.toml",
]
name = "fps-$workload"
design = "design.json"
patience = 3

[vars]
build = "build"
workload = "func"

[files]
synth = "$build/synth/fps.v"
def = "$build/final/fps.def"
gds = "$build/final/fps.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Goals of release 1.1: functional power and routed wire below release 1.0's (run 010: 65.92 mW, 810,441 um)

[[goal]]
figure = "power_mw"
max = 65.92

[[goal]]
figure = "wire_length_um"
max = 810441
