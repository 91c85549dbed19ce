# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the 1.6 GHz speed grade
# ----------------------------------------------------------------------------
# Read after the release's settings, which stay in force unless set here.

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The routed layout gets a last setup repair on extracted wires, with a
# margin for the difference to sign-off's extraction.
set eco_setup_margin    5.0           ;# ps

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaf nets whose slowest pin passes this slew at SS on placement estimates
# are split between two buffers, for the 60 ps limit at every corner.
set clock_split_slew    55.0          ;# ps

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin as in the release's layout, from the layout after its scan
# stitching, which the make file of the grade copies into the tree.
set released_pins_def   build/released/3_2_stitch.def

# Registers behind a clock gate on an input-port path may arrive at most
# this much after the mean at SS on placement estimates once the gate's
# clock buffer stands; the sign-off allows 5 % of the period.
set port_gate_window    15.0          ;# ps


# The ECO stage gives port clock gates that still miss the setup margin a
# buffer of this cell.
set port_gate_eco_buffer BUFx4_ASAP7_75t_SL

# Hold margins. The map input's hold padding at FF costs its setup at SS
# about 1.5 times over, so the grade keeps 5 ps in hand where the release
# keeps 10; the sign-off read FF hold 2.2 ps under the flow's in run 07h.
set hold_margin         5.0           ;# ps
set eco_hold_margin     5.0           ;# ps
