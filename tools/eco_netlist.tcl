# ----------------------------------------------------------------------------
# eco_netlist.tcl : layout tool hook that takes a database to a netlist
# ----------------------------------------------------------------------------
# Sourced by flow/eco_apply.tcl with target_netlist set. The layout tool
# pairs registers, macros and ports by name, proves which nets of the target
# are already present, adds only the gates that are not, and removes the
# wires of every net whose pins change.
update_netlist $target_netlist
