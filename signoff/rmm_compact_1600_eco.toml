# ----------------------------------------------------------------------------
# rmm_compact_1600_eco.toml : sign-off configuration of the release 1.6 metal ECO
# ----------------------------------------------------------------------------
include = ["signoff/rmm_compact_1600.limits.toml", "signoff/rmm.common.toml"]
name    = "rmm_compact_1600_eco"
design  = "eco/compact_1600/design.json"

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
# The design is release 1.4's patched RTL. The netlist is its synthesis with
# the grade's restructuring patch, and the layout is the compact grade with
# the change made on its spare cells.
[files]
synth = "build/rmm_compact_1600_eco/synth/rmm.v"
def   = "build/rmm_compact_1600_eco/layout/6_final.def"
gds   = "build/rmm_compact_1600_eco/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Every base layer and every mask from M6 up stays as in the grade, so the
# change respins M2 to M5 and V1 to V4 only.
[frozen]
start  = "build/rmm_compact_1600/build/rmm/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.6 drops RCS class 15 and reads REV = 1 as a metal-only ECO on the compact 1.6 GHz grade's spare cells"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# Six spare gates and no spare buffer: the four class bits, the gate's
# stage-3 valid, the two terms of read value bit 4, the moved inlier pin's
# old net, six new nets and the four tie nets that the spares leave.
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
# This configuration's own RTL copy without the class-15 drop must fail the
# run of pass edges, which takes class-15 detections next to others.
[[fault]]
patch = "tests/cases/compact_1600_eco_no_drop.patch"
fails = "bench:run/test=edges,seed=7"
