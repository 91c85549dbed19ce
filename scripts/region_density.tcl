# ----------------------------------------------------------------------------
# region_density.tcl : placed cell density by floorplan region
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/config.tcl

set stage [env_default DENSITY_STAGE 3_place]
set_thread_count $thread_count
read_libraries
read_db $results_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set core_x0 [[$block getCoreArea] xMin]
set core_y0 [[$block getCoreArea] yMin]
set core_x1 [[$block getCoreArea] xMax]
set core_y1 [[$block getCoreArea] yMax]

# ----------------------------------------------------------------------------
# Regions from the macros
# ----------------------------------------------------------------------------
# Each lane column has a pin channel in each macro row and its share of the
# centre channel. The strips run from the core edge to the first macro.
set macro_west $core_x1
set macro_east $core_x0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set box [$inst getBBox]
    set macro_west [expr {min($macro_west, [$box xMin])}]
    set macro_east [expr {max($macro_east, [$box xMax])}]
    regexp $macro_lane_regexp [$inst getName] -> lane
    regexp $macro_bank_regexp [$inst getName] -> bank
    set macro_box($lane,$bank) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set lane_count [expr {[array size macro_box] / $banks_per_lane}]
set regions {}
dict set regions front [list $core_x0 $core_y0 $macro_west $core_y1]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign $macro_box($lane,0) x0 y0 x1 y1
    lassign $macro_box($lane,1) u0 v0 u1 v1
    dict set regions lane${lane}_bottom [list $x1 $core_y0 $u0 $y1]
    lassign $macro_box($lane,2) p0 q0 p1 q1
    lassign $macro_box($lane,3) r0 s0 r1 s1
    dict set regions lane${lane}_centre [list $x0 $y1 $u1 $q0]
    dict set regions lane${lane}_top [list $p1 $q0 $r0 $core_y1]
}
dict set regions back [list $macro_east $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Row area and cell area
# ----------------------------------------------------------------------------
proc overlap {a0 a1 b0 b1} {
    expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

set um2 [expr {double($dbu) * $dbu}]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set row_area($name)  0.0
    set cell_area($name) 0.0
    set tap_area($name)  0.0
    set count($name)     0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set width  [overlap $x0 $x1 [$row_box xMin] [$row_box xMax]]
        set height [overlap $y0 $y1 [$row_box yMin] [$row_box yMax]]
        set row_area($name) [expr {$row_area($name) + $width * $height / $um2}]
    }
}

set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    lassign [$inst getLocation] x y
    set centre_x [expr {$x + [$master getWidth] / 2}]
    set centre_y [expr {$y + [$master getHeight] / 2}]
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    set unit [lindex [split [string map {\\ ""} [$inst getName]] "./"] 0]
    if {![regexp {^(lanes|ingress|gate|registers|reduce|stall)} $unit]} {
        set unit other
    }
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$centre_x >= $x0 && $centre_x < $x1 && $centre_y >= $y0 && $centre_y < $y1} {
            if {[$master getType] eq "CORE_WELLTAP"} {
                set tap_area($name) [expr {$tap_area($name) + $area}]
            } else {
                set cell_area($name) [expr {$cell_area($name) + $area}]
                incr count($name)
                dict incr units "$unit $name" [expr {round($area * 1000)}]
            }
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $reports_dir/region_density.rpt w]
set header [format "%-14s %14s %10s %10s %8s %9s" region "box (um)" "rows um2" "cells um2" cells density]
puts $report "cell density by floorplan region, $stage"
puts $report $header
puts $header

set lane_rows  0.0
set lane_cells 0.0
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$row_area($name) > 0} {
        set density [format "%8.1f%%" [expr {100 * ($cell_area($name) + $tap_area($name)) / $row_area($name)}]]
    } else {
        set density "  no rows"
    }
    set line [format "%-14s %6.1f x %5.1f %10.1f %10.1f %8d %s" $name \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        $row_area($name) $cell_area($name) $count($name) $density]
    puts $report $line
    puts $line
}

puts $report ""
puts $report "lane columns (both pin channels and the centre share)"
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set rows  0.0
    set cells 0.0
    set taps  0.0
    foreach part {bottom centre top} {
        set rows  [expr {$rows + $row_area(lane${lane}_$part)}]
        set cells [expr {$cells + $cell_area(lane${lane}_$part)}]
        set taps  [expr {$taps + $tap_area(lane${lane}_$part)}]
    }
    set line [format "lane %d         rows %8.1f um2, cells %8.1f um2, %5.1f%%" $lane $rows $cells [expr {100 * ($cells + $taps) / $rows}]]
    puts $report $line
    puts $line
}

# Where each unit's cells stand, in um2
puts $report ""
puts $report "cell area of each unit by region (um2)"
set names [dict keys $regions]
puts $report [format "%-10s %s" unit [join [lmap name $names {format %9s [string range $name 0 8]}] " "]]
set unit_names [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
foreach unit $unit_names {
    set cells {}
    foreach name $names {
        set value [expr {[dict exists $units "$unit $name"] ? [dict get $units "$unit $name"] / 1000.0 : 0.0}]
        lappend cells [format %9.1f $value]
    }
    puts $report [format "%-10s %s" [string range $unit 0 9] [join $cells " "]]
}
close $report
