# ----------------------------------------------------------------------------
# global_route.tcl : global routing and timing repair on its wires
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set ::clock_tree_built 1
set corners {slow fast}
load_stage 4_cts.odb $corners

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Lower layers lose more capacity to pin access and the M1 and M2 rails.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_iterations   100 \
    -congestion_report_file  $reports_dir/5_1_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_summary 5_1_before_repair $corners

global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental \
    -congestion_report_file  $reports_dir/5_1_congestion_incremental.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The technology LEF of the kit states no antenna rule, so the check is run
# to record that nothing is judged.
check_antennas -report_file $reports_dir/5_1_antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set timing_report $reports_dir/5_1_grt_timing.rpt
report_design_area                                                              >  $timing_report
report_check_types -max_slew -max_capacitance -max_fanout                       >> $timing_report
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay min -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_corner_summary 5_1_grt $corners
report_vt_mix 5_1_grt
report_named_paths 5_1_grt

save_stage 5_1_grt
