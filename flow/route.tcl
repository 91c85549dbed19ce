# ----------------------------------------------------------------------------
# route.tcl : detailed routing and routed timing
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set ::clock_tree_built 1
set corners {slow fast}
load_stage 5_1_grt.odb $corners

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc            $reports_dir/5_route_drc.rpt \
    -bottom_routing_layer  $bottom_route_layer \
    -top_routing_layer     $top_signal_layer \
    -verbose               1

# The router's checker runs once more over the finished wires.
detailed_route -check_only -output_drc $reports_dir/5_route_drc_check.rpt
set report [open $reports_dir/5_route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts [format "%-24s %10d" "router violations" $violations]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 5_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing_report $reports_dir/5_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout                       >  $timing_report
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay min -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_corner_summary 5_route $corners
report_named_paths 5_route
