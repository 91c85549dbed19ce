# ----------------------------------------------------------------------------
# rmm.toml : sign-off configuration of the rmm block
# ----------------------------------------------------------------------------
include = "signoff/rmm.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/rmm/synth/rmm.v"
def   = "build/rmm/6_final.def"
gds   = "build/rmm/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
