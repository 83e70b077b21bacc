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

# Modes: the project's constraints with the 850 MHz core period, 1176 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "1176" }
