include = "signoff/cfp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cfp/synth/cfp.v"
def = "build/cfp/final/cfp.def"
gds = "build/cfp/final/cfp.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfp_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
