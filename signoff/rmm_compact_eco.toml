# ----------------------------------------------------------------------------
# rmm_compact_eco.toml : sign-off configuration of the release 1.4 metal ECO
# ----------------------------------------------------------------------------
include = ["signoff/rmm_compact.limits.toml", "signoff/rmm.common.toml", "signoff/rmm.modes.toml"]
name    = "rmm_compact_eco"
design  = "eco/compact/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The netlist is the resynthesized patched RTL. The layout is the compact
# base with the change made on its spare cells.
[files]
synth = "build/rmm_compact_eco/synth/rmm.v"
def   = "build/rmm_compact_eco/layout/6_final.def"
gds   = "build/rmm_compact_eco/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Every base layer and every mask from M6 up stays as in the base, so the
# change respins M1 to M5 and V1 to V4 only.
[frozen]
start  = "build/rmm_compact/build/rmm/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.4 drops RCS class 15 and reads REV = 1 as a metal-only ECO on the compact base's spare cells"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# Five spare gates: the four class pins, the gate's stage-3 valid, the two
# terms of read value bit 4, the two moved load pins' old nets, five new
# nets and the four tie nets that the spares leave.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 18

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The patched RTL without the class-15 drop must fail the run of pass edges,
# which takes class-15 detections next to others after its own cases.
[[fault]]
patch = "tests/cases/compact_eco_no_drop.patch"
fails = "bench:run/test=edges,seed=7"
