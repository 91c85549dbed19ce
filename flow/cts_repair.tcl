# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair behind the clock tree at both corners
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

# The port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
set corners {slow fast}
load_stage 4_1_tree.odb $corners

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port gets a buffer of its own, so that the outside sees one
# known load and drive. Timing repair keeps these buffers.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Copied clock gates share their enable and their test enable, whose nets
# now reach every copy. The scan enable is held by case analysis in the
# functional mode, so the case is lifted while its net is repaired.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $reports_dir/4_cts_timing.rpt
report_design_area                                                              >  $timing_report
report_check_types -max_slew -max_capacitance -max_fanout                       >> $timing_report
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay min -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_corner_summary 4_cts $corners
report_vt_mix 4_cts
report_named_paths 4_cts

save_stage 4_cts
