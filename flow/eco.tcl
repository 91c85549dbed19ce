# ----------------------------------------------------------------------------
# eco.tcl : hold repair on the extracted routed layout
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set ::clock_tree_built 1
set corners {slow fast}
load_stage 5_route.odb $corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Detailed routing costs the SRAM write-data inputs about 6 ps of hold
# against the global-route estimate, so hold is repaired once more here.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_summary 5_2_before_eco $corners

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Cells already placed stay where their wires are. Only the new buffers are
# legalized, and only the nets that touch them are routed again.
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

set new_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend new_insts $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
        $inst setPlacementStatus [dict get $placed_before $name]
    }
}
check_placement -verbose

set touched_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "%-24s %10d" "hold buffers added" [llength $new_insts]]
puts [format "%-24s %10d" "nets routed again" [dict size $touched_nets]]

global_route -end_incremental \
    -congestion_report_file $reports_dir/5_2_congestion_incremental.rpt

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc            $reports_dir/5_2_eco_drc.rpt \
    -bottom_routing_layer  $bottom_route_layer \
    -top_routing_layer     $top_signal_layer \
    -verbose               1

detailed_route -check_only -output_drc $reports_dir/5_2_eco_drc_check.rpt
set report [open $reports_dir/5_2_eco_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts [format "%-24s %10d" "router violations" $violations]

save_stage 5_2_eco

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing_report $reports_dir/5_2_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout                       >  $timing_report
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay min -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_corner_summary 5_2_eco $corners
report_named_paths 5_2_eco
