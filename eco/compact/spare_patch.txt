# ----------------------------------------------------------------------------
# spare_patch.txt : release 1.4 change as gates on spare cells
# ----------------------------------------------------------------------------
# Made by hand from the cones of the resynthesized RTL against the base's
# final netlist. A net is named by its driver pin in the base or, for a new
# net, by the gate that drives it. Every spare is taken at its lowest drive.

# RCS class 15 of lane 0's stage-3 copy, from the inverters after the class
# flops, and the gate's stage-3 valid cleared by it ahead of the inlier AND
# gate      kind  pins
class_low   nand  A=lanes[0].lane._6784_/Y  B=lanes[0].lane._6785_/Y
class_high  nand  A=lanes[0].lane._6786_/Y  B=lanes[0].lane._6787_/Y
class_ghost nor   A=class_low               B=class_high
scored      nor   A=gate.valid_stage3$_SDFFE_PP0P_/QN  B=class_ghost

# REV = 1: the word-0 decode ORed into read value bit 4 ahead of the
# read-accept hold, as a NAND of both terms inverted. The decode's own net
# reaches M6, so its inverted copy is tapped.
revision    nand  A=registers._3442_/Y  B=registers._3230_/Y

# Load pins moved onto the new nets
move gate._3726_/C        scored
move registers._3444_/B3  revision
