# ----------------------------------------------------------------------------
# place.tcl : spare cells, repair and legal placement (compact)
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

load_stage 3_2_stitch.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source [file dirname [info script]]/spare_cells.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The scan enable reaches every flop and clock gate. The functional mode
# holds it by case analysis, which would leave its net unrepaired, so the
# case is lifted while repair builds its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $reports_dir/3_place_timing.rpt
report_design_area                                              >  $timing_report
report_tns                                                      >> $timing_report
report_wns                                                      >> $timing_report
report_worst_slack -max                                         >> $timing_report
report_worst_slack -min                                         >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout       >> $timing_report
report_checks -path_delay max -format end -group_path_count 40  >> $timing_report
report_checks -path_delay min -format end -group_path_count 20  >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report

report_named_paths 3_place

save_stage 3_place
