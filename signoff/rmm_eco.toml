# ----------------------------------------------------------------------------
# rmm_eco.toml : sign-off configuration of the release 1.1 ECO
# ----------------------------------------------------------------------------
include = ["signoff/rmm.limits.toml", "signoff/rmm.common.toml", "signoff/rmm.modes.toml"]
name    = "rmm_eco"
design  = "eco/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The netlist is the resynthesized patched RTL. The layout is the released
# one with the ECO applied.
[files]
synth = "build/rmm_eco/synth/rmm.v"
def   = "build/rmm_eco/6_final.def"
gds   = "build/rmm_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Ports, pins, outline, the placement of every released cell and the clock
# tree stay as released. Logic is not kept, since the change is functional.
[frozen]
start  = "build/rmm/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes one write strobe as an ECO on the released layout"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# The write strobe takes the AXI4-Lite reset pin as a fourth input: one
# gate, and the strobe's three inputs, the reset pin, the old and the new
# strobe net routed again.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "nets_rerouted"
max    = 6

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The released write strobe in the patched RTL must fail the bench, whose
# AXI4-Lite reset run takes an APPLY at the first edge of the reset.
[[fault]]
patch = "tests/cases/eco_released_write.patch"
fails = "bench:run/test=reset_axil,seed=19"
