# ----------------------------------------------------------------------------
# eco_apply.tcl : functional ECO on the released routed layout
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set ::clock_tree_built 1
set corners {slow fast}

set start_db       $::env(ECO_START)
set target_netlist $::env(ECO_TARGET)
set netlist_hook   $::env(ECO_NETLIST_HOOK)
set fill_window    5.0                     ;# um around a new cell cleared of fill

set_thread_count $thread_count
read_libraries $corners
read_db $start_db
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Released cells
# ----------------------------------------------------------------------------
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}
set released_count [dict size $released]

proc new_instances {} {
    global released
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $released [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend found $net
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
# The target netlist is the released one with the changed registers' input
# cones copied in from the resynthesized netlist. The hook brings the
# database to it, keeping every cell and net that still serves, and takes
# the wires off the nets whose pins change.
global_route -start_incremental
source $netlist_hook

set added [new_instances]
set removed {}
dict for {name status} $released {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts [format "%-24s %10d" "cells added" [llength $added]]
puts [format "%-24s %10d" "cells removed" [llength $removed]]
foreach inst $added {
    puts [format "  added   %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}
foreach name $removed {
    puts [format "  removed %s" $name]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Fill is taken out only near the new cells, unless the caller took it out
# already. Every released cell is locked, so only the new ones move, and
# fill that the new cells do not cover goes back under its own name and
# place.
proc place_new_cells {cells {cleared {}}} {
    global released fill_window dbu fill_cells row_height

    set block [ord::get_db_block]
    set window [expr {round($fill_window * $dbu)}]
    foreach filler [$block getInsts] {
        if {![[$filler getMaster] isFiller]} {
            continue
        }
        set box [$filler getBBox]
        foreach cell $cells {
            set x [lindex [$cell getLocation] 0]
            set y [lindex [$cell getLocation] 1]
            if {[$box xMax] > $x - $window && [$box xMin] < $x + $window &&
                [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
                lappend cleared [list [$filler getName] [[$filler getMaster] getName] \
                                     [$filler getLocation] [$filler getOrient] [$filler getPlacementStatus]]
                odb::dbInst_destroy $filler
                break
            }
        }
    }

    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }

    # New cells by row, so that each fill cell is compared with the few
    # in its own rows
    set band [expr {round($row_height * $dbu)}]
    set boxes [dict create]
    foreach cell $cells {
        set box [$cell getBBox]
        for {set row [expr {[$box yMin] / $band}]} {$row <= ([$box yMax] - 1) / $band} {incr row} {
            dict lappend boxes $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set restored 0
    foreach entry $cleared {
        lassign $entry name master location orient status
        set width  [[[ord::get_db] findMaster $master] getWidth]
        set height [[[ord::get_db] findMaster $master] getHeight]
        lassign $location x y
        set covered 0
        for {set row [expr {$y / $band}]} {$row <= ($y + $height - 1) / $band && !$covered} {incr row} {
            if {![dict exists $boxes $row]} {
                continue
            }
            foreach box [dict get $boxes $row] {
                lassign $box x_min y_min x_max y_max
                if {$x_max > $x && $x_min < $x + $width && $y_max > $y && $y_min < $y + $height} {
                    set covered 1
                    break
                }
            }
        }
        if {!$covered} {
            set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus $status
            incr restored
        }
    }
    filler_placement $fill_cells
    puts [format "%-24s %10d" "fill cleared" [llength $cleared]]
    puts [format "%-24s %10d" "fill restored" $restored]
    check_placement -verbose
}

place_new_cells $added

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
proc route_touched_nets {stage} {
    global reports_dir bottom_route_layer top_signal_layer

    set touched [unrouted_nets]
    puts [format "%-24s %10d" "nets routed again" [llength $touched]]
    foreach net $touched {
        puts "  rerouted [$net getName]"
    }
    global_route -end_incremental \
        -congestion_report_file $reports_dir/${stage}_congestion_incremental.rpt
    detailed_route \
        -output_drc            $reports_dir/${stage}_drc.rpt \
        -bottom_routing_layer  $bottom_route_layer \
        -top_routing_layer     $top_signal_layer \
        -verbose               1
    detailed_route -check_only -output_drc $reports_dir/${stage}_drc_check.rpt
    set report [open $reports_dir/${stage}_drc_check.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts [format "%-24s %10d" "router violations" $violations]
    return [llength $touched]
}

set rerouted [route_touched_nets 7_1_eco]

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# The new cells can shorten no path, so hold is only checked here. Should a
# corner miss, the misses are repaired with buffers that are placed and
# routed as above.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_summary 7_1_eco $corners

set hold_missed 0
foreach corner $corners {
    if {[lindex [corner_slacks $corner min] 0] < 0} {
        set hold_missed 1
    }
}
if {$hold_missed} {
    set before_hold [dict create]
    foreach inst [$block getInsts] {
        dict set before_hold [$inst getName] 1
    }

    # The released rows are filled, which leaves the repair no free site.
    # All fill comes out first and goes back wherever no buffer stands.
    set fill_taken {}
    foreach filler [$block getInsts] {
        if {[[$filler getMaster] isFiller]} {
            lappend fill_taken [list [$filler getName] [[$filler getMaster] getName] \
                                    [$filler getLocation] [$filler getOrient] [$filler getPlacementStatus]]
            odb::dbInst_destroy $filler
        }
    }

    # Released cells keep their masters, so the repair can only add buffers.
    set marked {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    foreach inst $marked {
        $inst setDoNotTouch 0
    }

    set buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_hold [$inst getName]]} {
            lappend buffers $inst
        }
    }
    puts [format "%-24s %10d" "hold buffers added" [llength $buffers]]
    foreach inst [$block getInsts] {
        dict set released [$inst getName] [$inst getPlacementStatus]
    }
    foreach inst $buffers {
        dict unset released [$inst getName]
    }
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    place_new_cells $buffers $fill_taken
    incr rerouted [route_touched_nets 7_2_eco_hold]
}

# ----------------------------------------------------------------------------
# Supplies and result
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set instances [llength [$block getInsts]]
puts [format "%-24s %10d" "instances before" $released_count]
puts [format "%-24s %10d" "instances after" $instances]

save_stage 6_final

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set timing_report $reports_dir/7_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout                       >  $timing_report
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay min -format end -group_path_count 20 >> $timing_report
    report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]] \
        -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_corner_summary 7_eco $corners

# A hold miss that the repair left stops the stage.
foreach corner $corners {
    set worst_hold [lindex [corner_slacks $corner min] 0]
    if {$worst_hold < 0} {
        error [format "hold misses by %.1f ps at the %s corner after the ECO" [expr {-$worst_hold}] $corner]
    }
}
