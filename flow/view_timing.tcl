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
# Each section opens with a line "== title", which the excerpts look for.
set report $views_dir/timing_${mode}_$corner.rpt
set output [open $report w]
puts $output "timing of the final layout, mode $mode, $corner corner, extracted parasitics, times in ps"
close $output

proc section {report title} {
    set output [open $report a]
    puts $output "\n== $title\n"
    close $output
}

section $report "setup and hold summary"
report_worst_slack -max                                                    >> $report
report_tns -max                                                            >> $report
report_worst_slack -min                                                    >> $report
report_tns -min                                                            >> $report
report_check_types -max_slew -max_capacitance -max_fanout                  >> $report
report_clock_skew                                                          >> $report

section $report "setup endpoints"
report_checks -path_delay max -format end -group_path_count 20             >> $report
section $report "hold endpoints"
report_checks -path_delay min -format end -group_path_count 20             >> $report

section $report "worst setup paths by path group"
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3 >> $report
section $report "worst hold paths by path group"
report_checks -path_delay min -fields {slew cap fanout} -digits 1 -group_path_count 3 >> $report

# ----------------------------------------------------------------------------
# Port timing by interface
# ----------------------------------------------------------------------------
# The budget of a port is its external delay in the constraints, counted
# from the mean clock arrival at the registers. The block meets it when the
# worst path through the port has no negative slack.
proc port_path {delay direction ports} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks $side $ports -path_delay $delay -digits 1 -format full_clock_expanded
    }
    if {![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return {}
    }
    regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> external
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    regexp {clock (\S+) \(rise edge\)} $text -> clock
    list $clock [expr {abs($external)}] $slack $start $end
}

section $report "port timing by interface against its budget"
set output [open $report a]
puts $output [format "%-8s %-6s %5s  %-9s %8s %8s %8s  %s" interface side ports clock budget setup hold "worst setup path"]
set missing {}
foreach interface {s_det_ s_map_ m_res_ s_axil_ scan_} {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${interface}*]
        if {![llength $ports]} {
            continue
        }
        set setup [port_path max $direction $ports]
        set hold  [port_path min $direction $ports]
        if {![llength $setup] || ![llength $hold]} {
            lappend missing "$interface $direction"
            continue
        }
        lassign $setup clock budget setup_slack start end
        puts $output [format "%-8s %-6s %5d  %-9s %8.1f %8.1f %8.1f  %s -> %s" $interface $direction [llength $ports] \
            $clock $budget $setup_slack [lindex $hold 2] $start $end]
    }
}
close $output
if {[llength $missing]} {
    error "no timed path through the ports of [join $missing {, }]"
}

set summary [open $views_dir/timing_${mode}_$corner.summary w]
foreach delay {max min} {
    with_output_to_variable worst {report_worst_slack -$delay}
    with_output_to_variable total {report_tns -$delay}
    puts $summary [format "%-6s %-8s %-5s %s, %s" $mode $corner $delay [string trim $worst] [string trim $total]]
}
close $summary
