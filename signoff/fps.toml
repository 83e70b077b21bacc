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

# Goals of release 1.1: functional power and routed wire below release 1.0's (run 010: 65.92 mW, 810,441 um)

[[goal]]
figure = "power_mw"
max = 65.92

[[goal]]
figure = "wire_length_um"
max = 810441

# Targets of release 1.2: worst setup at SS and worst hold at FF in every mode within 3 ps of release 1.1's
# (run 012: setup +24.3, +347.0 and +793.3 ps in func, shift and capture; hold +7.0 ps in each mode)

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0213

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.3440

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.7903

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0040

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0040

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.0040

