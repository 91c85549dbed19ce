# ----------------------------------------------------------------------------
# rmm.toml : sign-off configuration of the rmm block
# ----------------------------------------------------------------------------
include = ["signoff/rmm.limits.toml", "signoff/rmm.common.toml", "signoff/rmm.modes.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/rmm/synth/rmm.v"
def   = "build/rmm/6_final.def"
gds   = "build/rmm/6_final.gds"
