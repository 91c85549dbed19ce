# ----------------------------------------------------------------------------
# rmm_compact.toml : sign-off configuration of the compact outline
# ----------------------------------------------------------------------------
include = ["signoff/rmm_compact.limits.toml", "signoff/rmm.common.toml", "signoff/rmm.modes.toml"]
name    = "rmm_compact"
design  = "eco/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The design is the release 1.1 RTL with the release's constraints. The
# netlist is the derivative's own synthesis of it, and the layout its own.
[files]
synth = "build/rmm_compact/build/rmm/synth/rmm.v"
def   = "build/rmm_compact/build/rmm/6_final.def"
gds   = "build/rmm_compact/build/rmm/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen ports and pin order
# ----------------------------------------------------------------------------
# The derivative is placed and routed anew in a smaller outline. Its ports
# and the order of the pins on each edge stay those of release 1.0; the pin
# shapes and the outline are not kept, since the pins move with the edges.
[frozen]
start  = "build/rmm/6_final.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps the SoC's pin plan in a smaller slot"
