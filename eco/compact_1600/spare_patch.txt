# ----------------------------------------------------------------------------
# spare_patch.txt : release 1.6 change as gates on the grade's spares
# ----------------------------------------------------------------------------
# Made by hand from the cones of the grade's resynthesized patched RTL
# against the grade's final netlist, as release 1.4's. A net is named by its
# driver pin in the grade or, for a new net, by the gate that drives it.
# Every spare is taken at its lowest drive.

# RCS class 15 of lane 0's stage-3 copy, from the inverters after the class
# flops, and the gate's stage-3 valid cleared by it ahead of the inlier AND
# gate      kind  pins
class_low   nand  A=lanes[0].lane._6796_/Y  B=lanes[0].lane._6797_/Y
class_high  nand  A=lanes[0].lane._6798_/Y  B=lanes[0].lane._6799_/Y
class_ghost nor   A=class_low               B=class_high
scored      nor   A=gate.valid_stage3$_SDFFE_PP0P_/QN  B=class_ghost

# REV = 1: the word-0 decode ORed into one term of read value bit 4 ahead
# of the read-accept hold. The grade keeps no inverted copy of either term,
# so the OR is a NOR and an inverter.
revision_n  nor   A=registers._3487_/Y  B=registers._3257_/Y
revision    inv   A=revision_n

# Load pins moved onto the new nets
move gate._3711_/A        scored
move registers._3498_/B3  revision
