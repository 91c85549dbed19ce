# ----------------------------------------------------------------------------
# rmm_compact_1600.toml : sign-off configuration of the compact 1.6 GHz grade
# ----------------------------------------------------------------------------
include = ["signoff/rmm_compact_1600.limits.toml", "signoff/rmm.common.toml"]
name    = "rmm_compact_1600"
design  = "rmm_1600/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rmm_1600/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rmm_1600/shift.sdc"]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The design is the release 1.1 RTL. The netlist is the grade's synthesis of
# it with the grade's restructuring patch, and the layout is laid out anew in
# the compact outline.
[files]
synth = "build/rmm_compact_1600/build/rmm/synth/rmm.v"
def   = "build/rmm_compact_1600/build/rmm/6_final.def"
gds   = "build/rmm_compact_1600/build/rmm/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------
# The grade is placed and routed anew, inside the outline and with every pin
# of the compact base with spares (release 1.4).
[frozen]
start  = "build/rmm_compact/build/rmm/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.6 GHz grade drops into the SoC's smaller slot in place of the compact derivative, so its outline and every pin's position, layer and order stay those of release 1.4"
