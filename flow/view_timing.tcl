# ----------------------------------------------------------------------------
# view_timing.tcl : extracted timing of one corner and mode
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

# One corner and one mode a session, as sign-off reads them.
set corner [env_default VIEW_CORNER slow]
set mode   [env_default VIEW_MODE   func]
set sdc_file constraints/$mode.sdc

set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries $corner
read_db $results_dir/6_final.odb
source $platform_dir/setRC.tcl
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners. The
# constraints follow the wires, so that the reference register of the port
# budgets is chosen on extracted timing.
set spef $views_dir/rmm_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
read_sdc $sdc_file
if {$corner eq "slow"} {
    write_sdc $views_dir/rmm_$mode.sdc
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $views_dir/timing_${mode}_$corner.rpt
report_tns                                                                 >  $report
report_wns                                                                 >> $report
report_worst_slack -max                                                    >> $report
report_worst_slack -min                                                    >> $report
report_check_types -max_slew -max_capacitance -max_fanout                  >> $report
report_clock_skew                                                          >> $report
report_checks -path_delay max -format end -group_path_count 20             >> $report
report_checks -path_delay min -format end -group_path_count 20             >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 -group_path_count 3 >> $report

set summary [open $views_dir/timing_${mode}_$corner.summary w]
foreach delay {max min} {
    with_output_to_variable worst {report_worst_slack -$delay}
    with_output_to_variable total {report_tns -$delay}
    puts $summary [format "%-6s %-8s %-5s %s, %s" $mode $corner $delay [string trim $worst] [string trim $total]]
}
close $summary
