# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the compact outline
# ----------------------------------------------------------------------------
# Read after the release's settings, which stay in force unless set here.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# At most 56,000 um2 at 1.5:1 with the release's margins and row grid:
# core 282.096 x 187.920 um, die 288.576 x 192.240 um (55,476 um2). The
# release 1.1 netlist fills the core to 72.7 %.
set utilization_target  0.727
set die_width           288.576
set die_height          192.240

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin keeps the side, layer, shape and order that it has in the
# release's layout after scan stitching, at its position scaled with its
# edge, which the make file of the derivative copies into the tree.
set released_pins_def   build/released/3_2_stitch.def
set released_die        {308.016 205.200}
set pin_layer_side      {west M4 east M4 south M5}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Rows net of the macro halos hold the placed cells at about 60 % on
# average, so the placer's target sits above that.
set place_density       0.68

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The denser floor spreads the cells of one leaf net further. Leaf nets
# whose slowest pin passes this slew at SS on placement estimates are split
# between two buffers, for the 60 ps limit at every corner.
set clock_split_slew    55.0          ;# ps

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# About 2 % of the cell area in groups of twelve, on a grid over the rows
# net of halos. A pitch of 10.4 um leaves every cell within about 9 um of a
# group; regions at the tight density after global placement get 12.5 um.
set spare_pitch         10.4          ;# um
set spare_pitch_tight   12.5          ;# um
set spare_tight_density 0.62
set spare_clock_port    clk
set spare_flop_pattern  spare_*_flop
set spare_rows {
    {{flop SDFHx1_ASAP7_75t_L} {inv0 INVx1_ASAP7_75t_L} {inv1 INVx1_ASAP7_75t_L} {inv2 INVx2_ASAP7_75t_L}
     {buf BUFx2_ASAP7_75t_L}}
    {{nand NAND2x1_ASAP7_75t_L} {nor NOR2x1_ASAP7_75t_L} {aoi AOI22x1_ASAP7_75t_L} {oai OAI22x1_ASAP7_75t_L}
     {xnor XNOR2x1_ASAP7_75t_L} {tiehi TIEHIx1_ASAP7_75t_L} {tielo TIELOx1_ASAP7_75t_L}}
}
