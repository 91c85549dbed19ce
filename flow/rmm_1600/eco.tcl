# ----------------------------------------------------------------------------
# eco.tcl : setup and hold repair on the extracted routed layout (grade)
# ----------------------------------------------------------------------------
# The release repairs only hold here. At 625 ps the last setup misses are
# repaired here too, on extracted wires, before hold.
source [file dirname [info script]]/config.tcl

set ::clock_tree_built 1
set corners {slow fast}
load_stage 5_route.odb $corners

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_summary 5_2_before_eco $corners

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Cells already placed keep their places where they keep their masters. New
# and resized cells are legalized around them, and the nets that touch them
# are routed again.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
    }
    return $states
}
set before [cell_states $block]

global_route -start_incremental

# Port clock gates whose enable still misses the margin on extracted wires
# get a clock buffer. Their registers' distance from the mean arrival is
# judged by the sign-off's port-register check, at one corner at a time.
set dbu  [$block getDefUnits]
set eco_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG*_SL [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set buffered 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match port_gate_* [[$iterm getInst] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || [get_property [get_pins $name/ENA] slack_max] >= $eco_setup_margin} {
        continue
    }
    incr eco_gates
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $port_gate_eco_buffer -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_gate_eco_clock_$eco_gates -net_name port_gate_eco_clock_$eco_gates
}
puts [format "%-24s %10d short of the margin" "port gates buffered" $eco_gates]

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold  -hold_margin  $eco_hold_margin -hold_missed_only

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set status [lindex [dict get $before $name] 1]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus $status
        } elseif {$status in {FIRM LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
check_placement -verbose

# Cells moved by the repair's own cell moves count as changed too.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] ne [$inst getLocation] && $inst ni $changed} {
        lappend changed $inst
    }
}

set touched_nets [dict create]
set added 0
foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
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
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "%-24s %10d" "cells added" $added]
puts [format "%-24s %10d" "cells removed" $removed]
puts [format "%-24s %10d" "cells changed or moved" [expr {[llength $changed] - $added}]]
puts [format "%-24s %10d" "nets routed again" [dict size $touched_nets]]

global_route -end_incremental \
    -congestion_report_file $reports_dir/5_2_congestion_incremental.rpt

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
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_corner_summary 5_2_eco $corners
report_vt_mix 5_2_eco
report_named_paths 5_2_eco
