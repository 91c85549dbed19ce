# ----------------------------------------------------------------------------
# power.tcl : VDD and VSS mesh from M9 down to the rails and macros
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 2_2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Layer   width   spacing   pitch   offset
# M1/M2   0.018   rails     0.54    rows
# M5      0.120   0.072     5.40    0.300
# M6      0.288   0.096     5.40    0.513
# M7      0.544   0.128    10.80    1.200
# M8      1.600   1.600    21.60    3.000
# M9      1.600   1.600    21.60    3.000
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 1.200
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 3.000

# Cut pitches above M6 keep the via arrays within the cut spacing of the
# design rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, which the core's M5
# straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, so the grid check gets the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_power
