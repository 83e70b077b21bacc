include = [
  "signoff/fps950.limits.toml", "signoff/fps_common.toml", "signoff/power_sources.toml",
  "signoff/power950_$workload.toml",
]
name = "fps950-$workload"
design = "$grade/source/design.json"
patience = 3

[vars]
build = "build"
grade = "build/grade950"
workload = "func"

# The 950 MHz grade: ECO 1's patched sources, built on every layer at the grade's core period

[files]
synth = "$grade/synth/fps.v"
def = "$grade/final/fps.def"
gds = "$grade/final/fps.gds"

# Modes: the project's constraints with the core period of the grade, 1052 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1052" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "1052" }

# Target of the grade: the functional workload's energy at most 5% above ECO 1's, so that the speed costs
# little energy per operation. ECO 1's figure is 187.09 nJ (66.25 mW over 2,824 ns; the sign-off command's power
# check on run 020's rebuild of release 1.2's ECO 1 layout), and 1.05 times it is 196.44 nJ.

[[goal]]
figure = "workload_energy_nj"
max = 196.44
