# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro rows, pins and taps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set_thread_count $thread_count
read_libraries
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
file mkdir $reports_dir

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDefUnits]) ** 2}
}

# ----------------------------------------------------------------------------
# Cell area with scan flops
# ----------------------------------------------------------------------------
# Every flop is counted at the area of its scan twin, since the outline is
# sized for the netlist after the flop swap.
set db            [ord::get_db]
set cell_area     0.0
set macro_area    0.0
set front_area    0.0
set back_area     0.0
set macros        {}
set flop_count    0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set area [master_area [$db findMaster SDFH${drive}_ASAP7_75t_$vt]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]

    set top [lindex [split [string map {\\ ""} [$inst getName]] "/."] 0]
    if {$top in $front_units} {
        set front_area [expr {$front_area + $area}]
    } elseif {$top in $back_units} {
        set back_area [expr {$back_area + $area}]
    }
}

# The lane count follows from the macros, four banks to a lane.
set macro_count [llength $macros]
if {$macro_count == 0 || $macro_count % $banks_per_lane} {
    error "found $macro_count $macro_master instances, not a whole number of lanes"
}
set lane_count [expr {$macro_count / $banks_per_lane}]
if {$front_area == 0.0 || $back_area == 0.0} {
    error "no instance names match the front units ($front_units) or back units ($back_units)"
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
set core_width    [expr {$die_width - 2 * $margin_x}]
set core_height   [expr {$die_height - 2 * $margin_y}]
set core_x0       $margin_x
set core_y0       $margin_y
set core_x1       [expr {$core_x0 + $core_width}]
set core_y1       [expr {$core_y0 + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Strips and lane columns
# ----------------------------------------------------------------------------
# A strip is sized from its units' area at the strip density, plus the halo
# on its macro side, and never holds rows shorter than the shortest tapped
# row. A strip whose units need under half of that is left out, its units
# go to the end of the centre channel, and its width goes to the lanes.
set macro_master_object [$db findMaster $macro_master]
set macro_width   [expr {[$macro_master_object getWidth] / double($dbu)}]
set macro_height  [expr {[$macro_master_object getHeight] / double($dbu)}]

proc strip_width {area} {
    global strip_density core_height channel_min macro_halo core_grid_x
    set rows [expr {$area / ($strip_density * $core_height)}]
    if {$rows < $channel_min / 2} {
        return 0.0
    }
    snap_up [expr {max($rows, $channel_min) + $macro_halo}] $core_grid_x
}

set front_width   [strip_width $front_area]
set back_width    [strip_width $back_area]
set lane_width    [expr {floor(($core_width - $front_width - $back_width) / $lane_count / $core_grid_x) * $core_grid_x}]
set front_width   [expr {$core_width - $back_width - $lane_count * $lane_width}]
set pin_channel   [expr {$lane_width - 2 * $macro_width}]
set centre_channel [expr {$core_height - 2 * $macro_height}]

# Both channels must hold the shortest tapped row between their halos, or
# the arrangement does not fit this lane count at this utilization.
foreach {channel width} [list pin $pin_channel centre $centre_channel] {
    if {$width - 2 * $macro_halo < $channel_min} {
        error [format "%s channel %.2f um leaves %.2f um of rows between the halos, under %.1f um" \
            $channel $width [expr {$width - 2 * $macro_halo}] $channel_min]
    }
}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
# Macro pins sit on the west edge, so the left macro of a pair is mirrored
# and both face the pin channel between them. Address, enable and clock pins
# sit at the macro's top end, so the top row is also flipped upside down to
# bring them to the centre channel, where addresses and the stall arrive.
#
# Bank   Row      Side    Orientation
# 0      bottom   left    MY
# 1      bottom   right   R0
# 2      top      left    R180
# 3      top      right   MX
foreach inst $macros {
    set name [$inst getName]
    if {![regexp $macro_lane_regexp $name -> lane] || ![regexp $macro_bank_regexp $name -> bank]} {
        error "cannot read lane and bank from macro $name"
    }
    set column_x [expr {$core_x0 + $front_width + $lane * $lane_width}]
    set orientation [lindex {MY R0 R180 MX} $bank]
    if {$bank % 2 == 0} {
        set x $column_x
    } else {
        set x [expr {$column_x + $lane_width - $macro_width}]
    }
    # Flipped upside down, the pins fall half an M4 pitch off the tracks, so
    # the top row stands that much below the core edge.
    if {$bank < 2} {
        set y $core_y0
    } else {
        set y [expr {$core_y1 - $macro_height - $macro_flip_offset}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Narrow channels
# ----------------------------------------------------------------------------
# Any gap between a macro and its neighbour or the core edge that leaves less
# than the shortest tapped row is blocked. Slivers under a row height, as
# above the flipped top row, hold no row and need no blockage.
set core_box [list [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
                   [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
set halo_dbu    [expr {round($macro_halo * $dbu)}]
set minimum_dbu [expr {round($channel_min * $dbu)}]
set sliver_dbu  [expr {round($row_height * $dbu)}]
set blocked     0

foreach inst $macros {
    set box [$inst getBBox]
    set right_edge [lindex $core_box 2]
    set top_edge   [lindex $core_box 3]
    set right_halo $halo_dbu
    set top_halo   $halo_dbu
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] >= [$box xMax]} {
            if {[$other_box xMin] < $right_edge} {
                set right_edge [$other_box xMin]
                set right_halo [expr {2 * $halo_dbu}]
            }
        }
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] >= [$box yMax]} {
            if {[$other_box yMin] < $top_edge} {
                set top_edge [$other_box yMin]
                set top_halo [expr {2 * $halo_dbu}]
            }
        }
    }
    set gap [expr {$right_edge - [$box xMax]}]
    if {$gap > $sliver_dbu && $gap - $right_halo < $minimum_dbu} {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] $right_edge [$box yMax]
        incr blocked
    }
    set gap [expr {$top_edge - [$box yMax]}]
    if {$gap > $sliver_dbu && $gap - $top_halo < $minimum_dbu} {
        odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $top_edge
        incr blocked
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set gap [expr {[$box xMin] - [lindex $core_box 0]}]
    if {$gap > $sliver_dbu && $gap - $halo_dbu < $minimum_dbu} {
        odb::dbBlockage_create $block [lindex $core_box 0] [$box yMin] [$box xMin] [$box yMax]
        incr blocked
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Both clocks enter at the southwest corner, just inside the front strip.
set clock_x [expr {$core_x0 + 1.0}]
foreach clock {clk axil_clk} {
    place_pin -pin_name $clock -layer $pin_layer_v -location [list $clock_x 0] -pin_size {0.024 0.6} -force_to_die_boundary
    set clock_x [expr {$clock_x + 1.0}]
}
place_ports

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set lines [list \
    [format "%-24s %10.1f um2" "standard cells (scan)"   $cell_area] \
    [format "%-24s %10d"       "flops counted as scan"   $flop_count] \
    [format "%-24s %10.1f um2" "front units"             $front_area] \
    [format "%-24s %10.1f um2" "back units"              $back_area] \
    [format "%-24s %10.1f um2" "macros"                  $macro_area] \
    [format "%-24s %10d"       "lanes"                   $lane_count] \
    [format "%-24s %10.3f x %.3f um" "core"              $core_width $core_height] \
    [format "%-24s %10.3f x %.3f um" "die"               $die_width $die_height] \
    [format "%-24s %10.4f"     "die aspect"              [expr {$die_width / $die_height}]] \
    [format "%-24s %10.2f %%"  "utilization"             [expr {100 * $utilization}]] \
    [format "%-24s %10.3f um"  "front strip"             $front_width] \
    [format "%-24s %10.3f um"  "back strip"              $back_width] \
    [format "%-24s %10.3f um"  "lane column"             $lane_width] \
    [format "%-24s %10.3f um"  "pin channel"             $pin_channel] \
    [format "%-24s %10.3f um"  "centre channel"          $centre_channel] \
    [format "%-24s %10d"       "narrow channels blocked" $blocked]]
set report [open $reports_dir/floorplan.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

# The netlist area is kept in the database for the floorplan check, which
# reads later stages after buffers have been added.
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area
odb::dbDoubleProperty_create $block netlist_macro_area $macro_area

save_stage 2_1_floorplan
