# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on a saved layout
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/config.tcl

set stage [env_default CHECK_STAGE 3_place]
set_thread_count $thread_count
read_libraries
read_db $results_dir/$stage.odb

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set failed  0
set results {}

proc verdict {name ok detail} {
    global failed results
    if {!$ok} {
        incr failed
    }
    lappend results [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

set die_x1  [[$block getDieArea] xMax]
set die_y1  [[$block getDieArea] yMax]
set core_x0 [[$block getCoreArea] xMin]
set core_y0 [[$block getCoreArea] yMin]
set core_x1 [[$block getCoreArea] xMax]
set core_y1 [[$block getCoreArea] yMax]

set macros {}
set cells  {}
set taps   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_property  [odb::dbDoubleProperty_find $block netlist_cell_area]
set macro_property [odb::dbDoubleProperty_find $block netlist_macro_area]
set core_area      [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    verdict utilization 0 "the database carries no netlist area"
} else {
    set utilization [expr {100 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    verdict utilization 1 [format "%.2f %% of the frozen core for the netlist with scan flops, %.0f %% at freeze" \
        $utilization [expr {100 * $utilization_target}]]
}

set placed_area 0.0
foreach inst [concat $cells $taps $macros] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
verdict placed_utilization 1 [format "%.2f %% of the core with taps, buffers and macros" [expr {100 * $placed_area / $core_area}]]

# Die and core must be exactly the outline frozen at RTL freeze.
set frozen_die  [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set frozen_core [list [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round(($die_width - $margin_x) * $dbu)}] [expr {round(($die_height - $margin_y) * $dbu)}]]
set die_box     [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] $die_x1 $die_y1]
set core_box    [list $core_x0 $core_y0 $core_x1 $core_y1]
set aspect      [expr {double($die_x1) / $die_y1}]
verdict outline [expr {$die_box == $frozen_die && abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die %.3f x %.3f um, %.4f:1, frozen %.3f x %.3f um" [microns $die_x1] [microns $die_y1] $aspect $die_width $die_height]
verdict core [expr {$core_box == $frozen_core}] \
    [format "core %.3f %.3f %.3f %.3f um, frozen %.3f %.3f %.3f %.3f um" \
        {*}[lmap value $core_box {microns $value}] {*}[lmap value $frozen_core {microns $value}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is placed and fixed, flush with the top or bottom core edge,
# its pin edge faces the pin edge of the other macro of its pair across a
# channel of at least the shortest tapped row plus both halos, and its
# control pins face the centre channel.
set halo    [expr {round($macro_halo * $dbu)}]
set minimum [expr {round($channel_min * $dbu)}]
set problems {}
foreach inst $macros {
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is not fixed"
    }
    set flush [expr {round($macro_flip_offset * $dbu)}]
    if {[$box yMin] != $core_y0 && ([$box yMax] > $core_y1 || [$box yMax] < $core_y1 - $flush)} {
        lappend problems "[$inst getName] is not flush with a core edge"
    }
    set top_row [expr {[$box yMin] != $core_y0}]
    if {$orient ni [expr {$top_row ? {MX R180} : {R0 MY}}]} {
        lappend problems "[$inst getName] has orientation $orient, which turns its control pins from the centre channel"
        continue
    }
    set pins_east [expr {$orient in {MY R180}}]
    set partner   ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
            continue
        }
        if {$pins_east && [$other getOrient] in {R0 MX} && [$other_box xMin] > [$box xMax]} {
            if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
                set partner $other
            }
        }
        if {!$pins_east && [$other getOrient] in {MY R180} && [$other_box xMax] < [$box xMin]} {
            if {$partner eq "" || [$other_box xMax] > [[$partner getBBox] xMax]} {
                set partner $other
            }
        }
    }
    if {$partner eq ""} {
        lappend problems "[$inst getName] has no macro facing its pins"
        continue
    }
    set partner_box [$partner getBBox]
    set channel [expr {$pins_east ? [$partner_box xMin] - [$box xMax] : [$box xMin] - [$partner_box xMax]}]
    if {$channel - 2 * $halo < $minimum} {
        lappend problems [format "%s faces a pin channel of %.2f um" [$inst getName] [microns $channel]]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] > 0 && [llength $macros] % $banks_per_lane == 0 && ![llength $problems]}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "[llength $macros] macros, pins facing their channels"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell, tap included, stands within a halo of a macro.
set intruders 0
set first ""
foreach inst [concat $cells $taps] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
            [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
            incr intruders
            if {$first eq ""} {
                set first [$inst getName]
            }
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] \
    [expr {$intruders ? "$intruders cells inside a macro halo, first $first" : [format "no cell within %.2f um of a macro" $macro_halo]}]

set unplaced 0
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Signal pins stay on M1 to M7, and the clocks enter within a corner zone
# of the southwest corner, on its south or west edge.
set top_level  [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set corner_zone [expr {round(12.0 * $dbu)}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        lappend misplaced "$name on [$layer getName]"
    }
    set west  [expr {[$box xMin] == 0}]
    set east  [expr {[$box xMax] == $die_x1}]
    set south [expr {[$box yMin] == 0}]
    switch -glob -- $name {
        s_det_*    -
        s_map_*    { set ok $west }
        m_res_*    { set ok $east }
        s_axil_*   -
        scan_*     -
        rst_n      -
        axil_rst_n { set ok $south }
        clk        -
        axil_clk   { set ok [expr {($south && [$box xMax] <= $corner_zone) || ($west && [$box yMax] <= $corner_zone)}] }
        default    { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced "$name at [microns [$box xMin]] [microns [$box yMin]]"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "[llength [$block getBTerms]] ports on their edges and layers"}]

foreach supply {VDD VSS} {
    set net   [$block findNet $supply]
    set wrong 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    incr wrong
                }
            }
        }
    }
    verdict supply_$supply [expr {[llength [$net getBTerms]] > 0 && $wrong == 0}] "block pins on M9 only"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# A routed layout's wires are read from its DEF, whose NETS section holds
# one layer name after each ROUTED or NEW.
set above 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set tech [[ord::get_db] getTech]
    set handle [open $results_dir/$stage.def]
    set in_nets 0
    set net_above 0
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS \d+ ;} $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- } $line]} {
            set net_above 0
        }
        foreach {-> layer_name} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "layer $layer_name of $results_dir/$stage.def is not in the technology"
            }
            if {!$net_above && [$layer getRoutingLevel] > $top_level} {
                set net_above 1
                incr above
            }
        }
    }
    close $handle
    if {!$in_nets} {
        error "$results_dir/$stage.def has no NETS section"
    }
}
set layers_ok [expr {[lindex [split $signal_layers -] 1] eq $top_signal_layer && $above == 0}]
verdict routing_layers $layers_ok "signal layers $signal_layers, $above nets with wires above $top_signal_layer"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A cell's two wells are shared with the rows above and below, so each well
# needs a tap within the limit in its own row or in the row sharing it.
set tap_rows {}
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend tap_rows $y [expr {$x + [[$tap getMaster] getWidth] / 2}]
}
set row_height_dbu [expr {round($row_height * $dbu)}]
set limit [expr {round($tap_limit * $dbu)}]

proc nearest_tap {row_taps x} {
    set best 1e12
    foreach tap_x $row_taps {
        set best [expr {min($best, abs($tap_x - $x))}]
    }
    return $best
}

set far 0
set first ""
foreach inst $cells {
    lassign [$inst getLocation] x y
    set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set own    [expr {[dict exists $tap_rows $y] ? [dict get $tap_rows $y] : {}}]
    set below  [expr {[dict exists $tap_rows [expr {$y - $row_height_dbu}]] ? [dict get $tap_rows [expr {$y - $row_height_dbu}]] : {}}]
    set upper  [expr {[dict exists $tap_rows [expr {$y + $row_height_dbu}]] ? [dict get $tap_rows [expr {$y + $row_height_dbu}]] : {}}]
    set own_distance [nearest_tap $own $centre]
    set top_well     [expr {min($own_distance, [nearest_tap $upper $centre])}]
    set bottom_well  [expr {min($own_distance, [nearest_tap $below $centre])}]
    if {max($top_well, $bottom_well) > $limit} {
        incr far
        if {$first eq ""} {
            set first [$inst getName]
        }
    }
}
verdict taps [expr {$far == 0}] \
    [expr {$far ? "$far cells beyond [format %.0f $tap_limit] um of a tap, first $first" : "[llength $taps] taps, every cell within [format %.0f $tap_limit] um on both wells"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is walked from its scan input through SI and QN to its scan
# output. Together the chains hold every scan flop once, chain 15 holds the
# axil_clk flops alone, and the other chains differ by one flop at most.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc source_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# Spare flops stand apart from the chains, with their scan pins tied.
if {![info exists spare_flop_pattern]} {
    set spare_flop_pattern ""
}
proc spare_flop {inst} {
    global spare_flop_pattern
    expr {$spare_flop_pattern ne "" && [string match $spare_flop_pattern [$inst getName]]}
}

set scan_flops  {}
set spare_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[spare_flop $inst]} {
            incr spare_flops
        } else {
            dict set scan_flops [$inst getName] 0
        }
    }
}
# Repair may put buffers on the chain, so a link is followed through them.
proc scan_link {net port_name} {
    set inputs  {}
    set reached 0
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} {
                set reached 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [list $inputs $reached]
}

set visited     0
set chain_sizes {}
set scan_problems {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net     [[$block findBTerm scan_in\[$chain\]] getNet]
    set size    0
    set clocks  {}
    while {1} {
        lassign [scan_link $net scan_out\[$chain\]] inputs reached
        if {[llength $inputs] == 0 && $reached} {
            break
        }
        if {[llength $inputs] != 1} {
            lappend scan_problems "chain $chain reaches [llength $inputs] scan inputs from net [$net getName]"
            break
        }
        set next [lindex $inputs 0]
        if {![dict exists $scan_flops [$next getName]]} {
            lappend scan_problems "chain $chain reaches spare flop [$next getName]"
            break
        }
        if {[dict get $scan_flops [$next getName]]} {
            lappend scan_problems "chain $chain meets [$next getName] again"
            break
        }
        dict set scan_flops [$next getName] 1
        dict set clocks [source_port [[$next findITerm CLK] getNet]] 1
        incr size
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend scan_problems "chain $chain ends at [$next getName] without a scan output"
            break
        }
    }
    set expected [expr {$chain == $scan_axil_chain ? "axil_clk" : "clk"}]
    if {[dict keys $clocks] ne $expected} {
        lappend scan_problems "chain $chain holds flops of [dict keys $clocks]"
    }
    incr visited $size
    lappend chain_sizes $size
}
set missing [expr {[dict size $scan_flops] - $visited}]
set clock_sizes [lrange $chain_sizes 0 end-1]
if {[llength $clock_sizes] && [tcl::mathfunc::max {*}$clock_sizes] - [tcl::mathfunc::min {*}$clock_sizes] > 1} {
    lappend scan_problems "chains 0 to 14 range from [tcl::mathfunc::min {*}$clock_sizes] to [tcl::mathfunc::max {*}$clock_sizes] flops"
}
if {$missing} {
    lappend scan_problems "$missing scan flops on no chain"
}
set spare_note [expr {$spare_flops ? ", $spare_flops spare flops apart" : ""}]
verdict scan_chains [expr {![llength $scan_problems]}] \
    [expr {[llength $scan_problems] ? [lindex $scan_problems 0] : "$scan_chain_count chains of $chain_sizes flops$spare_note"}]

set enable_port 0
set enable_other 0
set enable_spare 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [spare_flop $inst]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [source_port $net] ne $scan_enable_port} {
            incr enable_spare
        } else {
            incr enable_other
        }
        continue
    } elseif {[string match SDFH* $master]} {
        set pin SE
    } elseif {[string match ICG* $master]} {
        set pin SE
    } else {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [source_port $net] eq $scan_enable_port} {
        incr enable_port
    } else {
        incr enable_other
    }
}
set spare_note [expr {$spare_flops ? ", $enable_spare spare flops tied off it" : ""}]
verdict scan_enable [expr {$enable_other == 0}] "$enable_port enable pins reached from $scan_enable_port, $enable_other from elsewhere$spare_note"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
file mkdir $reports_dir
set report [open $reports_dir/floorplan_check.rpt w]
puts $report "floorplan and scan check of $stage"
foreach line $results {
    puts $line
    puts $report $line
}
close $report
if {$failed} {
    error "$failed floorplan checks failed"
}
