# ----------------------------------------------------------------------------
# eco_track_use.tcl : global-route track use in the boxes of an ECO
# ----------------------------------------------------------------------------
# Each route guide holds one track of its layer along its length, as in
# route_demand.tcl. A box's demand on a layer is the length of the guides
# inside it, cut at its edges, and its capacity the length of the layer's
# tracks in the routing cells whose centres it holds, less the global
# router's adjustment.
source [file dirname [info script]]/../flow/config.tcl

set stage  [env_default ROUTE_STAGE 5_1_grt]
set output $::env(TRACK_USE_OUT)
set boxes  $::env(TRACK_USE_BOXES)
# Boxes as name x0 y0 x1 y1 in um, one after the other
if {[llength $boxes] == 0 || [llength $boxes] % 5} {
    error "eco_track_use: TRACK_USE_BOXES needs a name and four corners a box, not '$boxes'"
}
foreach {name x0 y0 x1 y1} $boxes {
    foreach value [list $x0 $y0 $x1 $y1] {
        if {![string is double -strict $value]} {
            error "eco_track_use: corner '$value' of box $name is no number"
        }
    }
}

set_thread_count $thread_count
read_db $results_dir/$stage.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

set regions {}
foreach {name x0 y0 x1 y1} $boxes {
    dict set regions $name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}

proc region_of {x y} {
    global regions
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Capacity of the routing cells in each box
# ----------------------------------------------------------------------------
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "eco_track_use: $stage has no routing cell grid; it holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

set layers     {M2 M3 M4 M5}
set adjustment [dict create {*}$route_adjustments]
foreach name [dict keys $regions] {
    set cells($name) 0
    foreach layer_name $layers {
        set demand($name,$layer_name)   0.0
        set capacity($name,$layer_name) 0.0
    }
}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [lindex $grid_x [expr {$i + 1}]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [lindex $grid_y [expr {$j + 1}]]
        set name [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {$name eq ""} {
            continue
        }
        incr cells($name)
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
            set capacity($name,$layer_name) [expr {$capacity($name,$layer_name) + $keep * $tracks * $length}]
        }
    }
}
foreach name [dict keys $regions] {
    if {$cells($name) == 0} {
        error "eco_track_use: box $name holds no routing cell"
    }
}

# ----------------------------------------------------------------------------
# Demand from the guides
# ----------------------------------------------------------------------------
set guides 0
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
        set box        [$guide getBox]
        set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
        dict for {name region} $regions {
            lassign $region x0 y0 x1 y1
            if {$horizontal} {
                set across [expr {([$box yMin] + [$box yMax]) / 2}]
                set length [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
                set inside [expr {$across >= $y0 && $across < $y1}]
            } else {
                set across [expr {([$box xMin] + [$box xMax]) / 2}]
                set length [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
                set inside [expr {$across >= $x0 && $across < $x1}]
            }
            if {$inside && $length > 0} {
                set demand($name,$layer_name) [expr {$demand($name,$layer_name) + $length / double($dbu)}]
            }
        }
    }
}
if {$guides == 0} {
    error "eco_track_use: $stage holds no route guides"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $output w]
set title "global-route track use in the ECO's boxes, $stage, um of track (usage %)"
puts $report $title
puts $title
set header [format "%-12s %-26s %s" box "corners (um)" [join [lmap layer_name $layers {format "%19s" $layer_name}] ""]]
puts $report $header
puts $header
foreach {name x0 y0 x1 y1} $boxes {
    set fields {}
    foreach layer_name $layers {
        set cap $capacity($name,$layer_name)
        set use [expr {$cap > 0 ? 100.0 * $demand($name,$layer_name) / $cap : 0.0}]
        lappend fields [format "%9.0f/%-7.0f%3.0f" $demand($name,$layer_name) $cap $use]
    }
    set line [format "%-12s %-26s %s" $name "$x0 $y0 $x1 $y1" [join $fields " "]]
    puts $report $line
    puts $line
}
close $report
