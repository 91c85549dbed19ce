# ----------------------------------------------------------------------------
# route_demand.tcl : global-route demand by floorplan region and layer
# ----------------------------------------------------------------------------
# Each route guide holds one track of its layer through one routing cell.
# A region's demand on a layer is the length of its guides, and its capacity
# the length of the layer's tracks within it less the global router's
# adjustment. Regions are those of the region density report, the pin
# channels and centre channel summed over the lanes, and the macros.
source [file dirname [info script]]/../flow/config.tcl

set stage [env_default ROUTE_STAGE 5_1_grt]
set_thread_count $thread_count
read_db $results_dir/$stage.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

set core_x0 [[$block getCoreArea] xMin]
set core_y0 [[$block getCoreArea] yMin]
set core_x1 [[$block getCoreArea] xMax]
set core_y1 [[$block getCoreArea] yMax]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set macro_west $core_x1
set macro_east $core_x0
set macro_boxes {}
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
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macro_boxes]} {
    error "no $macro_master in $stage"
}
set lane_count [expr {[array size macro_box] / $banks_per_lane}]

# Region boxes by group
set groups {}
dict lappend groups front [list $core_x0 $core_y0 $macro_west $core_y1]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign $macro_box($lane,0) x0 y0 x1 y1
    lassign $macro_box($lane,1) u0 v0 u1 v1
    dict lappend groups pin_channels [list $x1 $core_y0 $u0 $y1]
    lassign $macro_box($lane,2) p0 q0 p1 q1
    lassign $macro_box($lane,3) r0 s0 r1 s1
    dict lappend groups centre [list $x0 $y1 $u1 $q0]
    dict lappend groups pin_channels [list $p1 $q0 $r0 $core_y1]
}
if {$macro_east < $core_x1} {
    dict lappend groups back [list $macro_east $core_y0 $core_x1 $core_y1]
}
dict set groups macros $macro_boxes

proc group_of {x y} {
    global groups
    dict for {group boxes} $groups {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $group
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Routing cells and layers
# ----------------------------------------------------------------------------
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$stage has no routing cell grid; it holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

set layers {}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    lappend layers $layer_name
}
set adjustment [dict create {*}$route_adjustments]

# Capacity: each routing cell's tracks of a layer across its width or
# height, times its length along the layer.
foreach group [dict keys $groups] {
    foreach layer_name $layers {
        set demand($group,$layer_name)   0.0
        set capacity($group,$layer_name) 0.0
    }
}
set cell_group {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [lindex $grid_x [expr {$i + 1}]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [lindex $grid_y [expr {$j + 1}]]
        set group [group_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {$group eq ""} {
            continue
        }
        foreach layer_name $layers {
            set layer [$tech findLayer $layer_name]
            set pitch [$layer getPitch]
            set keep  [expr {1.0 - ([dict exists $adjustment $layer_name] ? [dict get $adjustment $layer_name] : 0.0)}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks [expr {($y1 - $y0) / double($pitch)}]
                set length [expr {($x1 - $x0) / double($dbu)}]
            } else {
                set tracks [expr {($x1 - $x0) / double($pitch)}]
                set length [expr {($y1 - $y0) / double($dbu)}]
            }
            set capacity($group,$layer_name) [expr {$capacity($group,$layer_name) + $keep * $tracks * $length}]
        }
    }
}

# ----------------------------------------------------------------------------
# Demand from the guides
# ----------------------------------------------------------------------------
set guides 0
set counted [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        incr guides
        set layer_name [[$guide getLayer] getName]
        if {$layer_name ni $layers} {
            continue
        }
        set box [$guide getBox]
        set group [group_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$group eq ""} {
            continue
        }
        set layer [$tech findLayer $layer_name]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set length [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        } else {
            set length [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        }
        set demand($group,$layer_name) [expr {$demand($group,$layer_name) + $length}]
    }
}
if {$guides == 0} {
    error "$stage holds no route guides"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Demand and capacity in um of track, usage in percent of capacity.
file mkdir $reports_dir
set report [open $reports_dir/route_demand_$stage.rpt w]
set title "global-route demand by region and layer, $stage, um of track (usage %)"
puts $report $title
puts $title
set header [format "%-13s %s" region [join [lmap layer_name $layers {format "%19s" $layer_name}] ""]]
puts $report $header
puts $header
foreach group [dict keys $groups] {
    set fields {}
    foreach layer_name $layers {
        set cap $capacity($group,$layer_name)
        set use [expr {$cap > 0 ? 100.0 * $demand($group,$layer_name) / $cap : 0.0}]
        lappend fields [format "%9.0f/%-7.0f%3.0f" $demand($group,$layer_name) $cap $use]
    }
    set line [format "%-13s %s" $group [join $fields " "]]
    puts $report $line
    puts $line
}
close $report
