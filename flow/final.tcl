# ----------------------------------------------------------------------------
# final.tcl : fill cells and supply connections on the routed design
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 5_2_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already drawn.
filler_placement $fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# The DEF is written here, ahead of any extraction.
save_stage 6_final
