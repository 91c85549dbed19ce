# ----------------------------------------------------------------------------
# signoff_paths.tcl : stall and broadcast paths of a sign-off run
# ----------------------------------------------------------------------------
# Runs in openroad on the layout and SS parasitics that sign-off extracted,
# with the functional constraints. SIGNOFF_OUT names the run's folder and
# EXCERPTS_DIR the folder for the reports.
source [file dirname [info script]]/../flow/config.tcl

set signoff_dir $::env(SIGNOFF_OUT)
set reports_dir $::env(EXCERPTS_DIR)
set_thread_count $thread_count

# Sign-off keeps edited copies of some kit libraries under liberty/, and
# those are read in place of the kit's own.
set libraries [concat [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_*.lib*]] [list $macro_lib]]
foreach library $libraries {
    set copy $signoff_dir/liberty[file normalize $library]
    read_liberty [expr {[file exists $copy] ? $copy : $library}]
}
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Full paths, as the flow reports them at each stage
report_named_paths signoff_SS

# ----------------------------------------------------------------------------
# Worst slack of each named group
# ----------------------------------------------------------------------------
# The search returns the worst path of each path group.
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $worst]} {
        error "no path found for $args"
    }
    return $worst
}

set stall_pins [get_pins -of_objects [register_cells $stall_register] -filter "direction == output"]
set groups [list \
    "stall to SRAM enables"        [list -through $stall_pins -to [get_pins -hierarchical */ce_in]] \
    "stall to clock gate enables"  [list -through $stall_pins -to [get_pins -hierarchical */ENA]] \
    "stall to any endpoint"        [list -through $stall_pins] \
    "stall register inputs"        [list -to [register_cells $stall_register]] \
    "operand broadcast"            [list -from [register_cells $broadcast_from] -to [register_cells $broadcast_to]]]

set lines [list [format "%-28s %10s  %s" "named paths at SS, func" "slack ps" "worst path"]]
foreach {label options} $groups {
    lassign [worst_path {*}$options] slack start end
    lappend lines [format "%-28s %10.1f  %s -> %s" $label $slack $start $end]
}

# The broadcast reaches every lane, so each lane's worst path is listed.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -from [register_cells $broadcast_from] -to [register_cells $broadcast_to]]
set lane_worst {}
foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[regexp {^lanes\[(\d+)\]} $end -> lane]
        && (![dict exists $lane_worst $lane] || $slack < [lindex [dict get $lane_worst $lane] 0])} {
        dict set lane_worst $lane [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
}
foreach lane [lsort -integer [dict keys $lane_worst]] {
    lassign [dict get $lane_worst $lane] slack start end
    lappend lines [format "%-28s %10.1f  %s -> %s" "  broadcast to lane $lane" $slack $start $end]
}

set report [open $reports_dir/named_paths.rpt w]
puts $report [join $lines \n]
close $report
