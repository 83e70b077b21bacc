include = "signoff/fps.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/fps.v"
def = "build/final/fps.def"
gds = "build/final/fps.gds"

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

# SRAM

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Scan added by the layout flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the first global placement"

# Power

[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeregfile_32x46 = 1.5
